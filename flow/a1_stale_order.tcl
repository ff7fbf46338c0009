# Stepping A1 stale response order

# A stale response's last beat leaves on its stale verdict, without waiting for the tag check,
# and a first beat joins the beat queue while a stale response to the same tag is in the check
# queue. Spare flops flag the stale entries in the queue and those of the current response's
# tag, and the stand-in register that A1 no longer needs for the stale flag notes entries that
# left before their GHASH result, which holds the receive credits. The nets below are those of the routed A0 netlist. Each is checked against the
# registers that its logic reads before it is used, so that a different A0 stops the change here.

# Find the registers behind a net
proc register_cone {net} {
  set registers {}
  set seen [dict create]
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      if {[dict exists $seen [$item getName]]} {
        continue
      }
      dict set seen [$item getName] 1
      foreach pin [$item getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $registers]
}

proc known_net {name registers} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "A1 stale order: no net $name in the A0 layout"
  }
  set found [register_cone $net]
  if {$found ne [lsort $registers]} {
    error "A1 stale order: net $name reads [join $found {, }], expected [join [lsort $registers] {, }]"
  }
  return $net
}

proc input_pins {net} {
  return [lmap pin [$net getITerms] {
    if {[$pin isInputSignal]} { set pin } else { continue }
  }]
}

set queue u_rsp.u_check_queue
proc queue_register {name} {
  return "$::queue.$name"
}
set head_registers [list [queue_register head_pointer\[0\]] [queue_register head_pointer\[1\]]]
set tail_registers [list [queue_register tail_pointer\[0\]] [queue_register tail_pointer\[1\]]]
set result_registers [list u_rsp.u_ghash.key_pending\[1\] u_rsp.u_ghash.u_multiplier.result_valid]

# Nets of the check queue
set head_checked [known_net _064224_ [concat $head_registers \
  [lmap slot {0 1 2 3} {queue_register checked\[$slot\]}]]]
set head_low(0) [known_net _002522_ [list [queue_register head_pointer\[0\]]]]
set head_low(1) [known_net _002523_ [list [queue_register head_pointer\[1\]]]]
set check_low(0) [known_net _003347_ [list [queue_register check_pointer\[0\]]]]
set check_low(1) [known_net _003348_ [list [queue_register check_pointer\[1\]]]]
foreach slot {0 1 2 3} name {_064011_ _064012_ _064013_ _064014_} {
  set head_not($slot) [known_net $name $head_registers]
}
foreach slot {0 1 2 3} name {_003406_ _003407_ _003408_ _003409_} {
  set stale_low($slot) [known_net $name [list [queue_register stale\[$slot\]]]]
}
foreach slot {0 1 2 3} name {_031514_ _031518_ _031520_ net4558} {
  set push_at($slot) [known_net $name [concat $tail_registers u_rsp.lookup_stage4]]
}
set result [known_net _063956_ $result_registers]
set result_low [known_net _063957_ $result_registers]
set reset_low [known_net net6784 [list core_reset_n]]
set stale_flag [known_net [$stale_net getName] [lsort [lmap key [array names hold_reg] {
  regsub {\$.*} [string map {\\ {}} [$hold_reg($key) getName]] {}
}]]]

# Nets of the decryptor and the credit unit
set first_beat [known_net net4777 [list u_rsp.xor_beat\[0\] u_rsp.xor_beat\[1\] u_rsp.xor_valid]]
set no_credit [known_net _063882_ [concat \
  [lmap bit {0 1 2 3 4} {string cat u_rsp.u_credit.allowance\[ $bit \]}] \
  [lmap bit {0 1 2 3 4} {string cat u_rsp.u_credit.owed\[ $bit \]}]]]
set check_pop [$block findNet _077527_]
set pointer_step [$block findInst _133622_]
if {$check_pop eq "NULL" || $pointer_step eq "NULL" || [[$pointer_step findITerm A] getNet] ne $check_pop
    || [lsearch -exact [register_cone $check_pop] [queue_register head_pointer\[0\]]] < 0} {
  error "A1 stale order: _077527_ is not the check queue pop that steps its head pointer"
}

