# Stepping A1 netlist checks

set block [ord::get_db_block]
set failures {}

# Logic of the spare masters
set ::spare_logic {
  XOR2x1 {$A ^ $B}
  XNOR2x1 {!($A ^ $B)}
  NAND2x1 {!($A && $B)}
  NOR2x1 {!($A || $B)}
  NAND3x1 {!($A && $B && $C)}
  INVx1 {!$A}
  BUFx2 {$A}
  TIELOx1 {0}
}

proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# Evaluate a net from given net values through spare gates and tie cells alone
# The prefetch tie of A0 counts, since A1 feeds a spare inverter from it.
proc evaluate {net values} {
  if {[dict exists $values [$net getName]]} {
    return [dict get $values [$net getName]]
  }
  set driver [driver_pin $net]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [string map {_ASAP7_75t_R {}} [[$inst getMaster] getName]]
  set hook_tie [expr {[$inst getName] eq "u_pad.u_prefetch_tie.u_cell"}]
  if {!([string match spare_* [$inst getName]] || $hook_tie) || ![dict exists $::spare_logic $master]} {
    error "net [$net getName] is driven by [$inst getName] ($master), not by a spare gate"
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      set [[$pin getMTerm] getName] [evaluate [$pin getNet] $values]
    }
  }
  return [expr [dict get $::spare_logic $master]]
}

# Check that the prefetch tie drives only its spare inverter and the stale stand-in register holds the left-unchecked state
set tie [$block findInst u_pad.u_prefetch_tie.u_cell]
if {$tie eq "NULL"} {
  lappend failures "tie cell u_pad.u_prefetch_tie.u_cell is missing"
} else {
  set tie_net [[$tie findITerm L] getNet]
  set tie_loads [expr {$tie_net eq "NULL" ? {} : [lmap pin [$tie_net getITerms] {
    if {[$pin isInputSignal]} { [$pin getInst] getName } else { continue }
  }]}]
  if {[llength $tie_loads] != 1 || ![string match spare_* [lindex $tie_loads 0]]} {
    lappend failures "tie cell u_pad.u_prefetch_tie.u_cell should drive one spare inverter alone, not [join $tie_loads {, }]"
  }
}
set stand_in [lindex [get_cells u_rsp.u_stale_guard.stale_stand_in*] 0]
if {$stand_in eq ""} {
  lappend failures "the stale stand-in register is missing"
} else {
  set output [[$block findInst [get_full_name $stand_in]] findITerm QN]
  if {[$output getNet] eq "NULL" || [[$output getNet] getName] ne "u_rsp.u_check_queue.left_unchecked"} {
    lappend failures "the stale stand-in register should drive u_rsp.u_check_queue.left_unchecked alone"
  }
}

# Find the sequence registers
foreach side {stored received} {
  foreach cell [get_cells u_rsp.u_stale_guard.${side}_hold*] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {\[(\d+)\\?\]} [$inst getName] -> bit] && [string match *DF* [[$inst getMaster] getName]]} {
      set hold_net($side,$bit) [[$inst findITerm QN] getNet]
    }
  }
}
puts "A1 checks: [array size hold_net] stale guard sequence registers"
if {[array size hold_net] != 32} {
  lappend failures "expected 32 stale guard sequence registers, found [array size hold_net]"
}

# Compare the stale flag with stored_hold != received_hold
set stale_nets {}
foreach cell [get_cells u_rsp.u_check_queue.stale*] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isSequential]} {
    lappend stale_nets [[$inst findITerm D] getNet]
  }
}
set stale_nets [lsort -unique $stale_nets]
if {[llength $stale_nets] != 1 || [array size hold_net] != 32} {
  lappend failures "expected one net on the stale flops, found [llength $stale_nets]"
} else {
  set stale_net [lindex $stale_nets 0]
  expr {srand(1)}
  set vectors 0
  set mismatches 0
  for {set trial 0} {$trial < 296} {incr trial} {
    # Try equal words, each single bit apart, and random words
    set stored [expr {int(rand() * 65536)}]
    if {$trial < 40} {
      set received $stored
    } elseif {$trial < 200} {
      set received [expr {$stored ^ (1 << ($trial % 16))}]
    } else {
      set received [expr {int(rand() * 65536)}]
    }
    set values [dict create]
    for {set bit 0} {$bit < 16} {incr bit} {
      dict set values [$hold_net(stored,$bit) getName] [expr {($stored >> $bit) & 1}]
      dict set values [$hold_net(received,$bit) getName] [expr {($received >> $bit) & 1}]
    }
    if {[catch {evaluate $stale_net $values} stale]} {
      lappend failures "stale flag [$stale_net getName]: $stale"
      break
    }
    incr vectors
    if {$stale != ($stored != $received)} {
      incr mismatches
    }
  }
  puts "A1 checks: stale flag [$stale_net getName] on $vectors words, $mismatches differ from stored_hold != received_hold"
  if {$mismatches > 0} {
    lappend failures "stale flag differs from stored_hold != received_hold on $mismatches of $vectors words"
  }
}

# Check that a spare holds the prefetch input of the root gate enable at 1
set root_gate [$block findInst u_pad.u_root_gate.u_cell]
set front [list [[$root_gate findITerm ENA] getNet]]
set held {}
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach net $front {
    set driver [driver_pin $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    foreach pin [[$driver getInst] getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set source [driver_pin [$pin getNet]]
      if {$source ne "NULL" && [string match spare_* [[$source getInst] getName]]} {
        lappend held $pin
      } else {
        lappend next [$pin getNet]
      }
    }
  }
  set front $next
}
if {[llength $held] != 1} {
  lappend failures "expected one spare-driven input in the root gate enable, found [llength $held]"
} else {
  set pin [lindex $held 0]
  set gate [$pin getInst]
  if {[catch {evaluate [$pin getNet] {}} level]} {
    set level "not constant ($level)"
  }
  puts "A1 checks: [$gate getName]/[[$pin getMTerm] getName] ([[$gate getMaster] getName]) is held at $level\
    by [[[driver_pin [$pin getNet]] getInst] getName]"
  if {$level ne "1"} {
    lappend failures "the prefetch input of the root gate enable is not held at 1"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "A1 checks failed ([llength $failures])"
}
puts "A1 checks passed"
