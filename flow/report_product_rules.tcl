set flow_dir [file dirname [file normalize [info script]]]
set failures 0
proc fail {category message} {
  incr ::failures
  puts "FAIL $category: $message"
}
proc pass {category message} {
  puts "PASS $category: $message"
}

# Machine-readable figures of each rule, read by flow/compliance_report.py.
# A rule's lines run from its begin line to its result line, and the values
# hold no spaces.
proc rule_line {rule kind {fields {}}} {
  set words [list RULE $rule $kind]
  dict for {key value} $fields {
    if {[regexp {\s} $value] || $value eq ""} {
      error "rule $rule: field $key has no value or holds a space"
    }
    lappend words "$key=$value"
  }
  puts [join $words " "]
}
proc rule_verdict {failures_before} {
  return [expr {$::failures > $failures_before ? "FAIL" : "PASS"}]
}

# Any error below ends the report with a FAIL line, so a rule that cannot be
# measured is never taken for a pass.
if {[catch {
  if {![info exists ::env(REPORT_DB)] || ![file readable $::env(REPORT_DB)]} {
    error "no readable database in REPORT_DB"
  }
  source [file join $flow_dir product_rules.tcl]
  source [file join $flow_dir clock_trunk.tcl]
  read_db $::env(REPORT_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  puts "report_product_rules: $::env(REPORT_DB)"

  # PADDING
  rule_line padding begin
  set failures_before $failures
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "the database has no rows"
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_origin [lindex [[lindex $rows 0] getOrigin] 1]
  set band [expr {$::product_pad_sites * $site_width}]

  # Scan flops, clock gates and cells with enough signal inputs, by master
  set padded_masters [dict create]
  set padded_kinds [dict create scan 0 gate 0 inputs 0]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        dict set padded_masters [$master getName] scan
      } elseif {[$master findMTerm GCLK] ne "NULL"} {
        dict set padded_masters [$master getName] gate
      } elseif {$inputs >= $::product_pad_min_inputs} {
        dict set padded_masters [$master getName] inputs
      }
    }
  }

  # Every placed instance goes into each row it covers. Filler and decap
  # cells are left out because they fill the gaps after placement.
  set row_cells [dict create]
  set padded [dict create]
  set off_grid 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
      continue
    }
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && ([$box yMin] - $row_origin) % $row_height != 0} {
      incr off_grid
    }
    set first [expr {$row_origin + (([$box yMin] - $row_origin) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
    }
    if {[dict exists $padded_masters $master_name]} {
      dict set padded $inst 1
      dict incr padded_kinds [dict get $padded_masters $master_name]
    }
  }

  # Cells are sorted by west edge. The westward search stops once no cell
  # further west reaches the band, which the running maximum of the east
  # edges tells.
  set checked [dict create]
  set crowded [dict create]
  dict for {y cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set reach {}
    set east_most -Inf
    foreach cell $cells {
      set east_most [expr {max($east_most, [lindex $cell 1])}]
      lappend reach $east_most
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] left right inst
      if {![dict exists $padded $inst]} {
        continue
      }
      dict set checked $inst 1
      for {set other_index [expr {$index - 1}]} {$other_index >= 0} {incr other_index -1} {
        if {[lindex $reach $other_index] <= $left - $band} {
          break
        }
        lassign [lindex $cells $other_index] other_left other_right other
        if {$other_right > $left - $band && $other_left < $left} {
          dict lappend crowded $inst "west [$other getName] ([[$other getMaster] getName])"
        }
      }
      for {set other_index [expr {$index + 1}]} {$other_index < $count} {incr other_index} {
        lassign [lindex $cells $other_index] other_left other_right other
        if {$other_left >= $right + $band} {
          break
        }
        if {$other_right > $right} {
          dict lappend crowded $inst "east [$other getName] ([[$other getMaster] getName])"
        }
      }
    }
  }
  set expected [dict size $padded]
  set checked [dict size $checked]
  puts [format "      padding: %d scan flops, %d clock gates, %d cells with %d or more inputs, %d site (%.3f um) each side" \
    [dict get $padded_kinds scan] [dict get $padded_kinds gate] [dict get $padded_kinds inputs] \
    $::product_pad_min_inputs $::product_pad_sites [expr {double($band) / $dbu}]]
  if {$off_grid > 0} {
    puts "      padding: $off_grid cells are off the rows, so the placement is not legalized yet"
  }
  if {$checked != $expected || $checked == 0} {
    fail padding "checked $checked of $expected padded cells"
  } elseif {[dict size $crowded] > 0} {
    fail padding "[dict size $crowded] of $checked cells have a neighbour within $::product_pad_sites site"
    foreach inst [lrange [dict keys $crowded] 0 9] {
      puts "      [$inst getName] ([[$inst getMaster] getName]): [join [lsort -unique [dict get $crowded $inst]] {, }]"
    }
  } else {
    pass padding "$checked cells checked, every one has $::product_pad_sites site free on each side"
  }
  rule_line padding result [dict create checked $checked expected $expected \
    figure [dict size $crowded] limit 0 verdict [rule_verdict $failures_before] \
    scan_flops [dict get $padded_kinds scan] clock_gates [dict get $padded_kinds gate] \
    many_inputs [dict get $padded_kinds inputs] min_inputs $::product_pad_min_inputs \
    sites $::product_pad_sites band_um [format %.3f [expr {double($band) / $dbu}]] off_rows $off_grid]

  # CLOCK TRUNK
  rule_line trunk begin
  set failures_before $failures
  set ::clock_trunk_figures [dict create]
  set ports [clock_ports $block]
  if {[llength $ports] == 0} {
    fail trunk "no input port reaches a register clock pin"
  } else {
    puts "      clock ports: $ports"
    clock_trunk_check $block $ports
  }
  set fields [dict create layers [join $::product_clock_trunk_layers -] limit $::clock_trunk_target]
  if {[dict exists $::clock_trunk_figures total] && [dict get $::clock_trunk_figures total] > 0} {
    set trunk_figures $::clock_trunk_figures
    set total [dict get $trunk_figures total]
    set per_port {}
    foreach {port count} [dict get $trunk_figures ports] {
      lappend per_port "$port:$count"
    }
    set per_layer {}
    foreach layer [$tech getLayers] {
      set name [$layer getName]
      if {[dict exists $trunk_figures lengths $name]} {
        lappend per_layer [format "%s:%.1f" $name [expr {double([dict get $trunk_figures lengths $name]) / $dbu}]]
      }
    }
    dict set fields checked [dict get $trunk_figures nets]
    dict set fields figure [format %.2f [expr {100.0 * [dict get $trunk_figures on_layers] / $total}]]
    dict set fields total_um [format %.1f [expr {double($total) / $dbu}]]
    dict set fields total_dbu $total
    dict set fields on_layers_dbu [dict get $trunk_figures on_layers]
    dict set fields unrouted [dict get $trunk_figures unrouted]
    dict set fields guides [dict get $trunk_figures guides]
    dict set fields ports [join $per_port ,]
    dict set fields per_layer_um [join $per_layer ,]
  } else {
    dict set fields checked [expr {[dict exists $::clock_trunk_figures nets] ? [dict get $::clock_trunk_figures nets] : 0}]
    dict set fields figure none
  }
  dict set fields verdict [rule_verdict $failures_before]
  rule_line trunk result $fields

  # RESERVED TRACKS
  rule_line tracks begin
  set failures_before $failures
  # Each layer keeps its reserved track centres (sorted), the outline
  # half-width, the spacing and whether the tracks run horizontally.
  set die [$block getDieArea]
  set reserved [dict create]
  foreach layer_name $::product_reserved_layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$block findTrackGrid $layer] eq "NULL"} {
      error "no track grid on $layer_name"
    }
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set centres {}
    for {set index 0} {$index < [llength $tracks]} {incr index $::product_reserved_step} {
      lappend centres [lindex $tracks $index]
    }
    dict set reserved $layer_name [dict create centres [lsort -integer $centres] \
      half [expr {[$layer getWidth] / 2.0}] spacing [$layer getSpacing] horizontal $horizontal]
  }

  # Distance from a shape to the nearest reserved wire outline, negative when
  # they overlap. Only the nearest centre on each side can be the closest.
  proc reserved_distance {layer_name x_min y_min x_max y_max} {
    set rule [dict get $::reserved $layer_name]
    set centres [dict get $rule centres]
    set half [dict get $rule half]
    if {[dict get $rule horizontal]} {
      set low $y_min
      set high $y_max
    } else {
      set low $x_min
      set high $x_max
    }
    set index [lsearch -integer -sorted -bisect $centres $low]
    set nearest Inf
    foreach candidate [list $index [expr {$index + 1}]] {
      if {$candidate < 0 || $candidate >= [llength $centres]} {
        continue
      }
      set centre [lindex $centres $candidate]
      set distance [expr {max($centre - $half - $high, $low - $centre - $half)}]
      set nearest [expr {min($nearest, $distance)}]
    }
    return $nearest
  }

  set violations [dict create]
  set examples [dict create]
  set shape_counts [dict create]
  proc check_shape {kind owner layer_name x_min y_min x_max y_max} {
    if {![dict exists $::reserved $layer_name]} {
      return
    }
    dict incr ::shape_counts $layer_name
    set distance [reserved_distance $layer_name $x_min $y_min $x_max $y_max]
    if {$distance >= [dict get $::reserved $layer_name spacing]} {
      return
    }
    dict incr ::violations "$layer_name $kind"
    if {![dict exists $::examples $layer_name] || [llength [dict get $::examples $layer_name]] < 5} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set gap [expr {$distance <= 0 ? "overlaps a reserved wire" : [format "%.3f um from a reserved wire" [expr {double($distance) / $dbu}]]}]
      dict lappend ::examples $layer_name [format "%s %s %s (%.3f %.3f %.3f %.3f) %s" $layer_name $kind $owner \
        [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
        [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}] $gap]
    }
  }
  # Via metal on the reserved layers, kept per via because supply vias carry
  # thousands of cuts.
  set via_metal [dict create]
  proc check_via {kind owner via x y} {
    if {![dict exists $::via_metal $via]} {
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $::reserved [$layer getName]]} {
          lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set ::via_metal $via $boxes
    }
    foreach box [dict get $::via_metal $via] {
      lassign $box layer_name x_min y_min x_max y_max
      check_shape $kind $owner $layer_name [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]
    }
  }

  # Signal and clock wires with their vias
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          check_via wire [$net getName] $via [$point x] [$point y]
        } else {
          check_shape wire [$net getName] [[$path_shape cget -layer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }

  # Special wires with their vias
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          check_via special [$net getName] $via $x $y
        } else {
          check_shape special [$net getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Pins, fill and obstructions other than the reservation
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        check_shape pin [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    check_shape fill fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  set reservations [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![dict exists $reserved [$layer getName]]} {
      continue
    }
    set name [$layer getName]
    set rule [dict get $reserved $name]
    if {[dict get $rule horizontal]} {
      set full [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
      set low [$box xMin]
      set high [$box xMax]
    }
    set centre [expr {($low + $high) / 2}]
    if {$full && $high - $low == [$layer getWidth] && ($low + $high) % 2 == 0
        && [lsearch -integer -sorted [dict get $rule centres] $centre] >= 0} {
      dict incr reservations $name
      continue
    }
    check_shape obstruction [expr {[$obstruction getInstance] eq "NULL" ? "block" : [[$obstruction getInstance] getName]}] \
      $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Instance geometry (macro pins and obstructions) on the reserved layers
  set master_shapes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set boxes {}
      foreach box [$master getObstructions] {
        lappend boxes $box
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend boxes $box
          }
        }
      }
      set kept {}
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $reserved [$layer getName]]} {
          lappend kept [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $kept] > 0} {
        dict set master_shapes [$master getName] $kept
      }
    }
  }
  set macro_before [dict size $violations]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_shapes [$master getName]] || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach shape [dict get $master_shapes [$master getName]] {
      lassign $shape name x_min y_min x_max y_max
      switch [$inst getOrient] {
        R0 {}
        MY {lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max}
        MX {lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max}
        R180 {
          lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
          lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
        }
        default {
          error "[$inst getName] is [$inst getOrient], which the track check does not transform"
        }
      }
      check_shape instance [$inst getName] $name [expr {[$bbox xMin] + $x_min}] [expr {[$bbox yMin] + $y_min}] \
        [expr {[$bbox xMin] + $x_max}] [expr {[$bbox yMin] + $y_max}]
    }
  }

  foreach layer_name $::product_reserved_layers {
    set rule [dict get $reserved $layer_name]
    set total 0
    set parts {}
    foreach kind {wire special pin fill obstruction} {
      if {[dict exists $violations "$layer_name $kind"]} {
        set count [dict get $violations "$layer_name $kind"]
        incr total $count
        lappend parts "$count $kind"
      }
    }
    set layer_failures $failures
    set instance_count [expr {[dict exists $violations "$layer_name instance"] ? [dict get $violations "$layer_name instance"] : 0}]
    set shapes [expr {[dict exists $shape_counts $layer_name] ? [dict get $shape_counts $layer_name] : 0}]
    set held [expr {[dict exists $reservations $layer_name] ? [dict get $reservations $layer_name] : 0}]
    puts [format "      tracks %s: %d reserved, %d held by obstructions, %d shapes measured, %d too close, %d macro shapes too close" \
      $layer_name [llength [dict get $rule centres]] $held $shapes $total $instance_count]
    puts [format "      tracks %s: reserved wire %.3f um wide, spacing %.3f um" $layer_name \
      [expr {2.0 * [dict get $rule half] / $dbu}] [expr {double([dict get $rule spacing]) / $dbu}]]
    if {$instance_count > 0} {
      fail tracks "$instance_count macro [expr {$instance_count == 1 ? "shape" : "shapes"}] on $layer_name closer than the spacing to a reserved track"
    }
    if {$total > 0} {
      fail tracks "$total [expr {$total == 1 ? "shape" : "shapes"}] on $layer_name closer than the spacing to a reserved track ([join $parts {, }])"
    } elseif {$instance_count == 0} {
      pass tracks "[llength [dict get $rule centres]] reserved $layer_name tracks clear of every shape"
    }
    if {[dict exists $examples $layer_name]} {
      foreach line [dict get $examples $layer_name] {
        puts "      $line"
      }
    }
    rule_line tracks $layer_name [dict create reserved [llength [dict get $rule centres]] held $held \
      checked $shapes figure [expr {$total + $instance_count}] limit 0 \
      block $total macros $instance_count verdict [rule_verdict $layer_failures] \
      width_um [format %.3f [expr {2.0 * [dict get $rule half] / $dbu}]] \
      spacing_um [format %.3f [expr {double([dict get $rule spacing]) / $dbu}]]]
  }
  set checked 0
  set figure 0
  foreach layer_name $::product_reserved_layers {
    incr checked [expr {[dict exists $shape_counts $layer_name] ? [dict get $shape_counts $layer_name] : 0}]
  }
  dict for {key count} $violations {
    incr figure $count
  }
  rule_line tracks result [dict create checked $checked figure $figure limit 0 \
    layers [join $::product_reserved_layers ,] step $::product_reserved_step verdict [rule_verdict $failures_before]]
} message]} {
  fail report "$message"
}

if {$failures > 0} {
  puts "FAIL report_product_rules: $failures [expr {$failures == 1 ? "failure" : "failures"}]"
  exit 1
}
puts "PASS report_product_rules: padding, clock trunk and reserved tracks met"
exit 0
