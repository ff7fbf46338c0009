# Hand-off view checks

lassign $argv views design
set failures {}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Check that every view is there and not empty
foreach name [list $design.gds $design.lef $design.v $design.pg.v $design.func.sdc $design.shift.sdc \
    ${design}_slow.lib ${design}_fast.lib ${design}_slow.spef ${design}_fast.spef] {
  set path [file join $views $name]
  if {![file exists $path] || [file size $path] == 0} {
    lappend failures "$name is missing or empty"
    puts "Views check: $name missing or empty"
  } else {
    puts [format "Views check: %-26s %12d bytes" $name [file size $path]]
  }
}
if {[llength $failures] > 0} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}

# Check that each mode's SDC stands alone
foreach mode {func shift} {
  set text [read_text [file join $views $design.$mode.sdc]]
  if {[regexp -line {^(\s*source\s.*|.*(at_mean_arrival|mean_clock_arrival).*)$} $text line]} {
    lappend failures "$design.$mode.sdc does not stand alone ($line)"
    puts "Views check: $design.$mode.sdc still needs a script: $line"
  } else {
    puts "Views check: $design.$mode.sdc sources nothing"
  }
}

# List the top's ports from the netlist
set ports [dict create]
foreach {line direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} [read_text [file join $views $design.v]]] {
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
puts "Views check: the netlist has [dict size $ports] ports"

# Compare a view's port names with the netlist's
proc compare_ports {view found} {
  global ports failures
  set missing {}
  foreach name [dict keys $ports] {
    if {![dict exists $found $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    lappend failures "$view: [llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    puts "Views check: $view ports differ from the netlist"
  } else {
    puts "Views check: $view has the [dict size $found] ports of the top"
  }
}

# Check the abstract's pins, supplies aside
set lef_pins [dict create]
set pin ""
foreach line [split [read_text [file join $views $design.lef]] "\n"] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    dict set lef_pins $pin 1
  } elseif {$pin ne "" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
    dict unset lef_pins $pin
  } elseif {[regexp {^  END } $line]} {
    set pin ""
  }
}
compare_ports $design.lef $lef_pins

# Read a model's ports and its clock-to-output delays
# Each output arc comes twice: the group with an sdf_cond holds the early times and
# the other the late ones. The first entry of each table is taken, at the smallest
# clock slew and load.
proc read_model {path} {
  set pins [dict create]
  set early {}
  set late {}
  set type ""
  set conditional 0
  set table 0
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set pins $pin 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set conditional 0
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      set conditional 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table [expr {$type eq "rising_edge"}]
    } elseif {$table && [regexp {^\s*values\("([-0-9.]+)} $line -> value]} {
      if {$conditional} {
        lappend early $value
      } else {
        lappend late $value
      }
      set table 0
    }
  }
  return [list $pins [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Check each corner's model
foreach corner {slow fast} {
  lassign [read_model [file join $views ${design}_$corner.lib]] found early($corner) late($corner)
  compare_ports ${design}_$corner.lib $found
  puts [format "Views check: %s clock-to-output %.1f ps earliest, %.1f ps latest" $corner $early($corner) $late($corner)]
}
if {!($late(slow) > $late(fast) && $early(slow) > $early(fast))} {
  lappend failures "the slow model's clock-to-output is not above the fast one's"
} else {
  puts [format "Views check: clock-to-output differs between the corners (latest %.1f against %.1f ps)" \
    $late(slow) $late(fast)]
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "Views check passed"
