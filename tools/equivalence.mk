# Equivalence of the final netlist with the RTL

EQ_DIR := build/eq
EQ_INPUTS := $(EQ_DIR)/inputs
EQ_FINAL_DB ?= $(FLOW_RESULTS)/8_final.odb
EQ_STAGES ?= $(FLOW_RESULTS)/1_synth_stages
EQ_JOB ?= final
EQ_CANDIDATE ?= $(DESIGN_TOP)_final.v

# Tools: gatesyn writes the reference, laypnr the netlist of the layout, eqcheck proves
EQ_REFERENCE = gatesyn ref
EQ_LAYOUT = laypnr -threads 4 -no_splash -exit
EQ_THREADS := 4

# A run past this budget ends undecided, which fails
EQ_BUDGET_S := 600

# Slow-corner Liberty, as synthesis reads it
EQ_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Every clock that design.json lists
EQ_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# The resets that design.json lists, held active while the job's reset runs
EQ_RESETS = $(shell python3 -c 'import json; d = json.load(open("design.json")); rs = [d["reset"]] + d.get("more_resets", []); print(", ".join("%s: %d" % (r["port"], 0 if r["active"] == "low" else 1) for r in rs))')

# Scan stays in functional mode, and its outputs, which the RTL ties low, are left out
EQ_CONSTANTS := scan_en: 0, scan_mode: 0
EQ_SCAN_OUTPUTS := scan_out

eq_comma := ,
eq_list = [$(subst ' ','$(eq_comma) ',$(foreach item,$(1),'$(item)'))]

.PHONY: equivalence test-equivalence equivalence-inputs

# Write a job that compares inputs/$(2) with the reference
define eq_job
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/$(DESIGN_TOP)_ref.v', 'inputs/$(DESIGN_TOP)_ref.v.boxes']"; \
	   echo "  - ['inputs/$(2)', 'inputs/$(DESIGN_TOP)_ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	   echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	   echo "liberty_files: $(call eq_list,$(EQ_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call eq_list,$(EQ_CLOCKS))"; \
	   echo "control_rule: off"; \
	   echo "constants: {$(EQ_CONSTANTS)}"; \
	   echo "reset: {$(EQ_RESETS)}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['$$(readlink -f $(EQ_STAGES))']"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "report_json: $(1).json"; \
	   echo "log_file: $(1).log"; \
	 } > $(EQ_DIR)/$(1).yaml
endef

# Run a job in the real build folder, because eqcheck refuses a path through the build link.
# The exit status goes to $(1).status and the output to $(1).out.
define eq_run
	@rm -f $(EQ_DIR)/$(1).status $(EQ_DIR)/$(1).out $(EQ_DIR)/$(1).json
	@echo "eqcheck: running $(1).yaml in $(EQ_DIR)"
	@cd "$$(readlink -f $(EQ_DIR))" && start=$$(date +%s) && \
	    { $(PROVE) $(1).yaml > $(1).out 2>&1; echo $$? > $(1).status; } && \
	    echo "eqcheck: $(1) ended with exit $$(cat $(1).status) after $$(( $$(date +%s) - start )) s"
	@grep -h -E 'Verdict:|Found difference|diagnosis: suspect' $(EQ_DIR)/$(1).out | sed 's/^.*\[eqcheck\] /eqcheck: /' || true
endef

# The same in the folder $(1), for the job $(2)
define eq_run_in
	@rm -f $(1)/$(2).status $(1)/$(2).out $(1)/$(2).json
	@echo "eqcheck: running $(2).yaml in $(1)"
	@cd "$$(readlink -f $(1))" && start=$$(date +%s) && \
	    { $(PROVE) $(2).yaml > $(2).out 2>&1; echo $$? > $(2).status; } && \
	    echo "eqcheck: $(2) ended with exit $$(cat $(2).status) after $$(( $$(date +%s) - start )) s"
	@grep -h -E 'Verdict:|Found difference|diagnosis: suspect' $(1)/$(2).out | sed 's/^.*\[eqcheck\] /eqcheck: /' || true
endef

