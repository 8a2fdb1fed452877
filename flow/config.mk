# Flow configuration of lpc_top

export DESIGN_TOP := lpc_top

# Sources, as design.json lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# Constraints: the functional mode drives synthesis and layout
SYNTH_SDC := constraints/lpc_top_func.sdc

# Build folder
FLOW_DIR ?= build/flow

# Kit and flow platform
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
