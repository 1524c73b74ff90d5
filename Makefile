# MARACAS-ALB build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
LEVELS := alb_slice maracas_alb
PYTHON ?= python3
SIGNOFF_HOME ?= /opt/signoff

include tools/tools.mk
include flow/platform.mk

# sources of each level
RTL_COMMON = rtl/alb_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_alb_slice = $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_maracas_alb = $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/alb_slice.sv
BLACKBOX_alb_slice :=
BLACKBOX_maracas_alb := alb_slice
CLOCKS_alb_slice := clk
CLOCKS_maracas_alb := clk hclk

# constraints and synthesis results of each level
$(foreach level,$(LEVELS),\
  $(eval SDC_FUNC_$(level) := constraints/$(level)/func.sdc)\
  $(eval SDC_SHIFT_$(level) := constraints/$(level)/shift.sdc)\
  $(eval SDC_PARTS_$(level) := $(sort $(wildcard constraints/$(level)/*.sdc)))\
  $(eval SYNTH_DIR_$(level) := $(BUILD)/$(level)/synth)\
  $(eval SYNTH_NETLIST_$(level) := $(BUILD)/$(level)/synth/$(level).v)\
  $(eval SYNTH_SDC_$(level) := $(BUILD)/$(level)/synth/$(level).sdc)\
  $(eval SYNTH_SHIFT_SDC_$(level) := $(BUILD)/$(level)/synth/$(level)_shift.sdc))
export SYNTH_NETLIST_alb_slice SYNTH_NETLIST_maracas_alb
export SYNTH_SDC_alb_slice SYNTH_SDC_maracas_alb

# Stages are redone when the content of their inputs changes, not their dates.
# A stage's stamp holds the hash of its input files and settings, and is
# rewritten only when that hash changes: $(call update_stamp,FILES,SETTINGS)
define update_stamp
$(shell mkdir -p $(@D))$(file >$@.settings,$2)
@{ sha256sum $1; cat $@.settings; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

.PHONY: FORCE
FORCE:

# SRAM views with the specification's power
define sram_lib_rule
$(MACRO_POWER_LIB_DIR)/$1.lib: scripts/scale_sram_liberty.py flow/platform.mk
	@mkdir -p $$(@D)
	$(PYTHON) scripts/scale_sram_liberty.py $(KIT_LIB_DIR)/$1.lib --power-mw $(MACRO_POWER_MW_$1) \
	  --frequency-ghz $(MACRO_FREQUENCY_GHZ) --output $$@
endef
$(foreach macro,$(sort $(MACROS_alb_slice) $(MACROS_maracas_alb)),$(eval $(call sram_lib_rule,$(macro))))

.PHONY: sram-libs
sram-libs: $(foreach level,$(LEVELS),$(MACRO_POWER_LIBS_$(level)))

# synthesis of one level
define synth_rules
$(SYNTH_DIR_$1)/inputs.sha256: FORCE
	$$(call update_stamp,$(RTL_$1) $(SDC_PARTS_$1) tools/synth.tcl tools/synth_summary.py tools/tools.mk \
	  flow/platform.mk scripts/flatten_sdc.py,$(SYNTH_VERSION) $(call synth_command,$1,$(SYNTH_DIR_$1)))

$(SYNTH_NETLIST_$1) $(SYNTH_SDC_$1) $(SYNTH_SHIFT_SDC_$1) &: $(SYNTH_DIR_$1)/inputs.sha256
	@echo "synthesizing $1"
	@rm -rf $(SYNTH_DIR_$1)/stages
	@$(call synth_command,$1,$(SYNTH_DIR_$1)) > $(SYNTH_DIR_$1)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR_$1)/synth.log; echo "synthesis of $1 failed, see $(SYNTH_DIR_$1)/synth.log"; exit 1; }
	@test -s $(SYNTH_NETLIST_$1) || { echo "synthesis of $1 wrote no netlist"; exit 1; }
	@$(PYTHON) scripts/flatten_sdc.py $(SDC_FUNC_$1) --output $(SYNTH_SDC_$1)
	@$(PYTHON) scripts/flatten_sdc.py $(SDC_SHIFT_$1) --output $(SYNTH_SHIFT_SDC_$1)
	@$(synth_summary_command) $1 $(SYNTH_DIR_$1) | tee $(SYNTH_DIR_$1)/summary.txt

.PHONY: synth-$1
synth-$1: $(SYNTH_NETLIST_$1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# equivalence of the synthesized netlist with the RTL
define equivalence_rules
.PHONY: equivalence-$1
equivalence-$1: $(SYNTH_NETLIST_$1)
	@$(call equivalence_command,$1,$(SYNTH_DIR_$1),$(SYNTH_NETLIST_$1),$(BUILD)/$1/equivalence)
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

.PHONY: synth equivalence
synth: $(addprefix synth-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))

# layout stages of the flow
-include flow/stages.mk
-include flow/route.mk
-include flow/handoff.mk
-include ci.mk
-include tests/checks.mk
-include tests/bench/bench.mk

# Murphi ordering models, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi

.PHONY: help
help:
	@echo "Targets:"
	@echo "  synth-alb_slice      synthesize the slice into $(SYNTH_NETLIST_alb_slice)"
	@echo "  synth-maracas_alb    synthesize the top, with the slice as a hardened block"
	@echo "  synth                both levels"
	@echo "  equivalence-alb_slice prove the slice netlist equal to its RTL"
	@echo "  equivalence-maracas_alb prove the top netlist equal to its RTL"
	@echo "  equivalence          both levels"
	@echo "  sram-libs            SRAM views with the specification's power, in $(MACRO_POWER_LIB_DIR)"
	@echo "  model                run the Murphi ordering models (about 15 minutes)"
	@echo "  help                 this list"
	@$(if $(FLOW_HELP),printf '%s\n' $(FLOW_HELP),true)
