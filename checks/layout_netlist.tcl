# Netlist of a layout

set platform $::env(PLATFORM_DIR)
set layout $::env(CHECK_LAYOUT)
set netlist $::env(CHECK_LAYOUT_NETLIST)
if {![file exists $layout]} {
    puts "FAIL: no layout at $layout"
    exit 1
}

# Read the libraries and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
puts "Reading $layout"
read_def $layout

# Write the connections, without supplies
write_verilog $netlist
puts "Wrote $netlist"
