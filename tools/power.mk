# leakage, SRAM accesses and power breakdown of a final layout
# The layout, its activity dumps and the sign-off run are named here and never built, so that a
# build made in another make call is not redone. Their content goes into the stamps instead.
LEAKAGE_DB ?= $(BUILD)/8_final.odb
LEAKAGE_CORNERS := SS TT
SRAM_NETLIST ?= $(BUILD)/8_final.v
SRAM_VIEWS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SIGNOFF_POWER_DIR ?= $(BUILD)/signoff/full
BREAKDOWN_DEF ?= $(BUILD)/8_final.def
POWER_LIMITS ?= signoff/$(GRADE).limits.toml
BREAKDOWN_FILES = $(SIGNOFF_POWER_DIR)/report.json $(SIGNOFF_POWER_DIR)/power/instances.tsv $(BREAKDOWN_DEF)

define named_stamp
	@mkdir -p $(@D)
	@for file in $(2); do test -f "$$file" || { echo "$(3): no file '$$file'"; exit 1; }; done
	@{ sha256sum $(filter-out FORCE,$^) $(2); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: leakage sram-accesses power-breakdown

leakage: $(LEAKAGE_CORNERS:%=$(BUILD)/power/leakage_%.txt)

$(LEAKAGE_CORNERS:%=$(BUILD)/stamps/leakage-%): $(BUILD)/stamps/leakage-%: scripts/leakage_report.tcl scripts/leakage.tcl \
  flow/settings.tcl FORCE
	$(call named_stamp,$* $(PNR_VERSION),$(LEAKAGE_DB),leakage)

$(LEAKAGE_CORNERS:%=$(BUILD)/power/leakage_%.txt): $(BUILD)/power/leakage_%.txt: $(BUILD)/stamps/leakage-%
	@mkdir -p $(@D) $(BUILD)/logs
	FLOW_IN=$(LEAKAGE_DB) FLOW_OUT=$@ FLOW_CORNER=$* FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR) -exit scripts/leakage_report.tcl > $(BUILD)/logs/leakage_$*.log 2>&1 || { tail -30 $(BUILD)/logs/leakage_$*.log; exit 1; }
	@grep -q "^leakage_total " $@ || { echo "leakage: no total in $@"; exit 1; }
	@echo "leakage $*: $$(sed -n 's/^cells_total //p' $@) cells, $$(sed -n 's/^leakage_total //p' $@) W"

# clock edges and accesses of each SRAM clock pin over the power runs' dumps
sram-accesses: $(POWER_RUNS:%=$(BUILD)/power/sram_%.txt)

$(POWER_RUNS:%=$(BUILD)/stamps/sram-%): $(BUILD)/stamps/sram-%: scripts/sram_accesses.py $(SRAM_VIEWS) FORCE
	$(call named_stamp,$*,$(SRAM_NETLIST) $(BUILD)/power/$*.vcd,sram-accesses)

$(POWER_RUNS:%=$(BUILD)/power/sram_%.txt): $(BUILD)/power/sram_%.txt: $(BUILD)/stamps/sram-%
	@mkdir -p $(@D) $(BUILD)/logs
	$(PYTHON) scripts/sram_accesses.py $(SRAM_NETLIST) $(BUILD)/power/$*.vcd --liberty $(SRAM_VIEWS) \
	  > $@.new 2> $(BUILD)/logs/sram_$*.log || { rm -f $@.new; cat $(BUILD)/logs/sram_$*.log; exit 1; }
	@mv $@.new $@
	@cat $@

power-breakdown: $(BUILD)/power/breakdown.rst

$(BUILD)/stamps/power-breakdown: scripts/power_breakdown.py scripts/design_files.py $(POWER_LIMITS) \
  $(LEAKAGE_CORNERS:%=$(BUILD)/power/leakage_%.txt) FORCE
	$(call named_stamp,$(SIGNOFF_POWER_DIR),$(BREAKDOWN_FILES),power-breakdown)

$(BUILD)/power/breakdown.rst: $(BUILD)/stamps/power-breakdown
	@mkdir -p $(@D) $(BUILD)/logs
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_POWER_DIR) --def $(BREAKDOWN_DEF) --limits $(POWER_LIMITS) \
	  --leakage $(LEAKAGE_CORNERS:%=$(BUILD)/power/leakage_%.txt) -o $@ > $(BUILD)/logs/power_breakdown.log 2>&1 \
	  || { cat $(BUILD)/logs/power_breakdown.log; exit 1; }
	@echo "power breakdown: $@"
