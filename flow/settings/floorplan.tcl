# Floorplan settings

# Outline: 6520 sites by 547 rows inside a 30.24 um margin, which is a whole number of
# Metal2 (0.48 um) and Metal3 (0.42 um) pitches, so tracks, sites and rows share one origin
set floorplan(site)        CoreSite
set floorplan(margin)      30.24
set floorplan(core_width)  3129.60
set floorplan(core_height) 2067.66

# Routing tracks on Metal1 to Metal5, in um
set floorplan(track_x) 0.48
set floorplan(track_y) 0.42

# Macro columns, west to east
set floorplan(west_zone) 320.0
set floorplan(channel)   150.0

# Outline at RTL freeze: make FLOORPLAN_OUTLINE=freeze derives the core from the synthesised
# netlist with scan flops (flow/outline.tcl) and keeps the plan's proportions of the zones
set floorplan(outline) [expr {[info exists ::env(FLOORPLAN_OUTLINE)] ? $::env(FLOORPLAN_OUTLINE) : "plan"}]
set floorplan(freeze_utilization) 0.62
if {$floorplan(outline) ni {plan freeze}} { error "FLOORPLAN_OUTLINE is plan or freeze, not $floorplan(outline)" }
if {$floorplan(outline) eq "freeze"} {
    set floorplan(plan) [list $floorplan(core_width) $floorplan(west_zone) $floorplan(channel)]
    if {[file exists $::env(FLOW_RESULTS)/outline.tcl]} { source $::env(FLOW_RESULTS)/outline.tcl }
}

# Macro rows, south to north, with their orientation
set floorplan(pair_gap) 10.0
set floorplan(rows) {
    1 R0
    2 MX
    3 R0
    4 MX
    5 R0
}

# Bank of each macro, by column and row
set floorplan(banks) {
    lane0       {A 1}
    lane1       {B 1}
    lane2       {C 1}
    lane3       {A 2}
    lane4       {B 2}
    map_a_low   {C 2}
    timer0      {A 3}
    timer1      {B 3}
    map_b_low   {C 3}
    lane5       {A 4}
    lane6       {B 4}
    lane7       {C 4}
    map_a_high  {B 5}
    map_b_high  {C 5}
}

# Keep-out around each macro
set floorplan(halo) 2.0

# Clock gates, placed a little west of channel A-B
set floorplan(clock_gate)  sg13g2_slgcp_1
set floorplan(gate_inset)  30.0
set floorplan(row_height)  3.78

# Pin layers
set floorplan(pin_layer_h) Metal3
set floorplan(pin_layer_v) Metal2

# Unit fences: the registers and macros of each unit by name, and what its logic faces (the
# banks whose pins face a patch, the patch beside a port, or the zone west of the columns).
# The first pattern that matches a name wins. The map's high half (the gates into both high
# banks, their captures and fab_rd_data[127:64]) has a fence of its own beside the B-high bank.
set floorplan(fences) {
    lane0 {^g_lane\\?\[0\\?\]\.}    {banks lane0}
    lane1 {^g_lane\\?\[1\\?\]\.}    {banks lane1}
    lane2 {^g_lane\\?\[2\\?\]\.}    {banks lane2}
    lane3 {^g_lane\\?\[3\\?\]\.}    {banks lane3}
    lane4 {^g_lane\\?\[4\\?\]\.}    {banks lane4}
    lane5 {^g_lane\\?\[5\\?\]\.}    {banks lane5}
    lane6 {^g_lane\\?\[6\\?\]\.}    {banks lane6}
    lane7 {^g_lane\\?\[7\\?\]\.}    {banks lane7}
    timer {^u_timer\.}                {banks timer0 timer1}
    map_high {^u_map\.(u_bank_[ab]_high\.|rd_data\\?\[\d\\?\]\\?\[1\\?\]|fab_rd_data\\?\[(6[4-9]|[7-9]\d|1[01]\d|12[0-7])\\?\])} {banks map_b_high}
    map   {^u_map\.}                  {banks map_a_low map_b_low}
    ring  {^u_ring\.}                 {pin ring_clk}
    west  {^u_(ohx|apsi)\.}           {zone west}
}

# Members must stay inside their fence, and other cells such as buffers may enter it
set floorplan(fence_type) INCLUSIVE

# Fill of a fence when it is made, with the scan flops in. Repair and the tree add 15 to 20%,
# which leaves each plan region under its 65% limit.
set floorplan(fence_fill) 0.50
