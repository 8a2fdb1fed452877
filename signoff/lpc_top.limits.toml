# Linear-protection coordinator, one flat level on IHP SG13G2.
kind = "block"
kit = "ihp-sg13g2"

# Synthesis gives about 59,000 cells at 8 lanes; the ceiling is twice that.
cells = 120000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.0

# Core clock, 125 MHz at the slow corner in functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Register-ring clock, 25 MHz, asynchronous to the core clock.
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Scan shift runs every clock at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Framer streams, adjacent neighbour: 45% of the core period.
[[timing.port]]
name = "fr_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

# Fabric map port, across the die: 50% of the core period.
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# Register ring: 40% of the ring period.
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port, in every mode.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Sweep period at 8 lanes: 8192 / 8 cycles.
[[goal]]
figure = "bench_sweep_cycles"
max = 1024

# Protection latency at 8 lanes: 8192 / 8 + 576 cycles.
[[goal]]
figure = "bench_protection_latency_cycles"
max = 1600

# Outline fixed at RTL freeze: 1.203 mm2 of cells with scan flops and 2.101 mm2 of macros
# at 62% of the core give a 3:2 die of about 2,902 x 1,935 um; the band allows for the
# site and row grid.
[[goal]]
figure = "die_area_um2"
min = 5560000
max = 5670000
