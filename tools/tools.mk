SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# slow corner views for reading netlists, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# synthesis
$(BUILD)/synth/ufp.v: $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(@D) $(or $(TRACKED_FLITS),-) $(FLOW_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	@grep -m1 -A0 " cells$$" $(@D)/cells.rpt

# layout stages
# Every stage reads the functional constraints with scan_en left free, so that shift paths get hold repair.
# A constraint that matches nothing fails the stage.
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing|there is no clock)

define layout_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	FLOW_IN=$(1) FLOW_OUT=$@ FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) FLOW_REPORTS=$(BUILD)/reports SCAN_EN_FREE=1 \
	  $(PNR) -exit flow/$(2).tcl > $(BUILD)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(BUILD)/logs/$(2).log || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call layout_stage,$(BUILD)/synth/ufp.v,floorplan)

$(BUILD)/2_scan.odb: $(BUILD)/stamps/scan
	$(call layout_stage,$(BUILD)/1_floorplan.odb,scan)

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn
	$(call layout_stage,$(BUILD)/2_scan.odb,pdn)

$(BUILD)/4_place.odb: $(BUILD)/stamps/place
	$(call layout_stage,$(BUILD)/3_pdn.odb,place)

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts
	$(call layout_stage,$(BUILD)/4_place.odb,cts)

$(BUILD)/6_grt.odb: $(BUILD)/stamps/grt
	$(call layout_stage,$(BUILD)/5_cts.odb,grt)

$(BUILD)/7_route.odb: $(BUILD)/stamps/route
	$(call layout_stage,$(BUILD)/6_grt.odb,route)

# The ECO's repairs move no cells but the new and resized ones, and hold repair pads only the ends
# under the margin. Without the last option it padded 680 cells for one end.
$(BUILD)/7_eco.odb: export FLOW_PARASITICS := $(FLOW_PARASITICS)
$(BUILD)/7_eco.odb: export FLOW_ECO_HOLD_OPTIONS := -hold_missed_only -skip_cell_moves -skip_placing_again
$(BUILD)/7_eco.odb: export FLOW_ECO_SETUP_OPTIONS := -skip_cell_moves -skip_placing_again
$(BUILD)/7_eco.odb: $(BUILD)/stamps/eco
	$(call layout_stage,$(ROUTED_DB),eco)

# functional ECO: the changed cones of a patched RTL wired into a released routed database
$(BUILD)/7_edit.odb: export FLOW_ECO_CONES := $(BUILD)/cones.tcl
$(BUILD)/7_edit.odb: $(BUILD)/stamps/edit
	$(call layout_stage,$(ECO_BASE),eco_edit)

# threshold swap and downsizing on the repaired layout
$(BUILD)/7_recover.odb: $(BUILD)/stamps/recover
	$(call layout_stage,$(BUILD)/7_eco.odb,recover)

ifeq ($(METAL_ECO_BASE),)
$(BUILD)/8_final.odb: $(BUILD)/stamps/final
	$(call layout_stage,$(BUILD)/7_recover.odb,final)
else
# metal-only ECO: spare cells wired into a released final database
$(BUILD)/8_final.odb: export FLOW_ECO_SPARES := $(METAL_ECO_SPARES)
$(BUILD)/8_final.odb: $(BUILD)/stamps/spares
	$(call layout_stage,$(METAL_ECO_BASE),eco_spares)
endif

# written beside the databases by the same stages
$(BUILD)/3_pdn.def: $(BUILD)/3_pdn.odb ;
$(BUILD)/7_route.spef: $(BUILD)/7_route.odb ;
$(BUILD)/7_eco.spef: $(BUILD)/7_eco.odb ;
$(BUILD)/7_recover.def $(BUILD)/7_recover.spef: $(BUILD)/7_recover.odb ;
$(BUILD)/8_final.def $(BUILD)/8_final.v $(BUILD)/8_final.spef: $(BUILD)/8_final.odb ;

# GDS: the kit's cell layouts under the final DEF
GDS_MERGE := klayout
GDS_VERSION := $(shell $(GDS_MERGE) -v 2>/dev/null)

$(BUILD)/8_final.gds: $(BUILD)/stamps/gds
	@mkdir -p $(BUILD)/logs
	FLOW_IN=$(BUILD)/8_final.def FLOW_OUT=$@ $(GDS_MERGE) -zz -r flow/gds.py > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

