# Netlist of a layout

source checks/views.tcl
set netlist $::env(CHECK_NETLIST)
write_verilog $netlist
puts "netlist: wrote $netlist from $layout"
