# Stepping A1 stale-pad guard

set guard u_rsp.u_stale_guard

# Find the stand-in register and the stale flag
set stand_in [lindex [get_cells $guard.stale_stand_in*] 0]
if {$stand_in eq ""} {
  error "A1: no stale stand-in register in $guard"
}
set stand_in [$block findInst [get_full_name $stand_in]]
set stale_net [[$stand_in findITerm QN] getNet]
if {$stale_net eq "NULL"} {
  error "A1: the stale stand-in register [$stand_in getName] drives no net"
}
set stale_loads [lmap pin [$stale_net getITerms] {
  if {[$pin isInputSignal]} { set pin } else { continue }
}]
puts "A1 stale guard: [$stale_net getName] has [llength $stale_loads] loads:\
  [join [lmap pin $stale_loads {pin_name $pin}] {, }]"

# Find both sequence registers
foreach side {stored received} {
  foreach cell [get_cells $guard.${side}_hold*] {
    set inst [$block findInst [get_full_name $cell]]
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set hold_reg($side,$bit) $inst
    set hold_net($side,$bit) [$output getNet]
  }
}
if {[array size hold_net] != 32} {
  error "A1: expected 32 sequence register bits, found [array size hold_net]"
}

# Take the comparator from the cluster nearest the stale loads
# A0 gathers both sequence registers and a spare cluster beside the loads.
set anchor_x 0
set anchor_y 0
foreach pin $stale_loads {
  lassign [centre [$pin getInst]] x y
  incr anchor_x [expr {$x / [llength $stale_loads]}]
  incr anchor_y [expr {$y / [llength $stale_loads]}]
}
set compare_cluster [nearest_cluster $anchor_x $anchor_y XOR2x1]
puts "A1 stale guard: comparator in spare cluster $compare_cluster"
array set compare_input [array get hold_net]

# Compare each bit
# Bits 0 to 7 take XOR and bits 8 to 15 XNOR, because the cluster holds nine of each.
# Both registers give QN, so the inversions cancel.
for {set bit 0} {$bit < 16} {incr bit} {
  set master [expr {$bit < 8 ? "XOR2x1" : "XNOR2x1"}]
  set sense [expr {$bit < 8 ? "differ" : "equal"}]
  set bit_net($bit) [spare_gate $compare_cluster $master \
    [list $compare_input(stored,$bit) $compare_input(received,$bit)] $guard.a1_${sense}_$bit]
}

# Join the bits
for {set pair 0} {$pair < 4} {incr pair} {
  set low [expr {2 * $pair}]
  set equal_pair($pair) [spare_gate $compare_cluster NOR2x1 \
    [list $bit_net($low) $bit_net([expr {$low + 1}])] $guard.a1_equal_${low}_[expr {$low + 1}]]
  set high [expr {8 + 2 * $pair}]
  set differ_pair($pair) [spare_gate $compare_cluster NAND2x1 \
    [list $bit_net($high) $bit_net([expr {$high + 1}])] $guard.a1_differ_${high}_[expr {$high + 1}]]
}
set differ_low(0) [spare_gate $compare_cluster NAND2x1 [list $equal_pair(0) $equal_pair(1)] $guard.a1_differ_0_3]
set differ_low(1) [spare_gate $compare_cluster NAND2x1 [list $equal_pair(2) $equal_pair(3)] $guard.a1_differ_4_7]
set equal_high(0) [spare_gate $compare_cluster NOR2x1 [list $differ_pair(0) $differ_pair(1)] $guard.a1_equal_8_11]
set equal_high(1) [spare_gate $compare_cluster NOR2x1 [list $differ_pair(2) $differ_pair(3)] $guard.a1_equal_12_15]
set equal_low [spare_gate $compare_cluster NOR2x1 [list $differ_low(0) $differ_low(1)] $guard.a1_equal_0_7]

# Drive the stale flag from the comparator instead of the stand-in register
reconnect [$stand_in findITerm QN] NULL
spare_gate $compare_cluster NAND3x1 [list $equal_low $equal_high(0) $equal_high(1)] $stale_net

# Report the reach of the new nets
set stored_reach {}
set received_reach {}
for {set bit 0} {$bit < 16} {incr bit} {
  set compare [net_driver $bit_net($bit)]
  lappend stored_reach [distance $hold_reg(stored,$bit) $compare]
  lappend received_reach [distance $hold_reg(received,$bit) $compare]
}
set stale_driver [net_driver $stale_net]
set load_reach [lmap pin $stale_loads {distance $stale_driver [$pin getInst]}]
proc span {values} {
  return [format "%.1f to %.1f um" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "A1 stale guard: stored_hold to comparator [span $stored_reach], received_hold to comparator\
  [span $received_reach], comparator to the stale loads [span $load_reach]"
