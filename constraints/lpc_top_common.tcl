# lpc_top constraints shared by both modes

# Clock margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {fab_rd_valid fab_rd_data[*] fab_swap_req}]

source constraints/long_life.tcl

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Framer streams
set framer_inputs [get_ports {fr_rx_valid[*] fr_rx_last[*] fr_rx_data[*] fr_tx_ready[*]}]
set framer_outputs [get_ports {fr_rx_ready[*] fr_tx_valid[*] fr_tx_last[*] fr_tx_data[*]}]
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] $framer_inputs
set_input_delay {*}$core_reference -min 0.0 $framer_inputs
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] $framer_outputs
set_output_delay {*}$core_reference -min 0.0 $framer_outputs

# Fabric map port
set fabric_inputs [get_ports {fab_rd_en fab_rd_addr[*] fab_swap_ack}]
set fabric_outputs [get_ports {fab_rd_valid fab_rd_data[*] fab_swap_req}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $fabric_inputs
set_input_delay {*}$core_reference -min 0.0 $fabric_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $fabric_outputs
set_output_delay {*}$core_reference -min 0.0 $fabric_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# Scan ports, chains 0 to 14 on clk and chain 15 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_reference -max [expr {0.40 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max [expr {0.40 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[15]}]

# Resets
# rst_n is asserted asynchronously and released through its own synchroniser (bypassed in scan mode),
# so its paths are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The release is resynchronised, so removal is not checked at the port.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is released through the ring domain's own synchroniser, so it is bounded to one ring period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# The release is resynchronised, so removal is not checked at the port.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between the core and ring clocks
# Every crossing passes a two-flop synchroniser or a word held stable behind a synchronised handshake,
# so it is bounded to one core period, which keeps the held word within one core cycle of its flag.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# Same bound from the ring side.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the reverse direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
