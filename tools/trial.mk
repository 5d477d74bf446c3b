# DDR5-7200 trial: the release flow through global route on the grade's own build, then its path classes
TRIAL_BUILD ?= $(BUILD)_7200
TRIAL_LAYOUT ?= $(TRIAL_BUILD)/6_grt.odb
TRIAL_SDC ?= constraints/ufp_7200_func.sdc
TRIAL_DIR ?= $(TRIAL_BUILD)/trial
# path report of another layout, whose worst slack of each class stands beside the trial's
TRIAL_BASE ?=
# extracted parasitics of a routed layout, which take the place of the global route's estimate
TRIAL_SPEF ?=

.PHONY: trial-7200 trial-paths

# every endpoint in func with scan_en at 0, at both corners on global-route parasitics, then the classes
define trial_paths
	@mkdir -p $(TRIAL_DIR)
	FLOW_IN=$(TRIAL_LAYOUT) FLOW_OUT=$(TRIAL_DIR)/paths.txt FLOW_SDC=$(TRIAL_SDC) FLOW_SPEF=$(TRIAL_SPEF) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_REPORTS=$(TRIAL_DIR) $(PNR) -exit scripts/path_classes.tcl > $(TRIAL_DIR)/paths.log 2>&1 \
	  || { tail -30 $(TRIAL_DIR)/paths.log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(TRIAL_DIR)/paths.log || { echo "trial: a constraint matches nothing"; exit 1; }
	$(PYTHON) scripts/path_classes.py $(TRIAL_DIR)/paths.txt $(if $(TRIAL_BASE),--base $(TRIAL_BASE)) \
	  -o $(TRIAL_DIR)/classes.rst
	@sed -n '/^limits:/,$$p' $(TRIAL_DIR)/paths_clock.rpt
endef

trial-7200:
	$(MAKE) --no-print-directory BUILD=$(TRIAL_BUILD) DESIGN=design_7200.json grt
	$(trial_paths)
	@grep -h "GRT-9038\|GRT-9011\|GRT-0018\|^Total " $(TRIAL_BUILD)/logs/grt.log

# the same analysis of any layout, for instance the base grade's with TRIAL_SDC=constraints/ufp_func.sdc
trial-paths:
	$(trial_paths)

# the recovery stage on the trial's globally routed layout, threshold swaps only on the router's estimate
.PHONY: trial-recover
trial-recover:
	@mkdir -p $(TRIAL_DIR)/reports
	FLOW_IN=$(TRIAL_LAYOUT) FLOW_OUT=$(TRIAL_DIR)/recover.odb FLOW_SDC=$(TRIAL_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_REPORTS=$(TRIAL_DIR)/reports SCAN_EN_FREE=1 FLOW_RECOVER_TRIAL=1 $(PNR) -exit flow/recover.tcl \
	  > $(TRIAL_DIR)/recover.log 2>&1 || { tail -30 $(TRIAL_DIR)/recover.log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(TRIAL_DIR)/recover.log || { echo "trial-recover: a constraint matches nothing"; exit 1; }
	@cat $(TRIAL_DIR)/reports/recover.rpt
