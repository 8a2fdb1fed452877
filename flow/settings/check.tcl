# Floorplan target settings

# Outline: a 3:2 die with the core about 30 um inside it
set check(aspect)        1.5
set check(aspect_margin) 0.01
set check(core_margin)   {29.5 31.0}

# Die area at RTL freeze, in um2
set check(die_area) {5560000 5670000}

# Orientations that a macro may take: turned a quarter, its pins facing east or west
set check(orientations) {R90 MXR90}

# Utilization of cells and macros over the core, and of every plan region
set check(utilization_max) 0.70
set check(region_max)      0.65

# Zone that holds the register of a stream or fabric port, and its largest offset along the edge, in um
set check(port_register_zone) {fr_ west fab_ east}
set check(port_register_dy)   150.0

# Largest distance of a fabric control port from where the low and high banks meet, in um
set check(fabric_control_span) 60.0

# Gates allowed between such a port and its register, buffers and inverters aside
set check(port_register_depth) 2

# Layers
set check(pin_layers)    {Metal2 Metal3}
set check(signal_top)    Metal5
set check(supply_layers) {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}
set check(tm2_wide)      5.0
