include = ["signoff/lpc_top.limits.toml", "signoff/lpc_top.sources.toml", "signoff/lpc_top.common.toml"]
design = "eco2/design.json"

# Release 1.2's build folder and this change's, which make builds from it
[vars]
eco = "build/eco"
eco2 = "build/eco2"

[files]
synth = "$eco2/synth/results/1_synth.v"
def = "$eco2/flow/results/8_final.def"
gds = "$eco2/flow/results/8_final.gds"

# The change keeps Release 1.2's routed layout: ports, pin shapes and order, outline, clock tree,
# and every cell where it was
[frozen]
start = "$eco/flow/results/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the change, derived in the specification (Change after Release 1.2)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 6000

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18000
