# a second replay request at every core cycle of a first one's drain, replay start flits and first resent
# flits, with the PHY ready and with random stalls, every flit checked whole at the ports
REPLAY_RESTART_RTL ?= $(RTL_FILES)
REPLAY_RESTART_DIR ?= $(BUILD)/replay_restart
REPLAY_RESTART_BENCH := tb/ufp_tb_pkg.sv tests/replay/ufp_replay_restart_tb.sv
REPLAY_RESTART_SEEDS ?= 1

.PHONY: replay-restart-sim

replay-restart-sim:
	@rm -rf $(REPLAY_RESTART_DIR)
	@mkdir -p $(REPLAY_RESTART_DIR)
	printf '%s\n' $(MODEL_FILES) $(REPLAY_RESTART_RTL) $(REPLAY_RESTART_BENCH) > $(REPLAY_RESTART_DIR)/files.f
	@for seed in $(REPLAY_RESTART_SEEDS); do \
	  echo "replay restart run: seed $$seed"; \
	  $(SIM) sim -f $(REPLAY_RESTART_DIR)/files.f --top ufp_replay_restart_tb --seed $$seed --threads $(FLOW_THREADS) \
	    --build-threads $(FLOW_THREADS) +seed=$$seed +period_ns=$(BENCH_PERIOD) \
	    < /dev/null > $(REPLAY_RESTART_DIR)/seed$$seed.log 2>&1 \
	    || { tail -20 $(REPLAY_RESTART_DIR)/seed$$seed.log; exit 1; }; \
	  grep "BENCH FAIL" $(REPLAY_RESTART_DIR)/seed$$seed.log | head -10; \
	  test "$$(tail -1 $(REPLAY_RESTART_DIR)/seed$$seed.log)" = "BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $(REPLAY_RESTART_DIR)/seed$$seed.log \
	    || { echo "replay-restart-sim: seed $$seed failed"; exit 1; }; \
	  for figure in replay_restart_trials replay_restart_during_markers; do \
	    grep -x "FIGURE $$figure [1-9][0-9]*" $(REPLAY_RESTART_DIR)/seed$$seed.log \
	      || { echo "replay-restart-sim: no figure $$figure at seed $$seed"; exit 1; }; \
	  done; \
	done