# placed timing, constraints, legality and supplies
$(BUILD)/reports/placed.rpt: $(BUILD)/4_place.odb tools/hooks/placed_checks.tcl
	@mkdir -p $(BUILD)/logs $(@D)
	FLOW_IN=$< FLOW_OUT=$@ FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) SCAN_EN_FREE=1 \
	  $(PNR) -exit tools/hooks/placed_checks.tcl > $(BUILD)/logs/placed_checks.log 2>&1 \
	  || { tail -40 $(BUILD)/logs/placed_checks.log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(BUILD)/logs/placed_checks.log || { echo "placed: a constraint matches nothing"; exit 1; }

# equivalence with the RTL
# The synthesized netlist is compared as it is. The placed one holds scan, so scan_en is held low and
# scan_out leaves both designs. The checker refuses paths through links and inputs beside its job.
EQUIV_STAGE ?= place
# The synthesis steps guide the proof of a netlist that descends from that synthesis. A metal-only
# ECO's netlist keeps the released synthesis's names, which the patched RTL's synthesis does not share,
# and there they sent the search astray (no answer after 15 minutes, against a proof in about a minute
# without them).
EQUIV_HINTS ?= 1
equiv: $(BUILD)/equiv/$(EQUIV_STAGE)/pass

comma := ,
space := $(subst ,, )
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))
equiv_constants_synth :=
equiv_constants_place := constants: {scan_en: 0}
equiv_remove_synth :=
equiv_remove_place := --remove-port scan_out
equiv_constants_final := constants: {scan_en: 0}
equiv_remove_final := --remove-port scan_out

$(BUILD)/equiv/synth/in/net.v: $(BUILD)/synth/ufp.v
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/equiv/place/in/net.v: $(BUILD)/4_place.odb tools/hooks/equiv_netlist.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	FLOW_IN=$< FLOW_OUT=$@ REMOVE_PORTS=scan_out $(PNR) -exit tools/hooks/equiv_netlist.tcl > $(BUILD)/logs/equiv_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/equiv_netlist.log; exit 1; }

# the final layout's netlist, which an ECO build proves against its patched RTL
$(BUILD)/equiv/final/in/net.v: $(BUILD)/8_final.odb tools/hooks/equiv_netlist.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	FLOW_IN=$< FLOW_OUT=$@ REMOVE_PORTS=scan_out $(PNR) -exit tools/hooks/equiv_netlist.tcl > $(BUILD)/logs/equiv_final_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/equiv_final_netlist.log; exit 1; }

$(BUILD)/equiv/%/pass: $(BUILD)/stamps/equiv-%
	@rm -f $@
	@mkdir -p $(@D)/in
	$(SYNTH) ref --top ufp $(addprefix --lib ,$(SLOW_LIBS)) $(if $(TRACKED_FLITS),-G TRACKED_FLITS=$(TRACKED_FLITS)) \
	  $(equiv_remove_$*) -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	rm -rf $(@D)/in/stages
	$(if $(EQUIV_HINTS),cp -r $(BUILD)/synth/stages $(@D)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ufp'"; \
	  echo "verilog_design2_top: 'ufp'"; \
	  echo "liberty_files: [$(EQUIV_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'mem_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "$(equiv_constants_$*)"; \
	  $(if $(EQUIV_HINTS),echo "hints: ['in/stages']";) \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -h "Verdict" $(@D)/run.log
	touch $@

# testbench runs, each plusargs entry of design.json in turn, as sign-off runs them
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

$(BUILD)/bench/pass: $(BUILD)/stamps/bench
	@rm -f $@
	@mkdir -p $(@D)
	printf '%s\n' $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(@D)/files.f
	$(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["plusargs"], sep="\n")' > $(@D)/plusargs.txt
	@test -s $(@D)/plusargs.txt || { echo "bench: design.json names no run"; exit 1; }
	@run=0; while read -r words; do \
	  run=$$((run + 1)); \
	  echo "bench run $$run: $$words"; \
	  $(SIM) sim -f $(@D)/files.f --top $(BENCH_TOP) --seed $$run $$words +period_ns=$(BENCH_PERIOD) < /dev/null > $(@D)/run$$run.log 2>&1 \
	    || { tail -20 $(@D)/run$$run.log; exit 1; }; \
	  tail -1 $(@D)/run$$run.log | grep -qx "BENCH PASS" || { tail -20 $(@D)/run$$run.log; exit 1; }; \
	  ! grep -q "BENCH FAIL" $(@D)/run$$run.log || exit 1; \
	done < $(@D)/plusargs.txt
	touch $@

# gate-level runs of the placed netlist, which keeps scan_out
# A trace that disagrees with the flow's chains still runs the shift, which then fails, so that the
# simulation shows the broken chain too. Only an unreadable netlist or log stops before it.
SIM_GATE_OPTIONS := -nospecify --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS)

$(BUILD)/sim/ufp.v: $(BUILD)/4_place.odb tools/hooks/equiv_netlist.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	FLOW_IN=$< FLOW_OUT=$@ REMOVE_PORTS= $(PNR) -exit tools/hooks/equiv_netlist.tcl > $(BUILD)/logs/sim_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/sim_netlist.log; exit 1; }

