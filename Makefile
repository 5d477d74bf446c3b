BUILD ?= build/ufp
TRACKED_FLITS ?=
FLOW_THREADS ?= 4
# folder of sign-off's SPEF files (SS.spef, FF.spef) of this routed layout, for the ECO's first round
FLOW_PARASITICS ?=
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
export TMPDIR ?= /tmp
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the design description of the configuration built: design.json (DDR5-6400), design_7200.json (DDR5-7200)
# or design_r2.json (the derivative with two replay macros), and its sign-off configuration, ufp, ufp_7200
# or ufp_r2
DESIGN ?= design.json
GRADE := $(patsubst design%.json,ufp%,$(DESIGN))
FLOW_SDC ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["flow"]["sdc"][0])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["files"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["files"])')
# the configuration's macro masters, which synthesis and every layout stage take
MACROS := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["macros"])')
export FLOW_MACROS := $(MACROS)
# the configuration (ufp, ufp_7200 or ufp_r2), which picks the floorplan's macro plan
export FLOW_CONFIG := $(GRADE)
MODEL_FILES := $(wildcard sim/macros/*.sv sim/cells/*.sv)
SIM_NETLIST ?= $(BUILD)/sim/ufp.v
# the routed database that the eco stage repairs, the placed one whose log names the scan chains, and
# the start of the size check; an ECO build takes them from elsewhere
ROUTED_DB ?= $(BUILD)/7_route.odb
PLACED_DB ?= $(BUILD)/4_place.odb
START_DEF ?= $(BUILD)/3_pdn.def
FLOORPLAN_DEF ?= $(BUILD)/1_floorplan.def
# the die, rows and pins that the floorplans of both grades take
FOOTPRINT_DEF ?= floorplan/ufp_footprint.def
# an ECO build's released routed database and its netlist
ECO_BASE ?=
RELEASED_NETLIST ?=
# a metal-only ECO build's released final database and the spare pins that it wires
METAL_ECO_BASE ?=
METAL_ECO_SPARES ?=
# the final layout's parasitics, its clock report and the stage that writes it, the floorplan that placed
# the spares, and the spare pins that a metal-only ECO has taken
FINAL_SPEF ?= $(BUILD)/7_recover.spef
CLOCK_REPORT ?= $(BUILD)/reports/7_recover_clock.rpt
CLOCK_REPORT_DB ?= $(BUILD)/7_recover.odb
FLOORPLAN_DB ?= $(BUILD)/1_floorplan.odb
SPARES_USED ?=

SIM_DIR ?= $(BUILD)/sim
SIM_CELLS := $(BUILD)/sim/cells.v
# the constraints that a build reads: its grade's functional file, the shift mode's and the common part
CONSTRAINTS := $(sort $(FLOW_SDC) constraints/ufp_common.sdc constraints/ufp_shift.sdc)
FLOW_COMMON := flow/platform.tcl flow/settings.tcl

.PHONY: all synth floorplan scan pdn place report image image-routed image-doc equiv early spare-map check-floorplan bench scan-sim reset-sim model test ci signoff FORCE
.DELETE_ON_ERROR:

all: place

# content stamps
# A stamp holds the hash of its inputs and is rewritten only when that changes, so a stage is redone
# when the content of its inputs changes and not when their dates do.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) tools/tools.mk FORCE
	$(call stamp,$(TRACKED_FLITS) $(SYNTH_VERSION) $(MACROS))

$(BUILD)/stamps/floorplan: $(BUILD)/synth/ufp.v flow/floorplan.tcl $(FOOTPRINT_DEF) $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION) $(MACROS) $(FLOW_MACRO_PLAN))

$(BUILD)/stamps/scan: $(BUILD)/1_floorplan.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/pdn: $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/place: $(BUILD)/3_pdn.odb flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/cts: $(BUILD)/4_place.odb flow/cts.tcl flow/report.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/grt: $(BUILD)/5_cts.odb flow/grt.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/route: $(BUILD)/6_grt.odb flow/route.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/eco: $(ROUTED_DB) flow/eco.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION) $(FLOW_PARASITICS))

$(BUILD)/stamps/edit: $(ECO_BASE) $(BUILD)/cones.tcl flow/eco_edit.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/recover: $(BUILD)/7_eco.odb flow/recover.tcl scripts/leakage.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/final: $(BUILD)/7_recover.odb flow/final.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/spares: $(METAL_ECO_BASE) $(METAL_ECO_SPARES) $(BUILD)/eco_spares.ok flow/eco_spares.tcl scripts/clock_report.tcl \
  $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

$(BUILD)/stamps/gds: $(BUILD)/8_final.def flow/gds.py flow/settings.tcl FORCE
	$(call stamp,$(GDS_VERSION))

POWER_RUNS := idle workload

$(POWER_RUNS:%=$(BUILD)/stamps/activity-%): $(BUILD)/stamps/activity-%: $(BUILD)/8_final.v $(SIM_CELLS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) scripts/ufp_power_tb.sv $(DESIGN) FORCE
	$(call stamp,$* $(SIM_VERSION))

$(POWER_RUNS:%=$(BUILD)/stamps/power-%): $(BUILD)/stamps/power-%: $(BUILD)/power/%.vcd $(BUILD)/8_final.def $(FINAL_SPEF) \
  scripts/power_report.tcl tools/hooks/power_report.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$* $(PNR_VERSION))

$(BUILD)/stamps/bench: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) $(DESIGN) FORCE
	$(call stamp,$(SIM_VERSION))

$(SIM_DIR)/stamps/scan: $(SIM_NETLIST) $(SIM_CELLS) $(MODEL_FILES) tests/scan/ufp_scan_tb.sv tests/scan/scan_chains.py $(PLACED_DB) FORCE
	$(call stamp,$(SIM_VERSION))

$(SIM_DIR)/stamps/reset: $(SIM_NETLIST) $(SIM_CELLS) $(MODEL_FILES) tests/reset/ufp_reset_tb.sv FORCE
	$(call stamp,$(SIM_VERSION))

$(BUILD)/stamps/equiv-synth: $(BUILD)/equiv/synth/in/net.v $(RTL_FILES) FORCE
	$(call stamp,$(TRACKED_FLITS) $(EQUIV_VERSION) $(EQUIV_HINTS))

$(BUILD)/stamps/equiv-place: $(BUILD)/equiv/place/in/net.v $(RTL_FILES) FORCE
	$(call stamp,$(TRACKED_FLITS) $(EQUIV_VERSION) $(EQUIV_HINTS))

$(BUILD)/stamps/equiv-final: $(BUILD)/equiv/final/in/net.v $(RTL_FILES) FORCE
	$(call stamp,$(TRACKED_FLITS) $(EQUIV_VERSION) $(EQUIV_HINTS))

include tools/tools.mk
include tools/latency.mk
include tools/tests.mk
include tools/power.mk
include tools/trial.mk
include tools/repairs.mk
include tools/replay.mk

# stages
synth: $(BUILD)/synth/ufp.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
recover: $(BUILD)/7_recover.odb
final: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds
power: $(POWER_RUNS:%=$(BUILD)/power/%.txt)
report: $(BUILD)/reports/placed.rpt
	@head -3 $<
bench: $(BUILD)/bench/pass
scan-sim: $(SIM_DIR)/scan/pass
reset-sim: $(SIM_DIR)/reset/pass

# kit cell models in every threshold flavour, for the gate-level runs
$(SIM_CELLS): tests/gate_cells.py $(wildcard sim/cells/*.sv)
	$(PYTHON) tests/gate_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --own $(wildcard sim/cells/*.sv) -o $@

# functional ECOs on a released routed database
# A patched copy of the RTL is built in a make of its own with BUILD, DESIGN, ECO_BASE (the released
# 8_final.odb), RELEASED_NETLIST (its 8_final.v), ROUTED_DB=$(BUILD)/7_edit.odb and the released
# PLACED_DB and START_DEF. The edit stage then takes the place of floorplan to route.

# cones of the registers whose fan-in the patch changed, by value against the released layout's netlist
$(BUILD)/cones.tcl: $(RELEASED_NETLIST) $(BUILD)/synth/ufp.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py $(RELEASED_NETLIST) $(BUILD)/synth/ufp.v -o $@ --inserted-port 'scan_out*' \
	  --liberty '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_$(CONES_CORNER)_nldm_*.lib*' > $(BUILD)/cones.log
	@head -1 $(BUILD)/cones.log
CONES_CORNER := SS

# metal-only ECOs on a released final database
# A patched copy of the RTL is built in a make of its own with BUILD, DESIGN, METAL_ECO_BASE (the released
# 8_final.odb), METAL_ECO_SPARES (the committed spare pins), RELEASED_NETLIST and RELEASED_DEF, and the
# released PLACED_DB, START_DEF, FLOORPLAN_DEF and FLOORPLAN_DB. The spare stage then takes the place of
# every stage from floorplan to final, and the spare pins are derived again and held to the committed file.
# spare cells whose function gives each changed register its new next state, against the released layout
RELEASED_DEF ?=
$(BUILD)/eco_spares.csv: $(RELEASED_NETLIST) $(RELEASED_DEF) $(BUILD)/synth/ufp.v doc/spare_map.csv scripts/eco_spares.py \
  scripts/eco_cones.py
	$(PYTHON) scripts/eco_spares.py $(RELEASED_NETLIST) $(BUILD)/synth/ufp.v --layout $(RELEASED_DEF) --map doc/spare_map.csv \
	  --liberty '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_$(CONES_CORNER)_nldm_*.lib*' --inserted-port 'scan_out*' \
	  --source "the released layout's final netlist, DEF and spare map and the patched RTL's synthesis" \
	  -o $@ > $(BUILD)/eco_spares.log || { cat $(BUILD)/eco_spares.log; exit 1; }
	@cat $(BUILD)/eco_spares.log

$(BUILD)/eco_spares.ok: $(BUILD)/eco_spares.csv $(METAL_ECO_SPARES)
	@cmp -s $^ || { echo "$(METAL_ECO_SPARES) is not what the derivation gives now ($<): derive them again"; exit 1; }
	touch $@

# the footprint of both grades
# It is taken by hand from a final layout and committed, and no build makes it. FOOTPRINT_SOURCE names
# the layout's DEF and FOOTPRINT_NOTE its release and run, which the file records.
$(BUILD)/1_floorplan.odb: export FLOW_FOOTPRINT := $(FOOTPRINT_DEF)

FOOTPRINT_SOURCE ?=
FOOTPRINT_NOTE ?=

.PHONY: footprint
footprint:
	@test -n "$(FOOTPRINT_SOURCE)" || { echo "footprint: FOOTPRINT_SOURCE names no final layout"; exit 1; }
	@mkdir -p $(dir $(FOOTPRINT_DEF))
	$(PYTHON) scripts/footprint_def.py $(FOOTPRINT_SOURCE) -o $(FOOTPRINT_DEF) --source "$(FOOTPRINT_NOTE)"

# pictures of the placed and the routed design, named after the configuration; image-doc puts the routed one in
# doc/images
image: $(BUILD)/$(GRADE).png
image-routed: $(BUILD)/$(GRADE)_routed.png
image-doc: doc/images/$(GRADE)_routed.png

doc/images/$(GRADE)_routed.png: $(BUILD)/$(GRADE)_routed.png
	cp $< $@

$(BUILD)/$(GRADE).png: $(BUILD)/4_place.odb flow/image.tcl
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(BUILD)/4_place.def FLOW_OUT=$@ openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1

$(BUILD)/$(GRADE)_routed.png: $(BUILD)/8_final.odb flow/image.tcl
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(BUILD)/8_final.def FLOW_OUT=$@ openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image_routed.log 2>&1

# sign-off's early checks on the placed design
early: $(BUILD)/4_place.odb
	$(SIGNOFF) run signoff/$(GRADE).toml --early $(BUILD)/4_place.def -j $(FLOW_THREADS) --out $(BUILD)/signoff/early

# the spare map that a metal-only ECO starts from, written from the final layout and committed; the two
# grades share one floorplan and so one map, and the derivative has its own
SPARE_MAP := $(if $(filter ufp_r2,$(GRADE)),doc/spare_map_r2.csv,doc/spare_map.csv)
spare-map: $(BUILD)/8_final.odb
	$(PYTHON) scripts/spare_map.py $(BUILD)/8_final.def -o $(SPARE_MAP)

# every bench run at both grades with mem_clk's first edge moved 0 to 1.2 ns, outside CI
.PHONY: phase-sweep
phase-sweep:
	$(PYTHON) scripts/phase_sweep.py --jobs $(FLOW_THREADS) --build $(BUILD)/phase_sweep

check-floorplan: $(BUILD)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/4_place.def

test:
	$(PYTHON) -m pytest -q tests

# protocol models, outside CI
MODEL_TARGETS :=
-include model/murphi/model.mk

model: $(MODEL_TARGETS)
	@test -n "$(MODEL_TARGETS)" || { echo "model: model/murphi/model.mk names no model"; exit 1; }

# what CI runs: sign-off's early groups and the tests side by side, then the three configurations through
# placement, each proved equal to its RTL and given sign-off's early checks on its placed layout
ci:
	$(MAKE) --no-print-directory -j4 ci-signoff-ufp ci-signoff-ufp_7200 ci-signoff-ufp_r2 ci-tests
	$(MAKE) --no-print-directory -j3 ci-place-ufp ci-place-ufp_7200 ci-place-ufp_r2

.PHONY: ci-signoff-ufp ci-signoff-ufp_7200 ci-signoff-ufp_r2 ci-tests
ci-signoff-ufp:
	$(SIGNOFF) run signoff/ufp.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out $(BUILD)/signoff/ci

ci-signoff-ufp_7200:
	$(SIGNOFF) run signoff/ufp_7200.toml --only lock,design,bench -j $(FLOW_THREADS) --out $(GRADE_7200)/signoff/ci

ci-signoff-ufp_r2:
	$(SIGNOFF) run signoff/ufp_r2.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out $(GRADE_R2)/signoff/ci

ci-tests:
	$(MAKE) --no-print-directory test
	$(MAKE) --no-print-directory replay-ram-sim
	$(MAKE) --no-print-directory repairs-sim header-gap-sim ring-race-sim replay-restart-sim
	$(MAKE_7200) repairs-sim header-gap-sim ring-race-sim replay-restart-sim
	$(MAKE_R2) repairs-sim header-gap-sim ring-race-sim replay-restart-sim

.PHONY: ci-place-ufp ci-place-ufp_7200 ci-place-ufp_r2
ci-place-ufp:
	$(MAKE) --no-print-directory place report
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early check-floorplan

ci-place-ufp_7200:
	$(MAKE_7200) place report
	$(MAKE_7200) equiv
	$(MAKE_7200) early check-floorplan

ci-place-ufp_r2:
	$(MAKE_R2) place report
	$(MAKE_R2) equiv
	$(MAKE_R2) early check-floorplan

# targets that sign-off does not measure, on the final layout
# A failed power step leaves no totals behind, so that the power target fails and the others still run.
targets: $(BUILD)/8_final.odb $(START_DEF) $(CLOCK_REPORT_DB) $(FLOORPLAN_DB)
	@$(MAKE) --no-print-directory power || rm -f $(BUILD)/power/idle.txt $(BUILD)/power/workload.txt
	@$(MAKE) --no-print-directory leakage || rm -f $(BUILD)/power/leakage_SS.txt
	BUILD=$(BUILD) GRADE=$(GRADE) LAYOUT_DEF=$(BUILD)/8_final.def START_DEF=$(START_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  IDLE_POWER=$(BUILD)/power/idle.txt WORKLOAD_POWER=$(BUILD)/power/workload.txt LEAKAGE_REPORT=$(BUILD)/power/leakage_SS.txt \
	  CLOCK_REPORT=$(CLOCK_REPORT) SPARES_USED=$(SPARES_USED) SPARE_MAP=$(SPARE_MAP) PYTHON=$(PYTHON) scripts/check_targets.sh

# the DDR5-7200 grade's build beside the base grade's
GRADE_7200 := $(BUILD)_7200
MAKE_7200 = $(MAKE) --no-print-directory BUILD=$(GRADE_7200) DESIGN=design_7200.json

# the derivative's build beside them
GRADE_R2 := $(BUILD)_r2
MAKE_R2 = $(MAKE) --no-print-directory BUILD=$(GRADE_R2) DESIGN=design_r2.json

.PHONY: synth-7200 synth-r2 signoff-grade signoff-ufp signoff-ufp_7200 signoff-ufp_r2
synth-7200:
	$(MAKE_7200) synth

synth-r2:
	$(MAKE_R2) synth

# The configurations name the release builds' files. Any other build gets copies that name its own.
SIGNOFF_CONFIG := $(if $(filter build/$(GRADE),$(BUILD)),signoff/$(GRADE).toml,$(BUILD)/signoff/$(GRADE).toml)
FINAL_SIM := SIM_NETLIST=$(BUILD)/8_final.v SIM_DIR=$(BUILD)/sim/final
# The grades' sign-off runs take turns, so that neither run's tools compete for cores with the other's
# and come near their time-outs.
SIGNOFF_LOCK := build/.signoff.lock

$(BUILD)/signoff/%.toml: signoff/%.toml
	@mkdir -p $(@D)
	sed 's|"build/$*/|"$(BUILD)/|' $< > $@

# the whole sign-off of one grade, followed by the project's own checks on the same build
signoff-grade: $(BUILD)/synth/ufp.v $(BUILD)/8_final.gds $(SIGNOFF_CONFIG)
	@failed=""; \
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full \
	  || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory targets || failed="$$failed targets"; \
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory scan-sim $(FINAL_SIM) || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory reset-sim $(FINAL_SIM) || failed="$$failed reset-sim"; \
	$(MAKE) --no-print-directory latency || failed="$$failed latency"; \
	$(MAKE) --no-print-directory status-sim || failed="$$failed status-sim"; \
	$(MAKE) --no-print-directory sram-gate-sim || failed="$$failed sram-gate-sim"; \
	$(MAKE) --no-print-directory restart-sim || failed="$$failed restart-sim"; \
	$(MAKE) --no-print-directory repairs-sim || failed="$$failed repairs-sim"; \
	$(MAKE) --no-print-directory header-gap-sim || failed="$$failed header-gap-sim"; \
	$(MAKE) --no-print-directory ring-race-sim || failed="$$failed ring-race-sim"; \
	$(MAKE) --no-print-directory replay-restart-sim || failed="$$failed replay-restart-sim"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory trial-paths TRIAL_LAYOUT=$(BUILD)/6_grt.odb TRIAL_SDC=$(FLOW_SDC) TRIAL_DIR=$(BUILD)/paths/grt \
	  && $(MAKE) --no-print-directory trial-paths TRIAL_LAYOUT=$(BUILD)/7_recover.odb TRIAL_SPEF=$(FINAL_SPEF) TRIAL_SDC=$(FLOW_SDC) \
	    TRIAL_DIR=$(BUILD)/paths/final TRIAL_BASE=$(BUILD)/paths/grt/paths.txt || failed="$$failed path-classes"; \
	if [ -n "$$failed" ]; then echo "signoff $(GRADE): failed:$$failed"; exit 1; fi
	@echo "signoff $(GRADE): sign-off and the own checks passed"

signoff-ufp:
	$(MAKE) --no-print-directory signoff-grade

signoff-ufp_7200:
	$(MAKE_7200) signoff-grade

signoff-ufp_r2:
	$(MAKE_R2) signoff-grade

# the three configurations, their layouts side by side
signoff:
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	@$(MAKE) --no-print-directory -j3 -k signoff-ufp signoff-ufp_7200 signoff-ufp_r2 \
	  || { echo "signoff: a configuration failed, see above"; exit 1; }
	@echo "signoff: the three configurations passed sign-off and the own checks"

FORCE:

.PHONY: cts grt route eco recover final gds power targets
