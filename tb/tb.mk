# Testbench targets

TB_DIR   := build/tb
TB_RUNS  := workload latency idle scenarios timers events map backpressure malformed ring resets
TB_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_CELLS := $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TB_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES := model/lpc_model_pkg.sv tb/lpc_tb.sv
TB_BIN   := $(TB_DIR)/obj/lpc_tb
TB_FLAGS := --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

.PHONY: bench bench-one

$(TB_BIN): $(TB_RTL) $(TB_FILES)
	mkdir -p $(TB_DIR)
	verilator $(TB_FLAGS) --top-module lpc_tb -Mdir $(TB_DIR)/obj -o lpc_tb \
	  $(TB_CELLS) $(TB_RTL) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 || \
	  { tail -40 $(TB_DIR)/build.log; exit 1; }

# Every run as sign-off runs it, from the project root with the clock period appended
bench: $(TB_BIN)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(TB_BIN) +test=$$run +period_ns=8 > $(TB_DIR)/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_DIR)/$$run.log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-14s %s %6.1f s  %s\n' $$run $$result $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -h '^FIGURE' $(TB_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

bench-one: $(TB_BIN)
	$(TB_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=8 | tee $(TB_DIR)/$(TEST).log
