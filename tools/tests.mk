# the SRAM clock gates, watched at the macro pins
SRAM_GATE_RTL ?= $(RTL_FILES)
SRAM_GATE_DIR ?= $(BUILD)/sram_gate
SRAM_GATE_BENCH := tb/ufp_tb_pkg.sv tests/gating/ufp_sram_gate_tb.sv
SRAM_GATE_GROUPS := replay_beat0 replay_beat1 fifo_write fifo_read header

.PHONY: sram-gate-sim restart-sim

sram-gate-sim:
	@rm -rf $(SRAM_GATE_DIR)
	@mkdir -p $(SRAM_GATE_DIR)
	printf '%s\n' $(MODEL_FILES) $(SRAM_GATE_RTL) $(SRAM_GATE_BENCH) > $(SRAM_GATE_DIR)/files.f
	$(SIM) sim -f $(SRAM_GATE_DIR)/files.f --top ufp_sram_gate_tb --seed 1 +period_ns=$(BENCH_PERIOD) \
	  < /dev/null > $(SRAM_GATE_DIR)/run.log 2>&1 || { tail -20 $(SRAM_GATE_DIR)/run.log; exit 1; }
	@grep -qx "SRAM GATE PASS" $(SRAM_GATE_DIR)/run.log && ! grep -q "SRAM GATE FAIL" $(SRAM_GATE_DIR)/run.log \
	  || { grep "SRAM GATE FAIL" $(SRAM_GATE_DIR)/run.log | head -10; exit 1; }
	@for group in $(SRAM_GATE_GROUPS); do \
	  for measure in edges accesses; do \
	    grep -x "FIGURE sram_gate_$${group}_$${measure}_per_kcycle [0-9][0-9.]*" $(SRAM_GATE_DIR)/run.log \
	      || { echo "sram-gate-sim: no figure sram_gate_$${group}_$${measure}_per_kcycle"; exit 1; }; \
	  done; \
	done
	@grep -x "FIGURE sram_gate_idle_edges 0" $(SRAM_GATE_DIR)/run.log \
	  || { echo "sram-gate-sim: no figure of zero edges at the macros in the idle stretch"; exit 1; }

# rd_ready's return after memory and core resets, the bench that sign-off also runs as an extra bench
RESTART_RTL ?= $(RTL_FILES)
RESTART_DIR ?= $(BUILD)/restart
RESTART_BENCH := tb/ufp_tb_pkg.sv tests/restart/ufp_restart_tb.sv
RESTART_RUNS := mem core

restart-sim:
	@rm -rf $(RESTART_DIR)
	@mkdir -p $(RESTART_DIR)
	printf '%s\n' $(MODEL_FILES) $(RESTART_RTL) $(RESTART_BENCH) > $(RESTART_DIR)/files.f
	@for run in $(RESTART_RUNS); do \
	  echo "restart run: $$run resets"; \
	  $(SIM) sim -f $(RESTART_DIR)/files.f --top ufp_restart_tb --seed 1 +reset=$$run +period_ns=$(BENCH_PERIOD) \
	    < /dev/null > $(RESTART_DIR)/$$run.log 2>&1 || { tail -20 $(RESTART_DIR)/$$run.log; exit 1; }; \
	  grep "BENCH FAIL" $(RESTART_DIR)/$$run.log | head -10; \
	  test "$$(tail -1 $(RESTART_DIR)/$$run.log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(RESTART_DIR)/$$run.log \
	    || { echo "restart-sim: $$run run failed"; exit 1; }; \
	  grep -x "FIGURE restart_resets_checked [1-9][0-9]*" $(RESTART_DIR)/$$run.log \
	    || { echo "restart-sim: no figure restart_resets_checked in the $$run run"; exit 1; }; \
	done
