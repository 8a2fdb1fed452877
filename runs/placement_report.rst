Placed timing at the slow corner
================================

An excerpt of ``build/flow/reports/5_place_summary.rpt`` from ``make final`` at
a5b37ae (the layout of the second whole sign-off run, unchanged through
09736bf). Clocks are ideal and wires are estimated from placement, before the
repair that follows the clock tree. Scan flops, clock gates, the OCV derates,
the long-life late derate of 1.134 and the 0.24 ns uncertainty are in.

The register group's worst path, from the lanes' status words to the register
file's ``CONN_DATA_HI`` (-1.117 ns), crosses from the lane fences to the ring
node's patch. It closes after repair: the flow's final slack is +0.135 ns and
sign-off's +0.156 ns. Without fences the same netlist placed at +0.124 ns
(928084f, ``fences.rst``). The read captures keep 0.10 to 0.13 ns at every
macro, and the lane loops 0.13 to 1.62 ns.

::

    Setup at the slow corner, ideal clocks, with scan, clock gates, OCV, long-life derate and uncertainty
    
    group              slack  endpoint
    register          -1.117  u_regs.conn_data_hi[16]$_DFFE_PP0P_/D
    macro_read         0.099  u_map.rd_data[0][1][19]$_DFF_P_/D
    macro_write        0.131  g_lane[7].u_lane.u_bank.u_macro/A_DIN[50]
    input              1.593  u_apsi.g_stream[3].tx_high[5]$_DFFE_PP_/D
    output             1.238  scan_out[14]
    worst slack -1.117  total negative slack -463.280
    worst hold slack -0.555
    
    bank              read  capture
    lane0            0.114  g_lane[0].u_lane.rd_data[18]$_DFF_P_/D
    lane1            0.127  g_lane[1].u_lane.rd_data[47]$_DFF_P_/D
    lane2            0.127  g_lane[2].u_lane.rd_data[44]$_DFF_P_/D
    lane3            0.124  g_lane[3].u_lane.rd_data[48]$_DFF_P_/D
    lane4            0.116  g_lane[4].u_lane.rd_data[45]$_DFF_P_/D
    lane5            0.117  g_lane[5].u_lane.rd_data[19]$_DFF_P_/D
    lane6            0.131  g_lane[6].u_lane.rd_data[46]$_DFF_P_/D
    lane7            0.118  g_lane[7].u_lane.rd_data[17]$_DFF_P_/D
    map_a_high       0.099  u_map.rd_data[0][1][19]$_DFF_P_/D
    map_a_low        0.123  u_map.rd_data[0][0][43]$_DFF_P_/D
    map_b_high       0.110  u_map.rd_data[1][1][1]$_DFF_P_/D
    map_b_low        0.126  u_map.rd_data[1][0][31]$_DFF_P_/D
    timer0           0.124  u_timer.rd_data[0][44]$_DFF_P_/D
    timer1           0.132  u_timer.rd_data[1][15]$_DFF_P_/D
    
    bank              loop  start
    lane0            1.438  g_lane[0].u_lane.u_events.command_hit$_DFF_PP0_/Q
    lane1            1.146  g_lane[1].u_lane.u_events.command_hit$_DFF_PP0_/Q
    lane2            0.279  u_sweep.init$_DFFE_PP1P_/Q
    lane3            1.300  g_lane[3].u_lane.u_events.slot_command[23]$_DFFE_PP_/Q
    lane4            0.848  g_lane[4].u_lane.u_events.command_hit$_DFF_PP0_/Q
    lane5            1.136  g_lane[5].u_lane.rd_data[4]$_DFF_P_/Q
    lane6            1.621  g_lane[6].u_lane.u_events.slot_command[23]$_DFFE_PP_/Q
    lane7            0.131  u_sweep.init$_DFFE_PP1P_/Q
    
    cells 74776
    cell area 1382204 um2, macro area 2101434 um2
    utilization 53.8%
    
    region        density
    west            28.9%
    channel_ab       1.1%
    channel_bc       1.3%
    channel_east     3.7%
    band0_A         40.1%
    band0_B         44.8%
    band0_C         37.7%
    band1_A         50.4%
    band1_B         49.0%
    band1_C         67.6%
    band2_A         38.8%
    band2_B         41.3%
    band2_C         40.8%
    row5_A           0.0%
    regions over 65.0%: band1_C
