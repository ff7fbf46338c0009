# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Free the kept nets for the swap
# A flop on a dont_touch net cannot be taken off it, so the mark is lifted here and set again after the swap.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}

# Swap each flop for its scan twin
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge inverted drive suffix]} {
    continue
  }
  # Leave the stale stand-in register out of scan
  # Its output is the stale flag, which A1 drives from spare gates instead, so a chain through it
  # would break in A1. It holds a constant, as the unchained spare flops do.
  if {[string match u_rsp.u_stale_guard.stale_stand_in* [$inst getName]]} {
    $inst setDoNotTouch 0
    puts "Left [$inst getName] out of scan"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x[expr {min($drive, 4)}]_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  # Restore a true output with an inverter, since scan flops have QN only
  if {$inverted eq "N"} {
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
  } elseif {$output ne "NULL"} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Restore the exceptions on the new flops
# Removing a flop takes it out of every SDC exception, so the SDC is read again onto the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
