# PRODUCT RULES

set ::product_reserved_layers {M6 M7}
set ::product_reserved_step 5          ;# every fifth track from the platform's first one
set ::product_pad_sites 1              ;# one 54 nm site each side
set ::product_pad_min_inputs 4
set ::product_clock_trunk_layers {M5 M7}

# Reserved tracks are kept free by an obstruction shaped exactly like a
# minimum-width wire on the track. The router holds every other shape at the
# layer's spacing from an obstruction, which is the clearance the rule asks
# for. A wider obstruction would also cost the neighbouring free tracks.
proc product_reserve_tracks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach name $::product_reserved_layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      utl::error FLW 901 "No track grid on $name to reserve."
    }
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      for {set index 0} {$index < [llength $tracks]} {incr index $::product_reserved_step} {
        set y [lindex $tracks $index]
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
        incr count
      }
    } else {
      set tracks [$grid getGridX]
      for {set index 0} {$index < [llength $tracks]} {incr index $::product_reserved_step} {
        set x [lindex $tracks $index]
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
        incr count
      }
    }
    utl::info FLW 902 "Reserved $count tracks on $name."
  }
}

# Scan flops, clock gates and cells with four or more inputs
proc product_padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set inputs 0
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        lappend pins [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      set scan_flop [expr {"SI" in $pins && "SE" in $pins}]
      set clock_gate [expr {"GCLK" in $pins}]
      if {$scan_flop || $clock_gate || $inputs >= $::product_pad_min_inputs} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Call before every legalization: the padding is held by the placer, not the database.
proc product_placement_padding {} {
  set masters [product_padded_masters]
  if {[llength $masters] == 0} {
    utl::error FLW 903 "No master matches the padding rule."
  }
  set_placement_padding -masters $masters \
    -left $::product_pad_sites -right $::product_pad_sites
  utl::info FLW 904 "Padding $::product_pad_sites site on [llength $masters] masters."
}

proc product_clock_trunk_layers {} {
  return [join $::product_clock_trunk_layers -]
}
