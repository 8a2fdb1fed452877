# Routing settings

# Signal layers, and the clock trunks above the leaves
set route(signal_layers) Metal1-Metal5
set route(clock_layers)  Metal4-Metal5

# Trunk rule: twice the minimum width, at the layers' own spacing
set route(trunk_rule)  clock_trunk_route
set route(trunk_width) 0.40
set route(trunk_space) *1

# Share of each layer's tracks that global routing leaves free for detailed routing
set route(adjustment) {Metal1 0.80 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Antenna repair margin, in percent of the ratio
set route(antenna_margin) 30

# Diode cell beside the macro pins whose gates lie above the pin's layer, and its gap from
# the macro's halo, in um
set route(diode_cell) sg13g2_antennanp
set route(diode_gap)  0.5

# Trunk pin access: the reach of a stub from its pin, the farthest a cell moves along its row
# to stand under its trunk's drop, in um, and the rounds of moving and routing
set route(trunk_reach)  2.0
set route(trunk_shift)  6.0
set route(trunk_rounds) 2

# Rounds that route each trunk net still reached by a stub again on its own, after the rounds
# above. Port nets are left out, since their stub is the port's own pin access.
set route(trunk_alone_rounds) 3

# Rounds of antenna repair and routing after the first detailed route
set route(repair_rounds) 3

# Closing rounds after the repair rounds, which look at trunk stubs and router violations together
set route(close_rounds) 6

# Filler cells; decap cells break the kit's Metal1 rules, so none are used
set route(fillers) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hold margin of the repair at global route, in ns
set route(hold_margin) 0.1

# Detailed routing passes
set route(iterations) 64
