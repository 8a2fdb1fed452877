include = "signoff/lpc_top.limits.toml"
design = "design.json"

# The flow's build folder; another one can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_synth.v"
def = "$flow/results/8_final.def"
gds = "$flow/results/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains after placement; the RTL ties scan_out low"

# Scan ports get the tester's budget, 40% of the period of their chain's clock, in both modes.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

# In shift mode the functional ports keep their functional shares of the shift period.
[[timing.port]]
name = "fr_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0, 40]