$(SIM_DIR)/scan/pass: $(SIM_DIR)/stamps/scan
	@rm -f $@
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/scan_chains.py $(SIM_NETLIST) --flow-log $(dir $(PLACED_DB))logs/place.log \
	  --include $(@D)/scan_chains.svh --list $(@D)/chains.txt || test $$? -eq 1
	printf '%s\n' $(SIM_CELLS) $(MODEL_FILES) $(SIM_NETLIST) tests/scan/ufp_scan_tb.sv > $(@D)/files.f
	$(SIM) sim -f $(@D)/files.f -I $(@D) --top ufp_scan_tb --seed 1 $(SIM_GATE_OPTIONS) < /dev/null > $(@D)/run.log 2>&1 \
	  || { grep -v "warning: ifnone" $(@D)/run.log | tail -30; exit 1; }
	@grep -x "SCAN PASS" $(@D)/run.log || { tail -30 $(@D)/run.log; exit 1; }
	touch $@

$(SIM_DIR)/reset/pass: $(SIM_DIR)/stamps/reset
	@rm -f $@
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_CELLS) $(MODEL_FILES) $(SIM_NETLIST) tests/reset/ufp_reset_tb.sv > $(@D)/files.f
	$(SIM) sim -f $(@D)/files.f --top ufp_reset_tb --seed 1 $(SIM_GATE_OPTIONS) < /dev/null > $(@D)/run.log 2>&1 \
	  || { grep -v "warning: ifnone" $(@D)/run.log | tail -30; exit 1; }
	@grep "beats sent" $(@D)/run.log
	@grep -x "RESET PASS" $(@D)/run.log || { tail -30 $(@D)/run.log; exit 1; }
	touch $@

# power of the final netlist
# Each run repeats a bench run on the final netlist inside scripts/ufp_power_tb.sv, which dumps the
# window that the same run prints on the RTL. Flops and latches start from random states.
POWER_WINDOW_idle := idle
POWER_WINDOW_workload := steady

$(POWER_RUNS:%=$(BUILD)/power/%.vcd): $(BUILD)/power/%.vcd: $(BUILD)/stamps/activity-%
	@rm -f $@
	@mkdir -p $(@D)
	printf '%s\n' $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(@D)/$*_rtl.f
	$(SIM) sim -f $(@D)/$*_rtl.f --top $(BENCH_TOP) --seed 1 +test=$* +period_ns=$(BENCH_PERIOD) < /dev/null > $(@D)/$*_rtl.log 2>&1 \
	  || { tail -20 $(@D)/$*_rtl.log; exit 1; }
	@tail -1 $(@D)/$*_rtl.log | grep -qx "BENCH PASS" || { tail -20 $(@D)/$*_rtl.log; exit 1; }
	printf '%s\n' $(SIM_CELLS) $(MODEL_FILES) $(BUILD)/8_final.v $(BENCH_FILES) scripts/ufp_power_tb.sv > $(@D)/$*_gates.f
	from=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_start_ns //p' $(@D)/$*_rtl.log); \
	to=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_end_ns //p' $(@D)/$*_rtl.log); \
	test -n "$$from" -a -n "$$to" || { echo "power: the $* run prints no window"; exit 1; }; \
	$(SIM) sim -f $(@D)/$*_gates.f --top ufp_power_tb --seed 1 -initreg random:1 $(SIM_GATE_OPTIONS) \
	  +test=$* +period_ns=$(BENCH_PERIOD) +dump_file=$@ +dump_from_ns=$$from +dump_to_ns=$$to < /dev/null > $(@D)/$*_gates.log 2>&1 \
	  || { grep -v "warning: ifnone" $(@D)/$*_gates.log | tail -30; exit 1; }
	@! grep -q "BENCH FAIL" $(@D)/$*_gates.log || { grep -v "warning: ifnone" $(@D)/$*_gates.log | tail -30; exit 1; }
	@grep -h "^dump of" $(@D)/$*_gates.log

$(POWER_RUNS:%=$(BUILD)/power/%.txt): $(BUILD)/power/%.txt: $(BUILD)/stamps/power-%
	@mkdir -p $(BUILD)/logs
	FLOW_IN=$(BUILD)/8_final.def FLOW_OUT=$@ FLOW_SDC=$(FLOW_SDC) FLOW_SPEF=$(FINAL_SPEF) \
	  FLOW_ACTIVITY=$(BUILD)/power/$*.vcd FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR) -exit tools/hooks/power_report.tcl > $(BUILD)/logs/power_$*.log 2>&1 || { tail -30 $(BUILD)/logs/power_$*.log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(BUILD)/logs/power_$*.log || { echo "power: a constraint matches nothing"; exit 1; }
	@grep -h "^pins_\|^total" $@

# hand-off views and the clock tree report
include tools/handoff.mk
