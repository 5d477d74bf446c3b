# phy_valid between flits while headers are queued, at the ports, with replays asked
GAP_RTL ?= $(RTL_FILES)
GAP_DIR ?= $(BUILD)/header_gap
GAP_BENCH := tb/ufp_tb_pkg.sv tests/repairs/ufp_header_gap_tb.sv
GAP_SEEDS ?= 1 2 3

.PHONY: header-gap-sim ring-race-sim

header-gap-sim:
	@rm -rf $(GAP_DIR)
	@mkdir -p $(GAP_DIR)
	printf '%s\n' $(MODEL_FILES) $(GAP_RTL) $(GAP_BENCH) > $(GAP_DIR)/files.f
	@for seed in $(GAP_SEEDS); do \
	  echo "header gap run: seed $$seed"; \
	  $(SIM) sim -f $(GAP_DIR)/files.f --top ufp_header_gap_tb --seed $$seed --threads $(FLOW_THREADS) \
	    --build-threads $(FLOW_THREADS) $(if $(TRACKED_FLITS),-G TRACKED_FLITS=$(TRACKED_FLITS)) \
	    +seed=$$seed +period_ns=$(BENCH_PERIOD) < /dev/null > $(GAP_DIR)/seed$$seed.log 2>&1 \
	    || { tail -20 $(GAP_DIR)/seed$$seed.log; exit 1; }; \
	  grep "BENCH FAIL" $(GAP_DIR)/seed$$seed.log | head -10; \
	  test "$$(tail -1 $(GAP_DIR)/seed$$seed.log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(GAP_DIR)/seed$$seed.log \
	    || { grep -h "gaps, with" $(GAP_DIR)/seed$$seed.log; echo "header-gap-sim: seed $$seed failed"; exit 1; }; \
	  grep -x "FIGURE header_gap_checked [1-9][0-9]*" $(GAP_DIR)/seed$$seed.log \
	    || { echo "header-gap-sim: no figure header_gap_checked at seed $$seed"; exit 1; }; \
	done

# two ring nodes, one seeing a ring reset at an edge and the other not, whose every mix must be legal
# at that edge and as it runs on
RACE_RTL ?= $(RTL_FILES)
RACE_DIR ?= $(BUILD)/ring_race
RACE_BENCH := tb/ufp_tb_pkg.sv tests/repairs/ufp_ring_race_tb.sv
# a node without the registered reset copy (local_reset) needs -G NODE_LOCAL_RESET=0
RACE_OPTIONS ?=

ring-race-sim:
	@rm -rf $(RACE_DIR)
	@mkdir -p $(RACE_DIR)
	printf '%s\n' $(MODEL_FILES) $(RACE_RTL) $(RACE_BENCH) > $(RACE_DIR)/files.f
	$(SIM) sim -f $(RACE_DIR)/files.f --top ufp_ring_race_tb --seed 1 --threads $(FLOW_THREADS) \
	  --build-threads $(FLOW_THREADS) $(RACE_OPTIONS) +period_ns=$(BENCH_PERIOD) < /dev/null > $(RACE_DIR)/run.log 2>&1 \
	  || { tail -20 $(RACE_DIR)/run.log; exit 1; }
	@grep "BENCH FAIL" $(RACE_DIR)/run.log | head -10
	@test "$$(tail -1 $(RACE_DIR)/run.log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(RACE_DIR)/run.log \
	  || { grep -h "^[0-9]* trials\|^[0-9]* mixes" $(RACE_DIR)/run.log; echo "ring-race-sim: the run failed"; exit 1; }
	@grep -x "FIGURE ring_race_checked [1-9][0-9]*" $(RACE_DIR)/run.log \
	  || { echo "ring-race-sim: no figure ring_race_checked"; exit 1; }
	@grep -x "FIGURE ring_race_mixes_checked [1-9][0-9]*" $(RACE_DIR)/run.log \
	  || { echo "ring-race-sim: no figure ring_race_mixes_checked"; exit 1; }