# Record the loads that move
set checked_loads [input_pins $head_checked]
set first_beat_loads [input_pins $first_beat]
set no_credit_loads [input_pins $no_credit]
if {[llength $checked_loads] != 1 || [llength $first_beat_loads] != 3 || [llength $no_credit_loads] != 3} {
  error "A1 stale order: expected 1, 3 and 3 loads on the head check, the first beat and the\
    credit nets, found [llength $checked_loads], [llength $first_beat_loads] and [llength $no_credit_loads]"
}
puts "A1 stale order: head check [$head_checked getName] drives [join [lmap pin $checked_loads {pin_name $pin}] {, }]"
puts "A1 stale order: first beat [$first_beat getName] drives [join [lmap pin $first_beat_loads {pin_name $pin}] {, }]"
puts "A1 stale order: no credit [$no_credit getName] drives [join [lmap pin $no_credit_loads {pin_name $pin}] {, }]"

# Take the spares of a group from one cluster
# The cluster nearest the group's pins that holds every master the group needs.
proc group_cluster {pins masters} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [centre [$pin getInst]] px py
    incr x [expr {$px / [llength $pins]}]
    incr y [expr {$py / [llength $pins]}]
  }
  set needed [dict create]
  foreach master $masters {
    dict incr needed $master
  }
  set best ""
  set best_distance Inf
  foreach cluster [dict keys $::spares] {
    set enough 1
    dict for {master count} $needed {
      if {[llength [free_spares $cluster $master]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [cluster_centre $cluster] cx cy
    set span [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$span < $best_distance} {
      set best $cluster
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "A1 stale order: no spare cluster holds $masters"
  }
  return $best
}

# Take the internal reset through a spare buffer beside its driver
# The driver is an x1 inverter, and the new loads lie up to 60 um away. Sign-off found 0.42 ns
# of slew on it with the loads on the net itself, against 0.32 ns.
set reset_cluster [group_cluster [list [[net_driver $reset_low] findITerm Y]] {BUFx2}]
set reset_low [spare_gate $reset_cluster BUFx2 [list $reset_low] u_rsp.a1_reset_n]

# Take slot 3's push the same way, since an x1 inverter drives it too
set push_cluster [group_cluster [list [[net_driver $push_at(3)] findITerm Y]] {BUFx2}]
set push_at(3) [spare_gate $push_cluster BUFx2 [list $push_at(3)] $queue.a1_push_at_3]

# Give a stale head its verdict
# The stale bit of the head slot is read again from the registers, because A0's own multiplexer
# for it sits behind the head pointer's loaded inverter.
# The head pointer bits feed local inverters alone, since the head check in front of the OR2
# comes from the same registers.
set verdict_cluster [group_cluster $checked_loads {INVx1 INVx1 INVx1 INVx1 OAI22x1 OAI22x1
  AOI22x1 INVx1 OR2x2 NAND2x1}]
foreach bit {0 1} {
  set head_high($bit) [spare_gate $verdict_cluster INVx1 [list $head_low($bit)] $queue.a1_head_$bit]
  set head_copy($bit) [spare_gate $verdict_cluster INVx1 [list $head_high($bit)] $queue.a1_head_n_$bit]
}
set stale_even [spare_gate $verdict_cluster OAI22x1 [list $head_copy(0) $stale_low(1) $head_high(0) $stale_low(0)] \
  $queue.a1_stale_of_0_1]
set stale_odd [spare_gate $verdict_cluster OAI22x1 [list $head_copy(0) $stale_low(3) $head_high(0) $stale_low(2)] \
  $queue.a1_stale_of_2_3]
set head_not_stale [spare_gate $verdict_cluster AOI22x1 [list $head_high(1) $stale_odd $head_copy(1) $stale_even] \
  $queue.a1_head_not_stale]
set head_stale [spare_gate $verdict_cluster INVx1 [list $head_not_stale] $queue.a1_head_stale]
set verdict [spare_gate $verdict_cluster OR2x2 [list $head_checked $head_stale] $queue.a1_head_verdict]
reconnect [lindex $checked_loads 0] $verdict
puts "A1 stale order: head verdict in spare cluster $verdict_cluster"

# The new registers' output nets take the names of the patched RTL's registers, whose values
# they carry, so that sign-off can pair the spare flops with them.

# Turn the stand-in register into the left-unchecked register
# It holds the complement of the next state, so QN gives the state itself. Its tie cell moves to
# the NAND2 that inverts the head check, which stands beside the head verdict's OR2 so that the
# head check's net stays short. The compare of the head with the check pointer reads A0's head
# decodes, which leaves the head pointer's own outputs to the head check.
set left_register $stand_in
set left_tie_net [[$left_register findITerm D] getNet]
set left [odb::dbNet_create $block $queue.left_unchecked]
reconnect [$left_register findITerm QN] $left
reconnect [$left_register findITerm D] NULL
set head_unchecked [spare_gate $verdict_cluster NAND2x1 [list $head_checked $left_tie_net] $queue.a1_head_unchecked]
set left_pins [list [$left_register findITerm CLK] [lindex [input_pins $check_pop] 0]]
set left_cluster [group_cluster $left_pins {AO21x1 AND2x2 AND2x2 INVx1 INVx1 INVx1 AOI22x1 AOI22x1
  AOI22x1 AOI22x1 OA21x2}]
set pop_keeps [spare_gate $left_cluster AO21x1 [list $head_unchecked $result_low $left] $queue.a1_left_if_pop_any]
set pop_next [spare_gate $left_cluster AND2x2 [list $pop_keeps $reset_low] $queue.a1_left_if_pop]
# The head is one slot past the check pointer when the head decode of check pointer + 1 is set.
foreach bit {0 1} {
  set check_high($bit) [spare_gate $left_cluster INVx1 [list $check_low($bit)] $queue.a1_check_$bit]
}
set behind_from_low [spare_gate $left_cluster AOI22x1 [list $check_high(0) $head_not(2) $check_low(0) $head_not(1)] \
  $queue.a1_head_after_check_low]
set behind_from_high [spare_gate $left_cluster AOI22x1 [list $check_high(0) $head_not(0) $check_low(0) $head_not(3)] \
  $queue.a1_head_after_check_high]
set not_behind_one [spare_gate $left_cluster AOI22x1 [list $check_high(1) $behind_from_high $check_low(1) $behind_from_low] \
  $queue.a1_head_not_after_check]
set left_kept [spare_gate $left_cluster AND2x2 [list $reset_low $left] $queue.a1_left_kept]
set stay_next [spare_gate $left_cluster OA21x2 [list $result_low $not_behind_one $left_kept] $queue.a1_left_if_stay]
set check_pop_low [spare_gate $left_cluster INVx1 [list $check_pop] $queue.a1_check_pop_n]
set left_next_low [spare_gate $left_cluster AOI22x1 [list $check_pop $pop_next $check_pop_low $stay_next] \
  $queue.a1_left_unchecked_next_n]
reconnect [$left_register findITerm D] $left_next_low
puts "A1 stale order: left-unchecked register [$left_register getName], its logic in spare cluster $left_cluster"

# Hold the receive credits while an entry that left waits for its result
set credit_cluster [group_cluster $no_credit_loads {OR2x2}]
set credit_held [spare_gate $credit_cluster OR2x2 [list $no_credit $left] u_rsp.u_credit.a1_no_credit]
foreach pin $no_credit_loads {
  reconnect $pin $credit_held
}
puts "A1 stale order: credit hold in spare cluster $credit_cluster"

# Flag the stale entries in spare flops
# Each flop holds the complement of its next state, so QN gives the flag. A push sets the tail
# slot's flag from the stale flag, a pop clears the head slot's, and the reset clears all four.
# A second flop for each slot holds the flag's next state ANDed with a compare of the slot's tag
# with the current response's tag, and with no push into the slot. The cluster stands beside the
# first beat's loads, since the second flops reach them in the same cycle.
set flag_cluster [group_cluster $first_beat_loads {SDFHx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1
  INVx1 NAND3x1 NAND3x1 NAND3x1 NAND3x1 NAND2x1 NAND2x1 NAND2x1 NAND2x1 INVx1 INVx1 INVx1 INVx1
  AND2x2 AND2x2 AND2x2 AND2x2 OA21x2 OA21x2 OA21x2 OA21x2 OR2x2 OR2x2 OR2x2 OR2x2
  NOR2x1 NOR2x1 AND2x2 AND2x2}]
set flag_gate [$block findInst spare_${flag_cluster}_clock_gate]
set flag_gate_tie [[$flag_gate findITerm ENA] getNet]
set flag_enable [spare_gate $flag_cluster INVx1 [list $flag_gate_tie] spare_${flag_cluster}_a1_enable]
reconnect [$flag_gate findITerm ENA] $flag_enable
# The stale flag is gated beside its comparator, so that its own net stays short.
set stale_flag_cluster [group_cluster [lmap pin [$stale_flag getITerms] {
  if {[$pin isOutputSignal]} { set pin } else { continue }
}] {AND2x2}]
set stale_kept [spare_gate $stale_flag_cluster AND2x2 [list $stale_flag $reset_low] $queue.a1_stale_to_push]
foreach slot {0 1 2 3} push_low_name {net4398 net4553 net4406 net11234} {
  set push_low [known_net $push_low_name [concat $tail_registers u_rsp.lookup_stage4]]
  set flop($slot) [take_spare $flag_cluster SDFHx1]
  set flag($slot) [odb::dbNet_create $block "$queue.stale_waiting\[$slot\]"]
  reconnect [$flop($slot) findITerm QN] $flag($slot)
  set kept [spare_gate $flag_cluster NAND3x1 [list $flag($slot) $reset_low $push_low] $queue.a1_stale_kept_n_$slot]
  set set_low [spare_gate $flag_cluster NAND2x1 [list $push_at($slot) $stale_kept] $queue.a1_stale_set_n_$slot]
  set head_at [spare_gate $flag_cluster INVx1 [list $head_not($slot)] $queue.a1_head_at_$slot]
  set cleared [spare_gate $flag_cluster AND2x2 [list $check_pop $head_at] $queue.a1_stale_cleared_$slot]
  set flag_next_low($slot) [spare_gate $flag_cluster OA21x2 [list $kept $cleared $set_low] \
    $queue.a1_stale_waiting_next_n_$slot]
  reconnect [$flop($slot) findITerm D] $flag_next_low($slot)
}

# Compare each slot's tag with the current response's tag
# Both registers give QN, so the inversions cancel. Bits 0 to 3 take XOR2 and bits 4 to 7 XNOR2,
# because a cluster holds eight of each. A push into the slot forces a miss.
set tag_registers {}
foreach cell [get_cells $queue.tag*] {
  set inst [$block findInst [get_full_name $cell]]
  if {[regexp {\.tag\\?\[(\d)\\?\]\\?\[(\d)\\?\]} [$inst getName] -> slot bit]} {
    set tag_low($slot,$bit) [$inst findITerm QN]
    lappend tag_registers $inst
  }
}
foreach cell [get_cells u_rsp.context_tag*] {
  set inst [$block findInst [get_full_name $cell]]
  if {[regexp {context_tag\\?\[(\d)\\?\]} [$inst getName] -> bit]} {
    set context_low($bit) [$inst findITerm QN]
  }
}
if {[llength $tag_registers] != 32 || [array size context_low] != 8} {
  error "A1 stale order: expected 32 check queue tag and 8 context tag registers,\
    found [llength $tag_registers] and [array size context_low]"
}
# Each context bit feeds the four compares through a spare buffer beside its register, because
# the register's own loads are on the tag state paths.
for {set bit 0} {$bit < 8} {incr bit} {
  set buffer_cluster [group_cluster [list $context_low($bit)] {BUFx2}]
  set context_copy($bit) [spare_gate $buffer_cluster BUFx2 [list [$context_low($bit) getNet]] \
    u_rsp.a1_context_tag_n_$bit]
  set context_copy_pin($bit) [[net_driver $context_copy($bit)] findITerm Y]
}
foreach slot {0 1 2 3} {
  set compare_pins [concat [lmap bit {0 1 2 3 4 5 6 7} {set tag_low($slot,$bit)}] \
    [lmap bit {0 1 2 3 4 5 6 7} {set context_copy_pin($bit)}]]
  set compare_cluster [group_cluster $compare_pins {XOR2x1 XOR2x1 XOR2x1 XOR2x1 XNOR2x1 XNOR2x1 XNOR2x1 XNOR2x1
    NOR2x1 NOR2x1 NAND2x1 NAND2x1 NOR3x1 NAND3x1}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set master [expr {$bit < 4 ? "XOR2x1" : "XNOR2x1"}]
    set sense [expr {$bit < 4 ? "differ" : "equal"}]
    set tag_bit($bit) [spare_gate $compare_cluster $master \
      [list [$tag_low($slot,$bit) getNet] $context_copy($bit)] $queue.a1_tag_${sense}_${slot}_$bit]
  }
  set equal_0_1 [spare_gate $compare_cluster NOR2x1 [list $tag_bit(0) $tag_bit(1)] $queue.a1_tag_equal_${slot}_0_1]
  set equal_2_3 [spare_gate $compare_cluster NOR2x1 [list $tag_bit(2) $tag_bit(3)] $queue.a1_tag_equal_${slot}_2_3]
  set differ_4_5 [spare_gate $compare_cluster NAND2x1 [list $tag_bit(4) $tag_bit(5)] $queue.a1_tag_differ_${slot}_4_5]
  set differ_6_7 [spare_gate $compare_cluster NAND2x1 [list $tag_bit(6) $tag_bit(7)] $queue.a1_tag_differ_${slot}_6_7]
  set tag_equal_4_7 [spare_gate $compare_cluster NOR3x1 [list $differ_4_5 $differ_6_7 $push_at($slot)] \
    $queue.a1_tag_equal_${slot}_4_7]
  set match_low($slot) [spare_gate $compare_cluster NAND3x1 [list $equal_0_1 $equal_2_3 $tag_equal_4_7] \
    $queue.a1_tag_match_n_$slot]
  puts "A1 stale order: tag compare of slot $slot in spare cluster $compare_cluster"
}

# Flag the stale entries of the current tag
foreach slot {0 1 2 3} {
  set match_flop($slot) [take_spare $flag_cluster SDFHx1]
  set matched($slot) [odb::dbNet_create $block "$queue.stale_match\[$slot\]"]
  reconnect [$match_flop($slot) findITerm QN] $matched($slot)
  reconnect [$match_flop($slot) findITerm D] NULL
  spare_gate $flag_cluster OR2x2 [list $flag_next_low($slot) $match_low($slot)] $queue.a1_stale_match_next_n_$slot
  reconnect [$match_flop($slot) findITerm D] [$block findNet $queue.a1_stale_match_next_n_$slot]
}

# Hold a first beat while a stale entry of its tag is queued
set none_low [spare_gate $flag_cluster NOR2x1 [list $matched(0) $matched(1)] $queue.a1_no_stale_match_0_1]
set none_high [spare_gate $flag_cluster NOR2x1 [list $matched(2) $matched(3)] $queue.a1_no_stale_match_2_3]
set none_queued [spare_gate $flag_cluster AND2x2 [list $none_low $none_high] $queue.a1_no_stale_ahead]
set first_selected [spare_gate $flag_cluster AND2x2 [list $first_beat $none_queued] u_rsp.a1_select_first]
foreach pin $first_beat_loads {
  reconnect $pin $first_selected
}
puts "A1 stale order: stale flags [join [lmap slot {0 1 2 3} {$flop($slot) getName}] {, }], their tag matches\
  [join [lmap slot {0 1 2 3} {$match_flop($slot) getName}] {, }] and the first beat select in spare cluster $flag_cluster"
