# Layout picture

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# Drop the grid from this copy
# The display controls need a window, so the supply wires are removed here to let the cells show.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Save the plain picture
if {![info exists ::env(PICTURE_MACROS)] || !$::env(PICTURE_MACROS)} {
  save_image -resolution $resolution $::env(PICTURE_FILE)
  exit
}

# Draw the macros over the routing
# Labels and highlights exist only in a window, so this picture is drawn by a script given to an offscreen GUI.
# The highlight fill is translucent and a group paints an instance only once, so every macro is put in the
# last four groups to hide the routing above it.
gui::show {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  gui::set_display_controls "Misc/Instances/Names" visible false

  # Fill and label every macro
  foreach inst $macros {
    set name [$inst getName]
    foreach group {4 5 6 7} {
      gui::highlight_inst $name $group
    }
    set label [lindex [split $name .] end-1]
    set label [regsub {^u_bank_} $label ""]
    set label [regsub {^u_tag_state_(.).*} $label {tag_\1}]
    set label [string map {_ " "} $label]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color white -size 10 $label
  }

  # Leave a margin for the pins and a strip for the legend
  set die [$block getDieArea]
  set left [expr {[ord::dbu_to_microns [$die xMin]] - 8}]
  set right [expr {[ord::dbu_to_microns [$die xMax]] + 8}]
  set top [expr {[ord::dbu_to_microns [$die yMax]] + 8}]
  set legend_y [expr {[ord::dbu_to_microns [$die yMin]] - 12}]
  set area [list $left [expr {$legend_y - 4}] $right $top]

  # Write the legend
  add_label -position [list [expr {$left + 8}] $legend_y] -anchor "left center" -color "#5a48d0" -size 12 "\u25a0"
  add_label -position [list [expr {$left + 14}] $legend_y] -anchor "left center" -color white -size 10 \
    "SRAM macro (fakeram7_128x64), p<position> <e|o parity> <lo|hi half>"
  add_label -position [list [expr {$right - 8}] $legend_y] -anchor "right center" -color white -size 10 \
    [format "die %.1f x %.1f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

  save_image -area $area -resolution $resolution $::env(PICTURE_FILE)
  puts "picture: [llength $macros] macros drawn over the routing in $::env(PICTURE_FILE)"
  gui::hide
} false
