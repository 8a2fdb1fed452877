# Exercise and do-not-revert ECO on Release 1.2's routed database

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_RESULTS := $(ECO2_FLOW)/results
ECO2_REPORTS := $(ECO2_FLOW)/reports
ECO2_LOGS := $(ECO2_FLOW)/logs
ECO2_PATCHES := $(ECO_PATCHES) eco2/rtl.patch $(wildcard eco2/bench.patch eco2/murphi.patch)
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco2/design.json"))["files"]))')
ECO2_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco2/design.json"))["bench"]["files"]))')
ECO2_TB_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("eco2/design.json"))["bench"]["plusargs"] if a.startswith("+test=")))')

.PHONY: eco2-sources eco2-synth eco2-layout eco2-bench eco2-equivalence eco2-unequal eco2-views eco2-signoff-command \
    eco2-signoff-checks eco-model eco-model-mutants eco2-test-guard eco2-groups

# Copies of the RTL, model, bench and protocol models with Release 1.2's patches and then this
# change's applied
$(eval $(call inputs,eco2_sources,$(ECO2_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv murphi/*)))
$(ECO2_SRC)/applied: $(STAMPS)/eco2_sources.sum
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl model tb murphi $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@touch $@
eco2-sources: $(ECO2_SRC)/applied

# Synthesis of the doubly patched RTL, which equivalence and sign-off take as the changed design's netlist
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO2_DIR)/synth RTL_FILES="$(ECO2_RTL_FILES)"

# The ECO on the rebuilt routed database of Release 1.2: the change, placement of the new cells,
# routing of the changed nets and repair of the changed paths, then the merged GDS
ECO2_INPUTS := $(ECO_RESULTS)/8_final.odb eco2/eco.tcl eco2/lane_change.tcl eco2/settings.tcl flow/settings/route.tcl \
    flow/plan.tcl flow/merge_gds.py $(LAYOUT_COMMON) $(CONSTRAINTS)
$(eval $(call inputs,eco2_layout,$(ECO2_INPUTS)))
$(ECO2_RESULTS)/8_final.odb: $(STAMPS)/eco2_layout.sum
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	@echo "eco: exercise and do-not-revert change on $(ECO_RESULTS)/8_final.odb"
	ECO_START=$(ECO_RESULTS)/8_final.odb ECO_RESULTS=$(ECO2_RESULTS) ECO_REPORTS=$(ECO2_REPORTS) \
	    $(LAYOUT) -log $(ECO2_LOGS)/eco.log eco2/eco.tcl 2>&1 $(PROGRESS)
	$(PYTHON_EXE) flow/merge_gds.py $(ECO2_RESULTS)/8_final.def $(ECO2_RESULTS)/8_final.gds 2>&1 \
	    | tee $(ECO2_LOGS)/eco_gds.log $(PROGRESS)
$(ECO2_RESULTS)/8_final.def $(ECO2_RESULTS)/8_final.gds: $(ECO2_RESULTS)/8_final.odb
eco2-layout: $(ECO2_RESULTS)/8_final.odb

# Post-route slack of the lane loop and the lane's output, pending and status flops on Release
# 1.2's and Release 1.3's layouts, each with the flow's extraction that its ECO wrote
ECO2_GROUPS := $(ECO2_DIR)/groups
eco2-groups: $(ECO2_RESULTS)/8_final.odb
	@mkdir -p $(ECO2_GROUPS)
	@for release in 1.2:$(ECO_RESULTS) 1.3:$(ECO2_RESULTS); do \
	    results=$${release#*:}; name=release_$${release%%:*}; \
	    rm -f $(ECO2_GROUPS)/$$name.rpt; \
	    GROUPS_DB=$$results/8_final.odb GROUPS_SPEF=$$results/8_final GROUPS_REPORT=$(ECO2_GROUPS)/$$name.rpt \
	        $(LAYOUT) -log $(ECO2_GROUPS)/$$name.log eco2/groups.tcl > /dev/null 2>&1 \
	        && test -s $(ECO2_GROUPS)/$$name.rpt \
	        || { echo "eco2: FAIL groups of $$name, see $(ECO2_GROUPS)/$$name.log"; exit 1; }; \
	    echo "Release $${release%%:*} ($$results/8_final.odb)"; cat $(ECO2_GROUPS)/$$name.rpt; \
	done

# The script must refuse to run without the wire-estimate hook that make exports, since a run
# without it gives another layout. Its bad input: the script run with the hook unset.
eco2-test-guard:
	@rm -rf $(ECO2_DIR)/guard
	@mkdir -p $(ECO2_DIR)/guard
	@if env -u FLOW_HOOK_ESTIMATE ECO_START=$(ECO_RESULTS)/8_final.odb ECO_RESULTS=$(ECO2_DIR)/guard \
	    ECO_REPORTS=$(ECO2_DIR)/guard $(LAYOUT) -log $(ECO2_DIR)/guard/eco.log eco2/eco.tcl \
	    > $(ECO2_DIR)/guard/out 2>&1; then echo "eco2: FAIL the script ran without the wire-estimate hook"; exit 1; fi
	@grep -q "no wire-estimate hook" $(ECO2_DIR)/guard/out \
	    || { echo "eco2: FAIL the script stopped without the hook, but not at its guard:"; tail -5 $(ECO2_DIR)/guard/out; exit 1; }
	@test ! -e $(ECO2_DIR)/guard/8_final.odb || { echo "eco2: FAIL a database was written without the hook"; exit 1; }
	@echo "eco2: PASS the script refuses to run without the wire-estimate hook"

# Testbench on the doubly patched RTL, with the patched model and bench
eco2-bench: eco2-sources
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO2_DIR)/tb TB_RTL="$(ECO2_RTL_FILES)" \
	    TB_FILES="$(ECO2_BENCH_FILES)" TB_WATCH=$(ECO2_SRC)/tb/lpc_tb_map_clock.sv TB_RUNS="$(ECO2_TB_RUNS)"

# Equivalence of the changed layout's netlist with the doubly patched RTL
eco2-equivalence: eco2-sources $(ECO2_RESULTS)/8_final.odb
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO2_DIR)/eq EQ_FINAL_DB=$(ECO2_RESULTS)/8_final.odb \
	    RTL_FILES="$(ECO2_RTL_FILES)"

# The changed netlist must differ from Release 1.2's RTL, and the check must end with a difference
# rather than no answer
eco2-unequal: eco-sources eco2-sources $(ECO2_RESULTS)/8_final.odb
	@rm -f $(ECO2_DIR)/eq_release_1_2/final.status
	@if $(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO2_DIR)/eq_release_1_2 EQ_FINAL_DB=$(ECO2_RESULTS)/8_final.odb \
	    RTL_FILES="$(ECO_RTL_FILES)"; then echo "eco2: FAIL the changed netlist equals Release 1.2's RTL"; exit 1; fi
	@test "$$(cat $(ECO2_DIR)/eq_release_1_2/final.status)" = 1 \
	    || { echo "eco2: FAIL the comparison with Release 1.2's RTL ended with exit $$(cat $(ECO2_DIR)/eq_release_1_2/final.status), not 1"; exit 1; }
	@echo "eco2: PASS the changed netlist differs from Release 1.2's RTL"

# Protocol models as they stand after both changes, in which either end runs Release 1.1, 1.2 or
# 1.3; outside CI
eco-model: eco2-sources
	$(MAKE) --no-print-directory -f $(ECO2_SRC)/murphi/murphi.mk model MURPHI_BUILD=$(ECO2_DIR)/murphi
eco-model-mutants: eco2-sources
	$(MAKE) --no-print-directory -f $(ECO2_SRC)/murphi/murphi.mk model-mutants MURPHI_BUILD=$(ECO2_DIR)/murphi_mutants

# Hand-off views of the changed layout
eco2-views: $(ECO2_RESULTS)/8_final.odb
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_DIR)/views

eco2-signoff-command: eco2-sources eco2-synth
	signoff run signoff/lpc_top_eco2.toml

# The project's checks on the changed layout. Stages before the ECO are Release 1.1's.
# The checks take the changed RTL under RTL_FILES, which Release 1.1's synthesis also reads: -o keeps
# make from synthesizing Release 1.1 again from it, and from rebuilding every layout after it.
eco2-signoff-checks: eco2-sources eco2-synth
	$(MAKE) --no-print-directory -k -o $(STAMPS)/synth.sum -o $(FLOW_RESULTS)/1_synth.v \
	    checks check-views budget check-floorplan \
	    ROUTED_DB=$(ECO2_RESULTS)/8_final.odb FINAL_GDS=$(ECO2_RESULTS)/8_final.gds FINAL_DB=$(ECO2_RESULTS)/8_final.odb \
	    SYNTH_NETLIST=$(ECO2_DIR)/synth/results/1_synth.v RTL_FILES="$(ECO2_RTL_FILES)" BENCH_FILES="$(ECO2_BENCH_FILES)" \
	    CHECKS_DIR=$(ECO2_DIR)/checks VIEWS_DIR=$(ECO2_DIR)/views LOGS=$(ECO2_LOGS) \
	    BUDGET_ODB=$(ECO2_RESULTS)/8_final.odb CHECK_DEF=$(ECO2_RESULTS)/8_final.def


# Bad input of the changed bench: Release 1.2's RTL (its patches only) under the changed model
# and bench. Each run must fail, and every line of the expect file must be in its logs.
ECO2_BAD_DIR  := $(ECO2_DIR)/tb_bad
ECO2_BAD_RUNS := exercise manual scenarios
ECO2_BAD_EXPECT ?= tests/cases/eco2_bench_bad.expect

.PHONY: eco2-test-bench
eco2-test-bench: eco-sources eco2-sources
	@$(MAKE) --no-print-directory $(ECO2_BAD_DIR)/obj/lpc_tb TB_DIR=$(ECO2_BAD_DIR) TB_RTL="$(ECO_RTL_FILES)" \
	    TB_FILES="$(ECO2_BENCH_FILES)" TB_WATCH=$(ECO2_SRC)/tb/lpc_tb_map_clock.sv
	@failed=0; \
	for run in $(ECO2_BAD_RUNS); do \
	  echo "eco2-test-bench: run $$run on Release 1.2's RTL"; \
	  $(ECO2_BAD_DIR)/obj/lpc_tb +test=$$run +error_limit=1000 +period_ns=8 > $(ECO2_BAD_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(ECO2_BAD_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "eco2-test-bench: run $$run passed its bad input"; failed=$$((failed + 1)); \
	  else echo "eco2-test-bench: run $$run failed with $$(grep -c '^ERROR' $(ECO2_BAD_DIR)/$$run.log) errors"; fi; \
	done; \
	while read -r line; do \
	  if grep -q -F -- "$$line" $(foreach run,$(ECO2_BAD_RUNS),$(ECO2_BAD_DIR)/$(run).log); then \
	    echo "found: $$line"; else echo "missed: $$line"; failed=$$((failed + 1)); fi; \
	done < $(ECO2_BAD_EXPECT); \
	echo "eco2-test-bench: $$failed failed"; test $$failed -eq 0