# Reference, netlist of the final layout, and its copy without the scan outputs
equivalence-inputs:
	@for input in $(EQ_FINAL_DB) $(EQ_STAGES)/hints.lec $(RTL_FILES); do \
	    test -e $$input || { echo "eqcheck: FAIL no $$input"; exit 1; }; \
	done
	@mkdir -p $(EQ_INPUTS)
	@echo "eqcheck: writing the reference from $(words $(RTL_FILES)) RTL files"
	@$(EQ_REFERENCE) --top $(DESIGN_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    $(foreach port,$(EQ_SCAN_OUTPUTS),--remove-port $(port)) --findings $(EQ_DIR)/$(DESIGN_TOP)_ref.findings \
	    -o $(EQ_INPUTS)/$(DESIGN_TOP)_ref.v $(RTL_FILES) > $(EQ_DIR)/$(DESIGN_TOP)_ref.log 2>&1 \
	    || { echo "eqcheck: FAIL no reference, see $(EQ_DIR)/$(DESIGN_TOP)_ref.log"; exit 1; }
	@echo "eqcheck: writing the netlist of $(EQ_FINAL_DB)"
	@CHECK_LAYOUT=$(EQ_FINAL_DB) CHECK_NETLIST=$(EQ_DIR)/$(DESIGN_TOP)_final.v \
	    $(EQ_LAYOUT) checks/write_netlist.tcl > $(EQ_DIR)/$(DESIGN_TOP)_final.log 2>&1 \
	    || { echo "eqcheck: FAIL no netlist, see $(EQ_DIR)/$(DESIGN_TOP)_final.log"; exit 1; }
	@python3 checks/drop_ports.py $(EQ_DIR)/$(DESIGN_TOP)_final.v $(EQ_INPUTS)/$(DESIGN_TOP)_final.v $(EQ_SCAN_OUTPUTS)

# The final netlist, or the candidate that EQ_CANDIDATE names, must be proved equal to the RTL
equivalence: equivalence-inputs
	$(call eq_job,$(EQ_JOB),$(EQ_CANDIDATE))
	$(call eq_run,$(EQ_JOB))
	@test "$$(cat $(EQ_DIR)/$(EQ_JOB).status)" = 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQ_DIR)/$(EQ_JOB).out \
	    || { echo "eqcheck: FAIL $(EQ_CANDIDATE) is not proved equal to the RTL, see $(EQ_DIR)/$(EQ_JOB).out"; exit 1; }
	@python3 -c 'import json; print("eqcheck: hints:", json.load(open("$(EQ_DIR)/$(EQ_JOB).json"))["hints"])'
	@echo "eqcheck: PASS $(EQ_CANDIDATE) equals the RTL"

# The same target must fail on a copy of the final netlist with one gate swapped, and end
# with a difference rather than no answer
test-equivalence: equivalence-inputs
	@rm -f $(EQ_DIR)/swapped_gate.status
	@python3 tests/cases/swapped_gate.py $(EQ_INPUTS)/$(DESIGN_TOP)_final.v $(EQ_INPUTS)/swapped_gate.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence \
	    EQ_JOB=swapped_gate EQ_CANDIDATE=swapped_gate.v; then \
	    echo "eqcheck: FAIL the check passed the swapped gate"; exit 1; fi
	@test "$$(cat $(EQ_DIR)/swapped_gate.status)" = 1 \
	    || { echo "eqcheck: FAIL the swapped gate ended with exit $$(cat $(EQ_DIR)/swapped_gate.status), not 1"; exit 1; }
	@echo "eqcheck: PASS the check fails on the swapped gate"

# Release 1.3's function written into the units. The netlist that synthesis makes of the RTL must
# equal Release 1.3's doubly patched RTL, rebuilt from its release commit, and the same proof
# against Release 1.2's RTL, its bad input, must end with a difference. FOLD_COMMIT names the
# commit whose RTL is proved, by default the one that wrote Release 1.3's function into the
# units; set it empty for the working tree.
FOLD_DIR := build/fold
FOLD_RELEASE := 9d67d71
FOLD_COMMIT ?= 54cc421
FOLD_SRC := $(FOLD_DIR)/src
FOLD_EQ := $(FOLD_DIR)/eq
FOLD_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOLD_STAGES = $(FOLD_DIR)/synth/results/1_synth_stages

