# Stand-alone SDC check

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set path $::env(SDC_CHECK_FILE)
set name [file tail $path]
set failures {}

proc fail {message} {
  global failures name
  lappend failures $message
  puts "SDC check $name: $message"
}

# Scan the text for anything that needs a script of the project
set channel [open $path]
set text [read $channel]
close $channel
set delays 0
foreach line [split $text "\n"] {
  if {[regexp {(^|[\[;])\s*(source|package|load)\s} $line] ||
      [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    fail "still needs a script: [string range $line 0 80]"
  }
  if {[regexp {^set_(input|output)_delay\s} $line]} {
    incr delays
    if {![regexp {^set_(input|output)_delay [-0-9.]+ -clock \[get_clocks \{\w+\}\] } $line]} {
      fail "port delay without a number and a named clock: [string range $line 0 80]"
    }
  }
}
puts "SDC check $name: $delays port delays, each a number against a named clock"

# Read the Liberty files and the netlist alone
suppress_msg 1111 1140 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_verilog $views/$design.v
link_design $design

# Read the SDC, failing on any error or warning
sta::redirect_string_begin
set status [catch {read_sdc $path} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$status} {
  fail "read_sdc stopped: $message"
}
foreach line [split $report "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "read_sdc: $line"
  }
}
if {[llength $failures] == 0} {
  puts "SDC check $name: read with the Liberty files and the netlist alone"
}

# Time it on the views' wires
foreach corner {slow fast} {
  read_spef -corner $corner $views/${design}_$corner.spef
}
set found [dict create]
foreach corner {slow fast} {
  foreach side {max min} {
    dict set found slack_${side}_$corner [format %.3f [sta::worst_slack -scene $corner -$side]]
  }
}
foreach side {max min} {
  set constrained 0
  foreach pin [sta::endpoints] {
    if {abs([get_property $pin slack_$side]) < 1e20} {
      incr constrained
    }
  }
  dict set found endpoints_$side $constrained
  # Skip ports held by case analysis: OpenSTA gives scan_en a finite slack when its input
  # delay comes ahead of the case analysis, as write_sdc orders them, though nothing is timed.
  foreach direction {input output} {
    set constrained 0
    foreach port [get_ports -filter "direction == $direction" *] {
      if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}
          && abs([get_property $port slack_$side]) < 1e20} {
        incr constrained
      }
    }
    dict set found ${direction}s_$side $constrained
  }
}

set constant 0
foreach port [get_ports *] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    incr constant
  }
}
dict set found constant_ports $constant

# Compare with the project's constraints in the same setting
set channel [open $::env(SDC_CHECK_FACTS)]
set expected [dict create {*}[read $channel]]
close $channel
puts [format "SDC check %s: %-16s %12s %12s" $name figure project stand-alone]
dict for {key value} $expected {
  set other none
  if {[dict exists $found $key]} {
    set other [dict get $found $key]
  }
  puts [format "SDC check %s: %-16s %12s %12s" $name $key $value $other]
  if {$other ne $value} {
    fail "$key is $other, against $value with the project's SDC"
  }
}

if {[llength $failures] > 0} {
  puts "SDC check $name: FAIL, [llength $failures] problems"
  exit 1
}
puts "SDC check $name: passed"
