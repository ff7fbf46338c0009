# Stepping A1 keystream prefetch

# Find the tie cell and the gate behind it
# The tie is ANDed with fifo_nonempty into the gate enable, so driving its net high passes the flag.
set prefetch_tie [$block findInst u_pad.u_prefetch_tie.u_cell]
if {$prefetch_tie eq "NULL"} {
  error "A1: no tie cell u_pad.u_prefetch_tie.u_cell"
}
set prefetch_net [[$prefetch_tie findITerm L] getNet]
if {$prefetch_net eq "NULL"} {
  error "A1: tie cell u_pad.u_prefetch_tie.u_cell drives no net"
}
set prefetch_loads [lmap pin [$prefetch_net getITerms] {
  if {[$pin isInputSignal]} { set pin } else { continue }
}]
if {[llength $prefetch_loads] != 1} {
  error "A1: expected one load on [$prefetch_net getName], found [llength $prefetch_loads]"
}
set prefetch_pin [lindex $prefetch_loads 0]
set prefetch_gate [$prefetch_pin getInst]

# Check that the gate feeds the root gate enable
set root_gate [$block findInst u_pad.u_root_gate.u_cell]
set enable_net [[$root_gate findITerm ENA] getNet]
set gate_output "NULL"
foreach pin [$prefetch_gate getITerms] {
  if {[$pin isOutputSignal]} {
    set gate_output [$pin getNet]
  }
}
set reached 0
set front [list $gate_output]
for {set level 0} {$level < 3 && !$reached} {incr level} {
  set next {}
  foreach net $front {
    if {$net eq $enable_net} {
      set reached 1
    }
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && ![[[$pin getInst] getMaster] isSequential]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set front $next
}
if {!$reached} {
  error "A1: [$prefetch_gate getName] does not reach the enable of [$root_gate getName] within three gates"
}
puts "A1 prefetch: [$prefetch_net getName] drives [pin_name $prefetch_pin], which reaches\
  [$root_gate getName]/ENA through [$gate_output getName]"

# Take the spare inverter nearest the gate
# It drives the gate's input high from the old tie, which moves onto the inverter's input.
# A tie left with no pin connected counts as a removed cell at sign-off.
set gate_box [$prefetch_gate getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
set inverter_cluster [nearest_cluster $gate_x $gate_y INVx1]
set root_cluster [nearest_cluster {*}[lrange [$root_gate getLocation] 0 1]]
reconnect [$prefetch_tie findITerm L] NULL
set inverter [take_spare $inverter_cluster INVx1]
reconnect [$inverter findITerm Y] $prefetch_net
set tie_net [odb::dbNet_create $block u_pad.a1_prefetch_low]
reconnect [$inverter findITerm A] $tie_net
reconnect [$prefetch_tie findITerm L] $tie_net
lassign [cluster_centre $root_cluster] root_x root_y
puts [format "A1 prefetch: spare inverter %s of cluster %s, %.1f um from %s;\
  cluster %s beside the root gate is %.1f um away" [$inverter getName] $inverter_cluster \
  [distance $inverter $prefetch_gate] [$prefetch_gate getName] $root_cluster \
  [expr {(abs($root_x - $gate_x) + abs($root_y - $gate_y)) / double($dbu)}]]
