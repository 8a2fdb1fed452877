# lpc_top functional mode

set core_period 8.0
set ring_period 40.0

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register-ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test controls
# Scan is off in functional operation: scan_mode picks the synchronised resets and scan_en the functional data.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/lpc_top_common.tcl
