# laypnr layer range of the clock trunks

# Hold every trunk net of flow/route.tcl to the clock layers in both routers
set held [get_nets [lmap net $trunk_nets { $net getName }]]
if {[llength $held] != [llength $trunk_nets]} {
    error "found [llength $held] of [llength $trunk_nets] trunk nets by name"
}
set_net_routing -layers $route(clock_layers) $held
puts "route: [llength $held] trunk nets held to $route(clock_layers)"