# Write a job that compares the netlist with the reference $(1)
define fold_job
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/$(1).v', 'inputs/$(1).v.boxes']"; \
	   echo "  - ['inputs/fold_synth.v', 'inputs/$(1).v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	   echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	   echo "liberty_files: $(call eq_list,$(EQ_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call eq_list,$(EQ_CLOCKS))"; \
	   echo "control_rule: off"; \
	   echo "constants: {$(EQ_CONSTANTS)}"; \
	   echo "reset: {$(EQ_RESETS)}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['$$(readlink -f $(FOLD_STAGES))']"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "report_json: $(1).json"; \
	   echo "log_file: $(1).log"; \
	 } > $(FOLD_EQ)/$(1).yaml
endef

.PHONY: fold-equivalence
fold-equivalence:
	@rm -rf $(FOLD_SRC) $(FOLD_EQ)
	@mkdir -p $(FOLD_SRC)/release_1_3 $(FOLD_SRC)/release_1_2 $(FOLD_SRC)/fold $(FOLD_EQ)/inputs
	@echo "fold: Release 1.3's and 1.2's RTL from commit $(FOLD_RELEASE)"
	@git archive $(FOLD_RELEASE) rtl eco/rtl.patch eco2/rtl.patch | tar -x -C $(FOLD_SRC)/release_1_3
	@git archive $(FOLD_RELEASE) rtl eco/rtl.patch | tar -x -C $(FOLD_SRC)/release_1_2
	@patch -s -p1 -d $(FOLD_SRC)/release_1_3 < $(FOLD_SRC)/release_1_3/eco/rtl.patch
	@patch -s -p1 -d $(FOLD_SRC)/release_1_3 < $(FOLD_SRC)/release_1_3/eco2/rtl.patch
	@patch -s -p1 -d $(FOLD_SRC)/release_1_2 < $(FOLD_SRC)/release_1_2/eco/rtl.patch
	@if [ -n "$(FOLD_COMMIT)" ]; then \
	    echo "fold: RTL of commit $(FOLD_COMMIT)"; git archive $(FOLD_COMMIT) rtl | tar -x -C $(FOLD_SRC)/fold; \
	else echo "fold: RTL of the working tree"; cp -r rtl $(FOLD_SRC)/fold/; fi

	@# Synthesize the RTL under proof as the flow does
	$(MAKE) --no-print-directory synth FLOW_DIR=$(FOLD_DIR)/synth RTL_FILES="$(addprefix $(FOLD_SRC)/fold/,$(FOLD_RTL))"
	@cp $(FOLD_DIR)/synth/results/1_synth.v $(FOLD_EQ)/inputs/fold_synth.v

	@# Write each release's reference
	@for release in release_1_3 release_1_2; do \
	    echo "fold: writing the reference of $$release"; \
	    $(EQ_REFERENCE) --top $(DESIGN_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(FOLD_EQ)/inputs/$$release.v \
	        $(addprefix $(FOLD_SRC)/$$release/,$(FOLD_RTL)) > $(FOLD_EQ)/$$release.ref.log 2>&1 \
	        || { echo "fold: FAIL no reference of $$release, see $(FOLD_EQ)/$$release.ref.log"; exit 1; }; \
	done
	$(call fold_job,release_1_3)
	$(call fold_job,release_1_2)
	$(call eq_run_in,$(FOLD_EQ),release_1_3)
	$(call eq_run_in,$(FOLD_EQ),release_1_2)
	@test "$$(cat $(FOLD_EQ)/release_1_3.status)" = 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(FOLD_EQ)/release_1_3.out \
	    || { echo "fold: FAIL the RTL is not proved equal to Release 1.3's, see $(FOLD_EQ)/release_1_3.out"; exit 1; }
	@test "$$(cat $(FOLD_EQ)/release_1_2.status)" = 1 \
	    || { echo "fold: FAIL the proof against Release 1.2's RTL, its bad input, ended with exit $$(cat $(FOLD_EQ)/release_1_2.status), not 1"; exit 1; }
	@echo "fold: PASS the RTL equals Release 1.3's doubly patched RTL and differs from Release 1.2's"
