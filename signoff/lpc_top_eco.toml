include = ["signoff/lpc_top.limits.toml", "signoff/lpc_top.sources.toml", "signoff/lpc_top.common.toml"]
design = "eco/design.json"

# Release 1.1's build folder and the ECO's, which make builds from it
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/results/1_synth.v"
def = "$eco/flow/results/8_final.def"
gds = "$eco/flow/results/8_final.gds"

# The ECO keeps Release 1.1's routed layout: ports, pin shapes and order, outline, clock tree, and
# every cell where it was
[frozen]
start = "$flow/results/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the change, derived in the specification (Change after Release 1.1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 5000

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11000
