# Tool commands

# Synthesis: gatesyn, from a Tcl script that reads its inputs from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: laypnr runs the flow's OpenROAD scripts, 8 threads
LAYOUT = laypnr -threads 8 -no_splash -exit

# Hand-off views: laypnr on 2 threads, one session a step
LAYOUT_VIEWS = laypnr -threads 2 -no_splash -exit

# Simulation: poppy, four-state
SIMULATE = poppy sim

# Equivalence: eqcheck, from a job file
PROVE = eqcheck --config

# Version lines for run records
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Options of the place-and-route tool's own, which the flow's scripts source where a step allows
export FLOW_HOOK_CTS := tools/hooks/cts.tcl
export FLOW_HOOK_ESTIMATE := tools/hooks/estimate.tcl
export FLOW_HOOK_ROUTE := tools/hooks/route.tcl
