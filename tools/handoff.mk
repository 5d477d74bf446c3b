# hand-off views of the routed block
# The views come from the last stage's database and GDS. A stage after final (an ECO) takes over by
# setting these three.
HANDOFF := $(BUILD)/handoff
HANDOFF_DB ?= $(BUILD)/8_final.odb
HANDOFF_GDS ?= $(BUILD)/8_final.gds
HANDOFF_NETLIST ?= $(BUILD)/8_final.v
HANDOFF_MODES := func shift
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_LIB_CORNERS := SS FF
HANDOFF_WORK := $(BUILD)/handoff_work
GDS_READER := klayout

HANDOFF_VIEWS := $(HANDOFF)/ufp.gds $(HANDOFF)/ufp.v $(HANDOFF)/ufp.lef \
  $(HANDOFF_SPEF_CORNERS:%=$(HANDOFF)/ufp_%.spef) $(HANDOFF_LIB_CORNERS:%=$(HANDOFF)/ufp_%.lib) \
  $(HANDOFF_MODES:%=$(HANDOFF)/ufp_%.sdc)

.PHONY: handoff clock-tree sync-resolution

handoff: $(HANDOFF_WORK)/read_back $(HANDOFF)/ufp_clock_tree.rpt $(HANDOFF)/ufp_sync_resolution.rpt
	@grep -h "^ufp\|^handoff" $(BUILD)/logs/handoff_check.log
	@tail -1 $(HANDOFF)/ufp_sync_resolution.rpt

clock-tree: $(HANDOFF)/ufp_clock_tree.rpt
	@cat $<

sync-resolution: $(HANDOFF)/ufp_sync_resolution.rpt
	@cat $<

define handoff_step
	@mkdir -p $(BUILD)/logs $(HANDOFF) $(HANDOFF_WORK)
	$(1) FLOW_THREADS=$(FLOW_THREADS) $(PNR) -exit $(2) > $(BUILD)/logs/$(3).log 2>&1 || { tail -30 $(BUILD)/logs/$(3).log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(BUILD)/logs/$(3).log || { echo "$(3): a constraint matches nothing"; exit 1; }
endef

$(HANDOFF)/ufp.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ufp.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# abstract and parasitics, one extraction for every corner
$(HANDOFF)/ufp.lef $(HANDOFF_SPEF_CORNERS:%=$(HANDOFF)/ufp_%.spef) &: $(HANDOFF_DB) flow/handoff_views.tcl $(FLOW_COMMON)
	$(call handoff_step,FLOW_IN=$(HANDOFF_DB) FLOW_OUT=$(HANDOFF) FLOW_CORNERS="$(HANDOFF_SPEF_CORNERS)",flow/handoff_views.tcl,handoff_views)

# constraints of each mode with every number resolved on this layout, the functional ones of the grade built
HANDOFF_SDC_func = $(FLOW_SDC)
HANDOFF_SDC_shift = constraints/ufp_shift.sdc

$(HANDOFF_MODES:%=$(HANDOFF)/ufp_%.sdc): $(HANDOFF)/ufp_%.sdc: $(HANDOFF_DB) $(HANDOFF)/ufp_SS.spef flow/handoff_sdc.tcl \
  $(FLOW_COMMON) $(CONSTRAINTS)
	$(call handoff_step,FLOW_IN=$(HANDOFF_DB) FLOW_SDC=$(HANDOFF_SDC_$*) FLOW_SPEF=$(HANDOFF)/ufp_SS.spef FLOW_OUT=$@,flow/handoff_sdc.tcl,handoff_sdc_$*)
	@! grep -q "^ *source " $@ || { echo "$@ still reads other files"; exit 1; }

# timing models: functional constraints without the driving cells, which would be counted into every arc
$(HANDOFF_WORK)/ufp_func_model.sdc: $(HANDOFF)/ufp_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -q "set_driving_cell" $@ || { echo "$@ keeps a driving cell"; exit 1; }

$(HANDOFF_LIB_CORNERS:%=$(HANDOFF)/ufp_%.lib): $(HANDOFF)/ufp_%.lib: $(HANDOFF_WORK)/ufp_func_model.sdc $(HANDOFF_DB) \
  $(HANDOFF)/ufp_%.spef flow/handoff_lib.tcl flow/settings.tcl
	$(call handoff_step,FLOW_IN=$(HANDOFF_DB) FLOW_CORNER=$* FLOW_SDC=$< FLOW_SPEF=$(HANDOFF)/ufp_$*.spef FLOW_OUT=$@,flow/handoff_lib.tcl,handoff_lib_$*)

# every view read back
$(HANDOFF_WORK)/read_back: $(HANDOFF_VIEWS) flow/handoff_check.tcl flow/handoff_gds.py $(FLOW_COMMON)
	@rm -f $@
	$(call handoff_step,FLOW_IN=$(HANDOFF),flow/handoff_check.tcl,handoff_check)
	@! grep -E '\[ERROR' $(BUILD)/logs/handoff_check.log || { echo "handoff: a view read with errors"; exit 1; }
	FLOW_IN=$(HANDOFF)/ufp.gds FLOW_LEF=$(HANDOFF)/ufp.lef $(GDS_READER) -zz -r flow/handoff_gds.py >> $(BUILD)/logs/handoff_check.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/handoff_check.log; exit 1; }
	touch $@

# clock tree at the slow corner on the extracted layout
$(HANDOFF)/ufp_clock_tree.rpt: $(HANDOFF_DB) $(HANDOFF)/ufp_SS.spef scripts/clock_tree_report.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(call handoff_step,FLOW_IN=$(HANDOFF_DB) FLOW_SPEF=$(HANDOFF)/ufp_SS.spef FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$@,scripts/clock_tree_report.tcl,clock_tree)

# resolution time of each synchronizer's first stage at the slow corner on the extracted layout
$(HANDOFF)/ufp_sync_resolution.rpt: $(HANDOFF_DB) $(HANDOFF)/ufp_SS.spef scripts/sync_resolution.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(call handoff_step,FLOW_IN=$(HANDOFF_DB) FLOW_SPEF=$(HANDOFF)/ufp_SS.spef FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$@,scripts/sync_resolution.tcl,sync_resolution)
