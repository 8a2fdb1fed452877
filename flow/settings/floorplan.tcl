# Floorplan settings

# Outline fixed at RTL freeze: 5922 sites by 496 rows inside a 30.24 um margin, a die of
# 2903.04 x 1935.36 um (3:2). The margin is a whole number of Metal2 (0.48 um) and Metal3
# (0.42 um) pitches, so tracks, sites and rows share one origin.
set floorplan(site)        CoreSite
set floorplan(margin)      30.24
set floorplan(core_width)  2842.56
set floorplan(core_height) 1874.88
set floorplan(row_height)  3.78

# Routing tracks on Metal1 to Metal5, in um
set floorplan(track_x) 0.48
set floorplan(track_y) 0.42

# Columns and channels, west to east. A column holds two macros turned a quarter turn, south
# one first, with its pins facing east or west. A channel is a width in um; the east channel
# takes what is left.
set floorplan(columns) {
    west     200.0
    lanes_a  {lane0 lane1} east
    lanes_ab 430.0
    lanes_b  {lane2 lane3} west
    gap_b    50.0
    timer    {timer0 timer1} east
    timer_logic 80.0
    lanes_c  {lane4 lane5} east
    lanes_cd 430.0
    lanes_d  {lane6 lane7} west
    gap_d    50.0
    map_a    {map_a_low map_a_high} east
    map_logic 210.0
    map_b    {map_b_low map_b_high} west
    east     rest
}

# Band between the north macros and the core's north edge, in um. The south band takes the
# rest of the height and holds the clock entry, the ring and the register file.
set floorplan(north_band) 100.0

# Columns whose piece of the south band, with the channels between them, holds the ring node
# and the register file, below the clock entry and the timer
set floorplan(control_span) {lanes_b lanes_c}

# Gap between the two macros of a column, in um. Both macros draw Metal3 lines up to their
# short edges at the same places, which need 0.21 um between them, and the wells 0.62 um.
set floorplan(pair_gap) 4.2

# Orientation that puts the pin edge east or west, with bit 0 of the data at the south end
set floorplan(orientation) {east R90 west MXR90}

# Keep-out around each macro. The cell rows end at a turned macro's long edge, and the kit
# wants 1.8 um of p-well between n-wells of different nets (NW.b1), which a 2 um keep-out
# did not leave there (836 markers).
set floorplan(halo) 3.0

# Clock gates beside the clock entry in the south band
set floorplan(clock_gate) sg13g2_slgcp_1

# Pin layers
set floorplan(pin_layer_h) Metal3
set floorplan(pin_layer_v) Metal2

# Unit fences: the registers and macros of each unit by name. Each fence is the plan region of
# the same name, where the unit's banks face it. The first pattern that matches a name wins.
set floorplan(fences) {
    lane0 {^g_lane\\?\[0\\?\]\.}
    lane1 {^g_lane\\?\[1\\?\]\.}
    lane2 {^g_lane\\?\[2\\?\]\.}
    lane3 {^g_lane\\?\[3\\?\]\.}
    lane4 {^g_lane\\?\[4\\?\]\.}
    lane5 {^g_lane\\?\[5\\?\]\.}
    lane6 {^g_lane\\?\[6\\?\]\.}
    lane7 {^g_lane\\?\[7\\?\]\.}
    timer {^u_(timer|sweep)\.}
    map   {^u_map\.}
    control {^u_(ring|regs)\.}
    west  {^u_(ohx|apsi)\.}
}

# Members must stay inside their fence, and other cells such as buffers may enter it
set floorplan(fence_type) INCLUSIVE

# Fill of a fence when it is made, with the scan flops in. The tree and repair add a few
# points, and the part of a region that the fence leaves takes shared gates and buffers.
set floorplan(fence_fill) 0.55

# Channels that only carry wires: global placement keeps logic out by a soft blockage
set floorplan(wire_channels) {gap_b gap_d east}

# Wiring budget: the nets across a macro row or column, as a share of the tracks that cross it
set floorplan(budget_limit) 0.70
