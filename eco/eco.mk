# Manual-switch ECO on Release 1.1's routed database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LOGS := $(ECO_FLOW)/logs
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch eco/murphi.patch)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')
ECO_TB_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("eco/design.json"))["bench"]["plusargs"]))')

.PHONY: eco-sources eco-synth eco-layout eco-bench eco-equivalence eco-views eco-signoff-command eco-signoff-checks

# Copies of the RTL, model, bench and protocol models with the change's patches applied
$(eval $(call inputs,eco_sources,$(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv murphi/*)))
$(ECO_SRC)/applied: $(STAMPS)/eco_sources.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb murphi $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@
eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched RTL, which equivalence and sign-off take as the changed design's netlist
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

# The ECO on the rebuilt routed database of Release 1.1: the change, placement of the new cells,
# routing of the changed nets and repair of the changed paths, then the merged GDS
ECO_INPUTS := $(FLOW_RESULTS)/8_final.odb eco/eco.tcl eco/lane_change.tcl eco/settings.tcl flow/settings/route.tcl \
    flow/plan.tcl flow/merge_gds.py $(LAYOUT_COMMON) $(CONSTRAINTS)
$(eval $(call inputs,eco_layout,$(ECO_INPUTS)))
$(ECO_RESULTS)/8_final.odb: $(STAMPS)/eco_layout.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco: manual switch to working on $(FLOW_RESULTS)/8_final.odb"
	ECO_START=$(FLOW_RESULTS)/8_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	    $(LAYOUT) -log $(ECO_LOGS)/eco.log eco/eco.tcl 2>&1 $(PROGRESS)
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_RESULTS)/8_final.def $(ECO_RESULTS)/8_final.gds 2>&1 \
	    | tee $(ECO_LOGS)/eco_gds.log $(PROGRESS)
$(ECO_RESULTS)/8_final.def $(ECO_RESULTS)/8_final.gds: $(ECO_RESULTS)/8_final.odb
eco-layout: $(ECO_RESULTS)/8_final.odb

# Testbench on the patched RTL, with the patched model and bench
eco-bench: eco-sources
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO_DIR)/tb TB_RTL="$(ECO_RTL_FILES)" \
	    TB_FILES="$(ECO_BENCH_FILES)" TB_WATCH=$(ECO_SRC)/tb/lpc_tb_map_clock.sv TB_RUNS="$(ECO_TB_RUNS)"

# Equivalence of the changed layout's netlist with the patched RTL
eco-equivalence: eco-sources $(ECO_RESULTS)/8_final.odb
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO_DIR)/eq EQ_FINAL_DB=$(ECO_RESULTS)/8_final.odb \
	    RTL_FILES="$(ECO_RTL_FILES)"

# Hand-off views of the changed layout
eco-views: $(ECO_RESULTS)/8_final.odb
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_DIR)/views

eco-signoff-command: eco-sources eco-synth
	signoff run signoff/lpc_top_eco.toml

# The project's checks on the changed layout. Stages before the ECO are Release 1.1's.
# The checks take the changed RTL under RTL_FILES, which Release 1.1's synthesis also reads: -o keeps
# make from synthesizing Release 1.1 again from it, and from rebuilding every layout after it.
eco-signoff-checks: eco-sources eco-synth
	$(MAKE) --no-print-directory -k -o $(STAMPS)/synth.sum -o $(FLOW_RESULTS)/1_synth.v \
	    checks check-views budget check-floorplan \
	    ROUTED_DB=$(ECO_RESULTS)/8_final.odb FINAL_GDS=$(ECO_RESULTS)/8_final.gds FINAL_DB=$(ECO_RESULTS)/8_final.odb \
	    SYNTH_NETLIST=$(ECO_DIR)/synth/results/1_synth.v RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	    CHECKS_DIR=$(ECO_DIR)/checks VIEWS_DIR=$(ECO_DIR)/views LOGS=$(ECO_LOGS) \
	    BUDGET_ODB=$(ECO_RESULTS)/8_final.odb CHECK_DEF=$(ECO_RESULTS)/8_final.def
