# fixed latencies, measured at named registers and macro pins
# The testbench runs on the RTL and on a netlist, which keeps register names. Each figure is read back
# from the log and compared with its limit here as well, so that a run that prints no figure fails.
LATENCY_DIR ?= $(BUILD)/latency
LATENCY_NETLIST ?= $(BUILD)/8_final.v
LATENCY_RTL ?= $(RTL_FILES)
LATENCY_FIFO_LIMIT ?= 8
LATENCY_MATCH_LIMIT ?= 1
LATENCY_BENCH := tb/ufp_tb_pkg.sv tests/latency/ufp_latency_tb.sv
LATENCY_ARGS := +fifo_to_phy_limit=$(LATENCY_FIFO_LIMIT) +match_to_bad_limit=$(LATENCY_MATCH_LIMIT) +period_ns=$(BENCH_PERIOD)

define latency_figures
	@for entry in fifo_to_phy_cycles:$(LATENCY_FIFO_LIMIT) match_to_bad_cycles:$(LATENCY_MATCH_LIMIT); do \
	  name=$${entry%:*}; limit=$${entry#*:}; \
	  value=$$(sed -n "s/^FIGURE $$name //p" $(1)); \
	  case "$$value" in ''|*[!0-9]*) echo "latency: no whole figure $$name in $(1)"; exit 1;; esac; \
	  test "$$value" -le "$$limit" || { echo "latency: $$name $$value above the limit $$limit in $(1)"; exit 1; }; \
	  echo "latency: $$name $$value, limit $$limit"; \
	done
	@grep -qx "LATENCY PASS" $(1) && ! grep -q "LATENCY FAIL" $(1) || { grep "LATENCY FAIL" $(1) | head -10; exit 1; }
endef

.PHONY: latency latency-rtl latency-gates status-sim

latency: latency-rtl latency-gates

latency-rtl:
	@rm -rf $(LATENCY_DIR)/rtl
	@mkdir -p $(LATENCY_DIR)/rtl
	printf '%s\n' $(MODEL_FILES) $(LATENCY_RTL) $(LATENCY_BENCH) > $(LATENCY_DIR)/rtl/files.f
	$(SIM) sim -f $(LATENCY_DIR)/rtl/files.f --top ufp_latency_tb --seed 1 $(LATENCY_ARGS) \
	  < /dev/null > $(LATENCY_DIR)/rtl/run.log 2>&1 || { tail -20 $(LATENCY_DIR)/rtl/run.log; exit 1; }
	$(call latency_figures,$(LATENCY_DIR)/rtl/run.log)

# the netlist is named, never built here
latency-gates: $(SIM_CELLS)
	@test -f "$(LATENCY_NETLIST)" || { echo "latency: no netlist '$(LATENCY_NETLIST)'"; exit 1; }
	@rm -rf $(LATENCY_DIR)/gates
	@mkdir -p $(LATENCY_DIR)/gates
	$(PYTHON) tests/latency/latency_probes.py $(LATENCY_NETLIST) -o $(LATENCY_DIR)/gates/latency_probes.svh
	printf '%s\n' $(SIM_CELLS) $(MODEL_FILES) $(LATENCY_NETLIST) $(LATENCY_BENCH) > $(LATENCY_DIR)/gates/files.f
	$(SIM) sim -f $(LATENCY_DIR)/gates/files.f -I $(LATENCY_DIR)/gates -D LATENCY_GATES --top ufp_latency_tb --seed 1 \
	  -initreg random:1 $(SIM_GATE_OPTIONS) $(LATENCY_ARGS) < /dev/null > $(LATENCY_DIR)/gates/run.log 2>&1 \
	  || { grep -v "warning: ifnone" $(LATENCY_DIR)/gates/run.log | tail -20; exit 1; }
	$(call latency_figures,$(LATENCY_DIR)/gates/run.log)

# status sets taken by the ring node across core resets, on the RTL of either tree
STATUS_RTL_DIR ?= rtl
STATUS_RTL ?= $(patsubst rtl/%,$(STATUS_RTL_DIR)/%,$(RTL_FILES))
STATUS_BENCH ?= tests/status/ufp_status_tb.sv
STATUS_DIR ?= $(BUILD)/status

status-sim:
	@rm -rf $(STATUS_DIR)
	@mkdir -p $(STATUS_DIR)
	printf '%s\n' $(MODEL_FILES) $(STATUS_RTL) $(STATUS_BENCH) > $(STATUS_DIR)/files.f
	$(SIM) sim -f $(STATUS_DIR)/files.f --top ufp_status_tb --seed 1 +period_ns=$(BENCH_PERIOD) \
	  < /dev/null > $(STATUS_DIR)/run.log 2>&1 || { tail -20 $(STATUS_DIR)/run.log; exit 1; }
	@for name in status_sets_checked status_sets_mixed status_phases_reached; do \
	  grep -x "FIGURE $$name [0-9][0-9]*" $(STATUS_DIR)/run.log || { echo "status-sim: no figure $$name"; exit 1; }; \
	done
	@grep -qx "STATUS PASS" $(STATUS_DIR)/run.log && ! grep -q "STATUS FAIL" $(STATUS_DIR)/run.log \
	  || { grep "STATUS FAIL" $(STATUS_DIR)/run.log | head -10; exit 1; }
