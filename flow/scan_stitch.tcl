# Scan chain stitching

set block [ord::get_db_block]
set chain_count 32
set strip_height [expr {5.4 * [$block getDbUnitsPerMicron]}]

# Trace a clock pin back to its port
proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    if {[info exists clock_of_net($net)]} {
      set source $clock_of_net($net)
      break
    }
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      set source ""
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "cannot trace the clock through [$driver getName]"
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    set source ""
  }
  foreach step $path {
    set clock_of_net($step) $source
  }
  return $source
}

# Find the flops of each clock
set flops(clk_core) {}
set flops(clk_ks) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan flop [$inst getName] is clocked from '$clock', not from clk_core or clk_ks"
  }
  lappend flops($clock) $inst
}
set core_flops [llength $flops(clk_core)]
set keystream_flops [llength $flops(clk_ks)]

# Take each chain's clock from the scan input delays
set chain_clock {}
set sdc [open $::env(RESULTS_DIR)/1_synth.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{?([^\]\} ]+)} $line -> clock]} {
    foreach {match chain} [regexp -all -inline {scan_in\[([0-9]+)\]} $line] {
      dict set chain_clock $chain $clock
    }
  }
}
close $sdc

# Split the chains by flop count where the SDC names no clocks
if {[dict size $chain_clock] != $chain_count} {
  set keystream_chains [expr {max(1, round($chain_count * $keystream_flops / double($core_flops + $keystream_flops)))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set chain_clock $chain [expr {$chain < $chain_count - $keystream_chains ? "clk_core" : "clk_ks"}]
  }
}
foreach clock {clk_core clk_ks} {
  set chains($clock) [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]
  if {[llength $chains($clock)] == 0} {
    error "no scan chain is given to $clock"
  }
  puts [format "Scan: %d %s flops in %d chains, %.0f a chain" [llength $flops($clock)] $clock \
    [llength $chains($clock)] [expr {[llength $flops($clock)] / double([llength $chains($clock)])}]]
}
set balanced [expr {round($chain_count * $keystream_flops / double($core_flops + $keystream_flops))}]
puts "Scan: $balanced clk_ks chains would balance the chain lengths"

# Order the flops along a snake of horizontal strips
proc snake_order {insts strip_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {$y / int($strip_height)}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Tell whether a flop takes data from the other clock
proc first_stage {inst clock} {
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  set depth 0
  while {[llength $queue] > 0 && $depth < 6} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        set driver [$pin getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[clock_source $clock_pin] ne $clock} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set queue $next
    incr depth
  }
  return 0
}

# Connect one chain from its scan input to its scan output
proc stitch_chain {block chain insts clock} {
  # Keep a synchronizer's first stage off the chain end
  set last [expr {[llength $insts] - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $insts $index] $clock]} {incr index -1} {}
  if {$index != $last} {
    set insts [linsert [lreplace $insts $index $index] end [lindex $insts $index]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Gate the chain end with scan_en
  # The last flop of a chain often has no reset, and an ungated scan_out would then
  # stay unknown after reset in functional mode.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  if {$gate eq "NULL"} {
    error "cannot create the scan output gate of chain $chain"
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net

  # Take the scan output off its tie-off
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set input ""
    if {$driver ne ""} {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set input [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old [expr {$input eq "" ? "NULL" : $input}]
  }
  return [llength $insts]
}

# Stitch both domains
foreach clock {clk_core clk_ks} {
  set ordered [snake_order $flops($clock) $strip_height]
  set total [llength $ordered]
  set count [llength $chains($clock)]
  set part 0
  foreach chain $chains($clock) {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set length [stitch_chain $block $chain [lrange $ordered $first $last] $clock]
    puts "Chain $chain: $length flops on $clock"
    incr part
  }
}
