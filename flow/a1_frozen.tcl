# Stepping A1 frozen layout check

if {$argc != 2} {
  puts stderr "usage: tclsh a1_frozen.tcl A0.def A1.def"
  exit 2
}

# Read the parts of a DEF that a metal-only change keeps
proc read_def {path} {
  set def [dict create outline {} rows {} components {} pins {} supplies {} clocks {} nets {} wiring {}]
  set file [open $path]
  set section ""
  set wiring [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS) } $line -> name]} {
      set section $name
      continue
    }
    if {[regexp {^END (COMPONENTS|PINS|SPECIALNETS|NETS)} $line]} {
      set section ""
      continue
    }
    switch -- $section {
      "" {
        if {[string match DIEAREA* $line]} {
          dict set def outline $line
        } elseif {[string match ROW* $line]} {
          dict lappend def rows $line
        }
      }
      COMPONENTS {
        if {[regexp {^\s*- (\S+) (.*)$} $line -> name rest]} {
          dict set def components $name [string trim $rest " ;"]
        }
      }
      PINS {
        dict lappend def pins $line
      }
      SPECIALNETS {
        dict lappend def supplies $line
      }
      NETS {
        if {[regexp {^\s*- (\S+) (.*)$} $line -> name rest]} {
          set pins [lsort [regexp -all -inline {\( \S+ \S+ \)} [lindex [split $rest +] 0]]]
          dict set def nets $name $pins
          set net $name
          if {[string match "*USE CLOCK*" $rest]} {
            dict set def clocks $name $pins
          }
        }
        dict append wiring $net $line\n
      }
    }
  }
  close $file
  dict set def wiring $wiring
  return $def
}

puts "A1 frozen: reading [lindex $argv 0]"
set before [read_def [lindex $argv 0]]
puts "A1 frozen: reading [lindex $argv 1]"
set after [read_def [lindex $argv 1]]
set failures {}

# Compare the outline, rows, pins and supply wiring
foreach {part label} {outline outline rows rows pins "pins and their shapes" supplies "supply wiring"} {
  if {[dict get $before $part] ne [dict get $after $part]} {
    lappend failures "$label differ"
  }
}

# Compare every cell, fill and taps included
set added 0
set removed 0
set moved 0
set resized 0
dict for {name place} [dict get $after components] {
  if {![dict exists $before components $name]} {
    incr added
    continue
  }
  set old [dict get $before components $name]
  if {[lindex $old 0] ne [lindex $place 0]} {
    incr resized
  } elseif {$old ne $place} {
    incr moved
  }
}
dict for {name place} [dict get $before components] {
  if {![dict exists $after components $name]} {
    incr removed
  }
}
puts "A1 frozen: [dict size [dict get $after components]] cells, $added added, $removed removed,\
  $moved moved, $resized resized"
if {$added + $removed + $moved + $resized > 0} {
  lappend failures "cells changed: $added added, $removed removed, $moved moved, $resized resized"
}

# Compare the clock nets, their wires included
set clock_changes 0
dict for {name pins} [dict get $before clocks] {
  if {![dict exists $after clocks $name] || [dict get $after wiring $name] ne [dict get $before wiring $name]} {
    incr clock_changes
    puts "A1 frozen: clock net $name changed"
  }
}
incr clock_changes [expr {[dict size [dict get $after clocks]] - [dict size [dict get $before clocks]]}]
puts "A1 frozen: [dict size [dict get $after clocks]] clock nets, $clock_changes changed in pins or wires"
if {$clock_changes != 0} {
  lappend failures "$clock_changes clock nets changed"
}

# List the nets whose pins or wires changed
set rewired 0
dict for {name text} [dict get $after wiring] {
  if {![dict exists $before wiring $name] || [dict get $before wiring $name] ne $text} {
    incr rewired
  }
}
set changed {}
dict for {name pins} [dict get $after nets] {
  if {![dict exists $before nets $name] || [dict get $before nets $name] ne $pins} {
    lappend changed $name
  }
}
dict for {name pins} [dict get $before nets] {
  if {![dict exists $after nets $name]} {
    lappend changed $name
  }
}
puts "A1 frozen: $rewired nets with new wires, [llength $changed] of them with new pins:\
  [join [lsort $changed] {, }]"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "A1 frozen check failed"
  exit 1
}
puts "A1 frozen check passed"
