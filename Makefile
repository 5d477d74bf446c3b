BUILD ?= build/ufp
TRACKED_FLITS ?=
FLOW_THREADS ?= 4
FLOW_SDC ?= constraints/ufp_func.sdc
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
MODEL_FILES := $(wildcard sim/macros/*.sv sim/cells/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/platform.tcl flow/settings.tcl

.PHONY: all synth floorplan scan pdn place report image equiv early check-floorplan bench model test ci signoff FORCE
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

$(BUILD)/stamps/bench: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) design.json FORCE
	$(call stamp,$(SIM_VERSION))

$(BUILD)/stamps/equiv-synth: $(BUILD)/equiv/synth/in/net.v $(RTL_FILES) FORCE
	$(call stamp,$(TRACKED_FLITS) $(EQUIV_VERSION))

$(BUILD)/stamps/equiv-place: $(BUILD)/equiv/place/in/net.v $(RTL_FILES) FORCE
	$(call stamp,$(TRACKED_FLITS) $(EQUIV_VERSION))

include tools/tools.mk

# stages
synth: $(BUILD)/synth/ufp.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
report: $(BUILD)/reports/placed.rpt
	@head -3 $<
bench: $(BUILD)/bench/pass

# picture of the placed design
image: $(BUILD)/ufp.png

$(BUILD)/ufp.png: $(BUILD)/4_place.odb flow/image.tcl
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(BUILD)/4_place.def FLOW_OUT=$@ openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1

# sign-off's early checks on the placed design
early: $(BUILD)/4_place.odb
	$(SIGNOFF) run signoff/ufp.toml --early $(BUILD)/4_place.def -j $(FLOW_THREADS) --out $(BUILD)/signoff/early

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
	$(SIGNOFF) run signoff/ufp.toml --only lock,design,bench,mutants -j $(FLOW_THREADS) --out $(BUILD)/signoff/ci
	$(MAKE) test
	$(MAKE) place report
	$(MAKE) equiv
	$(MAKE) early check-floorplan

# the whole sign-off
signoff:
	$(SIGNOFF) run signoff/ufp.toml

FORCE:
