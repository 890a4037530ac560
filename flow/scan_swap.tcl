# SCAN FLOP SWAP

# Every plain flop becomes the SDFH (or SDFL) of the same drive and threshold
# voltage. scan_replace crashes on ASAP7, so the swap is done here in the
# database. The scan flops have no asynchronous reset, so flops with one (the
# reset synchronizers) stay as they are. Until the chains are stitched after
# global placement, SI takes the flop's own QN, which keeps the pin driven and
# timed without a long wire.
set block [ord::get_db_block]
set db [ord::get_db]
set test_port [$block findBTerm $::env(TEST_ENABLE_PORT)]
if {$test_port eq "NULL" || [$test_port getNet] eq "NULL"} {
  utl::error FLW 920 "No net on port $::env(TEST_ENABLE_PORT)."
}
set test_net [$test_port getNet]

proc scan_master_for {db master} {
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    return NULL
  }
  return [$db findMaster SDF${edge}x${drive}_$suffix]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [$master findMTerm SI] ne "NULL"} {
    continue
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [scan_master_for $db $master]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan flop for [$inst getName] ([$master getName])."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 922 "$name ([$master getName]) has no pin $pin."
    }
    dict set nets $pin [$iterm getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $test_net
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

utl::info FLW 923 "Swapped $swapped flops to scan flops, kept [llength $kept] with an asynchronous reset."
foreach name $kept {
  utl::info FLW 924 "Kept $name."
}
if {$swapped == 0} {
  utl::error FLW 925 "No flop was swapped."
}
