# lpc_top scan shift mode

set core_period 40.0
set ring_period 40.0

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register-ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test controls
# Scan mode bypasses both reset synchronisers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is high, so every scan flop loads its chain neighbour and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/lpc_top_common.tcl
