# Final netlist checks

set block [ord::get_db_block]
set failures {}

# Check the stepping A1 prefetch tie and its net
foreach name {u_pad.u_prefetch_tie.u_cell} {
  set tie [$block findInst $name]
  if {$tie eq "NULL"} {
    lappend failures "tie cell $name is missing"
    continue
  }
  set output [$tie findITerm L]
  set net [$output getNet]
  if {![string match TIELO* [[$tie getMaster] getName]] || $net eq "NULL"} {
    lappend failures "tie cell $name is no longer a tie-low cell on a net"
    continue
  }
  if {![$tie isDoNotTouch] || ![$net isDoNotTouch]} {
    lappend failures "tie cell $name or its net [$net getName] lost dont_touch"
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {$pin ne $output} {
      lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      if {[regexp {^(BUF|INV|HB|TIE)} [[[$pin getInst] getMaster] getName]]} {
        lappend failures "tie net [$net getName] drives a buffer, inverter or tie copy ([[$pin getInst] getName])"
      }
    }
  }
  puts "Tie $name drives [$net getName]: [llength $loads] pins on [llength [lsort -unique [lmap load $loads {lindex [split $load /] 0}]]] cells: [join $loads {, }]"
}

# Check the stepping A1 stale flag
# Its stand-in register drives it from QN, with no buffer or inverter, so A1 can drive the same net.
set stand_in [lindex [get_cells u_rsp.u_stale_guard.stale_stand_in*] 0]
if {$stand_in eq ""} {
  lappend failures "the stale stand-in register is missing"
} else {
  set inst [$block findInst [get_full_name $stand_in]]
  set output [$inst findITerm QN]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    lappend failures "the stale stand-in register [$inst getName] drives no net from QN"
  } else {
    if {![$net isDoNotTouch]} {
      lappend failures "the stale flag [$net getName] lost dont_touch"
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {$pin ne $output} {
        lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        if {[regexp {^(BUF|INV|HB|TIE)} [[[$pin getInst] getMaster] getName]]} {
          lappend failures "the stale flag [$net getName] drives a buffer, inverter or tie ([[$pin getInst] getName])"
        }
      }
    }
    puts "Stale stand-in [$inst getName] drives [$net getName]: [llength $loads] pins: [join $loads {, }]"
  }
}

# Check the stepping A1 sequence registers
set held 0
foreach cell [get_cells {u_rsp.u_stale_guard.stored_hold* u_rsp.u_stale_guard.received_hold*}] {
  if {[string match *DF* [get_property $cell ref_name]]} {
    incr held
  }
}
puts "Stale guard sequence registers: $held"
if {$held != 32} {
  lappend failures "expected 32 stale guard sequence registers, found $held"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "final netlist checks failed ([llength $failures])"
}
puts "Final netlist checks passed"
