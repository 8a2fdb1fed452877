include = ["signoff/lpc_top.limits.toml", "signoff/lpc_top.sources.toml", "signoff/lpc_top.common.toml"]
design = "design.json"

# The flow's build folder; another one can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_synth.v"
def = "$flow/results/8_final.def"
gds = "$flow/results/8_final.gds"
