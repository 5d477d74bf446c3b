BUILD ?= build/ufp
TRACKED_FLITS ?=
FLOW_THREADS ?= 4
FLOW_SDC ?= constraints/ufp_func.sdc
# folder of sign-off's SPEF files (SS.spef, FF.spef) of this routed layout, for the ECO's first round
FLOW_PARASITICS ?=
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
export TMPDIR ?= /tmp
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

DESIGN ?= design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["files"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["files"])')
MODEL_FILES := $(wildcard sim/macros/*.sv sim/cells/*.sv)
SIM_NETLIST ?= $(BUILD)/sim/ufp.v
# the routed database that the eco stage repairs, the placed one whose log names the scan chains, and
# the start of the size check; an ECO build takes them from elsewhere
ROUTED_DB ?= $(BUILD)/7_route.odb
PLACED_DB ?= $(BUILD)/4_place.odb
START_DEF ?= $(BUILD)/3_pdn.def
FLOORPLAN_DEF ?= $(BUILD)/1_floorplan.def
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
# the build of ECO 2 and its patched sources
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
# hand-off views and the clock tree report, of the ECO's layout
HANDOFF_DB ?= $(ECO2)/8_final.odb
HANDOFF_GDS ?= $(ECO2)/8_final.gds
HANDOFF_NETLIST ?= $(ECO2)/8_final.v
SIM_CELLS := $(BUILD)/sim/cells.v
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/platform.tcl flow/settings.tcl

.PHONY: all synth floorplan scan pdn place report image image-routed image-eco2 equiv early spare-map check-floorplan bench scan-sim reset-sim model test ci signoff FORCE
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
	$(call stamp,$(TRACKED_FLITS) $(SYNTH_VERSION))

$(BUILD)/stamps/floorplan: $(BUILD)/synth/ufp.v flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(FLOW_THREADS) $(PNR_VERSION))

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

# ECO 2, the error window's reset value, metal-only on the final database of release 1.3
# The patch applies to a copy of the RTL, the testbench and the model. A make of its own synthesizes
# the copy in $(ECO2) and wires spare cells into the released layout, in place of every stage from
# floorplan to final. The spare pins are those of $(ECO2_SPARES), which that make derives again from
# both netlists and holds to the committed file.
ECO2_SPARES := eco/eco2_spares.csv
MODEL_FILE := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["model"])')
ECO2_SOURCES := $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILE)
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) DESIGN=$(ECO2_SRC)/design.json \
  METAL_ECO_BASE=$(BUILD)/8_final.odb METAL_ECO_SPARES=$(ECO2_SPARES) RELEASED_NETLIST=$(BUILD)/8_final.v \
  RELEASED_DEF=$(BUILD)/8_final.def PLACED_DB=$(BUILD)/4_place.odb START_DEF=$(BUILD)/3_pdn.def \
  FLOORPLAN_DEF=$(BUILD)/1_floorplan.def FLOORPLAN_DB=$(BUILD)/1_floorplan.odb FINAL_SPEF=$(ECO2)/8_final.spef \
  CLOCK_REPORT=$(ECO2)/reports/8_final_clock.rpt CLOCK_REPORT_DB=$(ECO2)/8_final.odb SPARES_USED=$(ECO2_SPARES) \
  EQUIV_HINTS=
ECO2_FILES := $(ECO2)/synth/ufp.v $(ECO2)/8_final.odb $(ECO2)/8_final.def $(ECO2)/8_final.v $(ECO2)/8_final.gds \
  $(ECO2)/8_final.spef

.PHONY: eco2 eco2-source eco2-spares
eco2-source: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: eco/eco2.patch $(DESIGN) $(ECO2_SOURCES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_SOURCES) $(ECO2_SRC)
	patch -p1 -s -d $(ECO2_SRC) < eco/eco2.patch
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); copy = lambda f: sys.argv[2] + "/" + f; \
	  d["files"] = [copy(f) for f in d["files"]]; d["bench"]["files"] = [copy(f) for f in d["bench"]["files"]]; \
	  d["model"] = copy(d["model"]); json.dump(d, sys.stdout, indent=2)' $(DESIGN) $(ECO2_SRC) > $@

eco2: $(ECO2_SRC)/design.json $(BUILD)/8_final.odb $(BUILD)/8_final.v
	$(ECO2_MAKE) gds

$(ECO2_FILES): eco2 ;

# The ECO's testbench must fail on release 1.3's final netlist, in these runs with these messages.
ECO2_BENCH_FILES := $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))
ECO2_RELEASED_RUNS := reset_ring reset_core poison
ECO2_MISS_reset_ring := WINDOW reads 36 after a ring reset, expected the reset value 42
ECO2_MISS_reset_core := core works with WINDOW 36 after a core reset, before the ring sends its set, expected the reset value 42
ECO2_MISS_poison := verdict 28 cycles after the first read not carried

# the committed spare pins, derived anew
eco2-spares: $(ECO2_SRC)/design.json $(BUILD)/8_final.odb $(BUILD)/8_final.v
	$(ECO2_MAKE) $(ECO2)/eco_spares.csv
	cp $(ECO2)/eco_spares.csv $(ECO2_SPARES)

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
	@cmp -s $^ || { echo "$(METAL_ECO_SPARES) is not what the derivation gives now ($<): make eco2-spares"; exit 1; }
	touch $@

# pictures of the placed and the routed design
image: $(BUILD)/ufp.png
image-routed: $(BUILD)/ufp_routed.png

$(BUILD)/ufp.png: $(BUILD)/4_place.odb flow/image.tcl
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(BUILD)/4_place.def FLOW_OUT=$@ openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1

$(BUILD)/ufp_routed.png: $(BUILD)/8_final.odb flow/image.tcl
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(BUILD)/8_final.def FLOW_OUT=$@ openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image_routed.log 2>&1

# the ECO's area of the final layout with only the used spares' nets wired, around the ring node and the
# configuration registers
ECO2_IMAGE_AREA := 118 68 168 112
image-eco2: $(ECO2)/eco2_wires.png

$(ECO2)/eco2_wires.png: $(ECO2)/8_final.def $(ECO2_SPARES) scripts/eco_wires_def.py flow/image.tcl
	@mkdir -p $(ECO2)/logs
	$(PYTHON) scripts/eco_wires_def.py $(ECO2)/8_final.def --used $(ECO2_SPARES) -o $(ECO2)/eco2_wires.def
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(ECO2)/eco2_wires.def FLOW_OUT=$@ FLOW_AREA="$(ECO2_IMAGE_AREA)" \
	  openroad -no_init -exit flow/image.tcl > $(ECO2)/logs/image_eco2.log 2>&1

# sign-off's early checks on the placed design
early: $(BUILD)/4_place.odb
	$(SIGNOFF) run signoff/ufp.toml --early $(BUILD)/4_place.def -j $(FLOW_THREADS) --out $(BUILD)/signoff/early

# the spare map that a metal-only ECO starts from, written from the final layout and committed
spare-map: $(BUILD)/8_final.odb
	$(PYTHON) scripts/spare_map.py $(BUILD)/8_final.def -o doc/spare_map.csv

check-floorplan: $(BUILD)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/4_place.def

test:
	$(PYTHON) -m pytest -q tests

# protocol models, outside CI
MODEL_TARGETS :=
-include model/murphi/model.mk

model: $(MODEL_TARGETS)
	@test -n "$(MODEL_TARGETS)" || { echo "model: model/murphi/model.mk names no model"; exit 1; }

# what CI runs
ci:
	$(SIGNOFF) run signoff/ufp.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out $(BUILD)/signoff/ci
	$(MAKE) eco2-source
	$(SIGNOFF) run signoff/ufp_eco2.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out $(ECO2)/signoff/ci
	$(MAKE) test
	$(MAKE) place report
	$(MAKE) equiv
	$(MAKE) early check-floorplan

# targets that sign-off does not measure, on the final layout
# A failed power step leaves no totals behind, so that the power target fails and the others still run.
targets: $(BUILD)/8_final.odb $(START_DEF) $(CLOCK_REPORT_DB) $(FLOORPLAN_DB)
	@$(MAKE) --no-print-directory power || rm -f $(BUILD)/power/idle.txt $(BUILD)/power/workload.txt
	@$(MAKE) --no-print-directory leakage || rm -f $(BUILD)/power/leakage_SS.txt
	BUILD=$(BUILD) LAYOUT_DEF=$(BUILD)/8_final.def START_DEF=$(START_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  IDLE_POWER=$(BUILD)/power/idle.txt WORKLOAD_POWER=$(BUILD)/power/workload.txt LEAKAGE_REPORT=$(BUILD)/power/leakage_SS.txt \
	  CLOCK_REPORT=$(CLOCK_REPORT) SPARES_USED=$(SPARES_USED) PYTHON=$(PYTHON) scripts/check_targets.sh

# the whole sign-off of release 1.3 and then of ECO 2, each followed by the project's own checks on the
# same build
# The configurations name the release build's files. Any other build gets copies that name its own.
SIGNOFF_CONFIG := $(if $(filter build/ufp,$(BUILD)),signoff/ufp.toml,$(BUILD)/signoff/ufp.toml)
ECO2_CONFIG := $(if $(filter build/ufp,$(BUILD)),signoff/ufp_eco2.toml,$(BUILD)/signoff/ufp_eco2.toml)
FINAL_SIM := SIM_NETLIST=$(BUILD)/8_final.v SIM_DIR=$(BUILD)/sim/final
ECO2_SIM := SIM_NETLIST=$(ECO2)/8_final.v SIM_DIR=$(ECO2)/sim/final

$(BUILD)/signoff/%.toml: signoff/%.toml
	@mkdir -p $(@D)
	sed 's|"build/ufp/|"$(BUILD)/|' $< > $@

# the spare check on the ECO's layout with one used pin left out of the ECO's file, which must fail
.PHONY: eco2-spares-fault
eco2-spares-fault: $(ECO2)/8_final.def
	@mkdir -p $(ECO2)/faults
	grep -v '^$(ECO2_FAULT_ROW)' $(ECO2_SPARES) > $(ECO2)/faults/spares_missing.csv
	@! cmp -s $(ECO2_SPARES) $(ECO2)/faults/spares_missing.csv || { echo "eco2-spares-fault: no row left out"; exit 1; }
	$(PYTHON) scripts/check_spares.py $(ECO2)/8_final.def --start $(BUILD)/1_floorplan.def --map doc/spare_map.csv \
	  --used $(ECO2)/faults/spares_missing.csv > $(ECO2)/faults/spares_missing.log 2>&1; \
	  test $$? -eq 1 || { cat $(ECO2)/faults/spares_missing.log; echo "eco2-spares-fault: the check did not fail"; exit 1; }
	@grep "^MISS" $(ECO2)/faults/spares_missing.log
ECO2_FAULT_ROW := $(shell sed -n '3s/,.*//p' $(ECO2_SPARES) 2>/dev/null),B,

signoff: $(BUILD)/synth/ufp.v $(BUILD)/8_final.gds $(SIGNOFF_CONFIG) $(ECO2_CONFIG)
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory targets || failed="$$failed targets"; \
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory scan-sim $(FINAL_SIM) || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory reset-sim $(FINAL_SIM) || failed="$$failed reset-sim"; \
	$(MAKE) --no-print-directory latency || failed="$$failed latency"; \
	$(MAKE) --no-print-directory status-sim || failed="$$failed status-sim"; \
	$(MAKE) --no-print-directory sram-gate-sim || failed="$$failed sram-gate-sim"; \
	$(MAKE) --no-print-directory restart-sim || failed="$$failed restart-sim"; \
	$(MAKE) --no-print-directory eco2 || failed="$$failed eco2-layout"; \
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(ECO2)/signoff/full || failed="$$failed eco2-sign-off"; \
	$(ECO2_MAKE) equiv EQUIV_STAGE=final || failed="$$failed eco2-equiv"; \
	$(ECO2_MAKE) targets || failed="$$failed eco2-targets"; \
	$(MAKE) --no-print-directory eco2-spares-fault || failed="$$failed eco2-spares-fault"; \
	$(ECO2_MAKE) scan-sim $(ECO2_SIM) || failed="$$failed eco2-scan-sim"; \
	$(ECO2_MAKE) reset-sim $(ECO2_SIM) || failed="$$failed eco2-reset-sim"; \
	$(ECO2_MAKE) latency || failed="$$failed eco2-latency"; \
	$(ECO2_MAKE) status-sim || failed="$$failed eco2-status-sim"; \
	$(ECO2_MAKE) sram-gate-sim || failed="$$failed eco2-sram-gate-sim"; \
	$(ECO2_MAKE) restart-sim || failed="$$failed eco2-restart-sim"; \
	$(MAKE) --no-print-directory bench-released || failed="$$failed eco2-bench-released"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
	@echo "signoff: both sign-offs and the own checks on both builds passed, the ECO's testbench fails on 1.3 as it must"

FORCE:

.PHONY: cts grt route eco recover final gds power targets
