# the SRAM clock gates, watched at the macro pins
SRAM_GATE_RTL ?= $(RTL_FILES)
SRAM_GATE_DIR ?= $(BUILD)/sram_gate
SRAM_GATE_BENCH := tb/ufp_tb_pkg.sv tests/gating/ufp_sram_gate_tb.sv
# a configuration with the 256x256 replay macros has one replay gate group of two macros, twelve in all
SRAM_GATE_REPLAY_PAIR := $(filter fakeram7_256x256,$(MACROS))
SRAM_GATE_DEFINES := $(if $(SRAM_GATE_REPLAY_PAIR),-D REPLAY_256X256)
SRAM_GATE_MACROS := $(if $(SRAM_GATE_REPLAY_PAIR),12,14)
SRAM_GATE_GROUPS := $(if $(SRAM_GATE_REPLAY_PAIR),replay,replay_beat0 replay_beat1) fifo_write fifo_read header

.PHONY: sram-gate-sim restart-sim

sram-gate-sim:
	@rm -rf $(SRAM_GATE_DIR)
	@mkdir -p $(SRAM_GATE_DIR)
	printf '%s\n' $(MODEL_FILES) $(SRAM_GATE_RTL) $(SRAM_GATE_BENCH) > $(SRAM_GATE_DIR)/files.f
	$(SIM) sim -f $(SRAM_GATE_DIR)/files.f $(SRAM_GATE_DEFINES) --top ufp_sram_gate_tb --seed 1 +period_ns=$(BENCH_PERIOD) \
	  < /dev/null > $(SRAM_GATE_DIR)/run.log 2>&1 || { tail -20 $(SRAM_GATE_DIR)/run.log; exit 1; }
	@grep -qx "SRAM GATE PASS" $(SRAM_GATE_DIR)/run.log && ! grep -q "SRAM GATE FAIL" $(SRAM_GATE_DIR)/run.log \
	  || { grep "SRAM GATE FAIL" $(SRAM_GATE_DIR)/run.log | head -10; exit 1; }
	@grep -x "FIGURE sram_gate_macros $(SRAM_GATE_MACROS)" $(SRAM_GATE_DIR)/run.log \
	  || { echo "sram-gate-sim: the run did not watch the $(SRAM_GATE_MACROS) macros of $(GRADE)"; exit 1; }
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

# the replay wrapper of each configuration, alone, on random sequences that its ports allow
REPLAY_RAM_WRAPPERS ?= rtl/ufp_replay_ram.sv rtl/ufp_replay_ram_r2.sv
REPLAY_RAM_DIR ?= $(BUILD)/replay_ram
REPLAY_RAM_SEEDS ?= 1 2 3
REPLAY_RAM_BENCH := rtl/ufp_pkg.sv rtl/ufp_clock_gate.sv
REPLAY_RAM_TB := tests/replay_ram/ufp_replay_ram_tb.sv

.PHONY: replay-ram-sim

replay-ram-sim:
	@rm -rf $(REPLAY_RAM_DIR)
	@for wrapper in $(REPLAY_RAM_WRAPPERS); do \
	  folder=$(REPLAY_RAM_DIR)/$$(basename $$wrapper .sv); \
	  mkdir -p $$folder; \
	  printf '%s\n' $(MODEL_FILES) $(REPLAY_RAM_BENCH) $$wrapper $(REPLAY_RAM_TB) > $$folder/files.f; \
	  for seed in $(REPLAY_RAM_SEEDS); do \
	    log=$$folder/seed$$seed.log; \
	    $(SIM) sim -f $$folder/files.f --top ufp_replay_ram_tb --seed $$seed +seed=$$seed < /dev/null > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -qx "REPLAY RAM PASS" $$log && ! grep -q "REPLAY RAM FAIL" $$log \
	      || { grep "REPLAY RAM FAIL" $$log | head -10; echo "replay-ram-sim: $$wrapper failed at seed $$seed"; exit 1; }; \
	    echo "replay-ram-sim: $$wrapper, seed $$seed:" $$(sed -n 's/^FIGURE replay_ram_//p' $$log); \
	  done; \
	done

# response readies at the idle stop and at a zero timeout, phy_valid at a core reset, and core resets of a cycle or less
REPAIRS_RTL ?= $(RTL_FILES)
REPAIRS_DIR ?= $(BUILD)/repairs
REPAIRS_BENCH := tb/ufp_tb_pkg.sv tests/repairs/ufp_repairs_tb.sv
REPAIRS_RUNS := idle_stop zero_timeout phy_reset short_reset

.PHONY: repairs-sim

repairs-sim:
	@rm -rf $(REPAIRS_DIR)
	@mkdir -p $(REPAIRS_DIR)
	printf '%s\n' $(MODEL_FILES) $(REPAIRS_RTL) $(REPAIRS_BENCH) > $(REPAIRS_DIR)/files.f
	@failed=; \
	for run in $(REPAIRS_RUNS); do \
	  log=$(REPAIRS_DIR)/$$run.log; \
	  echo "repairs run: $$run"; \
	  if ! $(SIM) sim -f $(REPAIRS_DIR)/files.f --top ufp_repairs_tb --seed 1 --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS) \
	      +case=$$run +period_ns=$(BENCH_PERIOD) \
	      < /dev/null > $$log 2>&1; then \
	    tail -20 $$log; echo "repairs-sim: $$run run stopped"; failed="$$failed $$run"; continue; \
	  fi; \
	  grep "BENCH FAIL" $$log | head -10; \
	  grep -x "FIGURE repairs_$${run}_checked [1-9][0-9]*" $$log \
	    || { echo "repairs-sim: no figure repairs_$${run}_checked in the $$run run"; failed="$$failed $$run"; continue; }; \
	  test "$$(tail -1 $$log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $$log \
	    || { echo "repairs-sim: $$run run failed"; failed="$$failed $$run"; }; \
	done; \
	test -z "$$failed" || { echo "repairs-sim: failed runs:$$failed"; exit 1; }
