# Project checks beside sign-off

CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS ?= 3
CHECKS_CPUS ?= 12-14
CHECKS_PIN ?= taskset -c $(CHECKS_CPUS)
SIGNOFF ?= signoff

# Netlist of a level written from its stitched, placed database, for a level
# that is not routed yet. It is written again when the database is newer.
$(CHECKS_DIR)/%/place.v: FORCE
	@database=$(BUILD)/$*/layout/place.odb; \
	test -s $$database || { echo "no placed database of $* at $$database"; exit 1; }; \
	if [ ! -s $@ ] || [ $$database -nt $@ ]; then \
	  echo "writing the netlist of $* from $$database"; \
	  mkdir -p $(@D); \
	  CHECKS_DATABASE=$$database CHECKS_NETLIST=$@ $(CHECKS_PIN) $(PNR) tests/scan/write_netlist.tcl \
	    > $(@D)/place.v.log 2>&1 || { tail -20 $(@D)/place.v.log; exit 1; }; \
	fi

# scan shift simulation
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_SEED ?= 1
SCAN_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
$(foreach level,$(LEVELS),\
  $(eval SCAN_NETLIST_$(level) ?= $(if $(wildcard $(BUILD)/$(level)/final.v),$(BUILD)/$(level)/final.v,$(CHECKS_DIR)/$(level)/place.v)))
SCAN_MODELS_alb_slice := $(MACROS_alb_slice:%=rtl/models/%.sv)
SCAN_MODELS_maracas_alb := $(patsubst %,rtl/models/%.sv,$(sort $(MACROS_alb_slice) $(MACROS_maracas_alb)))
SCAN_NETLISTS_alb_slice = $(SCAN_NETLIST_alb_slice)
SCAN_NETLISTS_maracas_alb = $(SCAN_NETLIST_alb_slice) $(SCAN_NETLIST_maracas_alb)
SCAN_OPTIONS_alb_slice = --expect-chains 4
SCAN_OPTIONS_maracas_alb = --expect-chains 20 --block alb_slice=$(SCAN_NETLIST_alb_slice) \
  --chain-clock 'scan_in[19]=hclk'

# Trace the chains of a level, then shift a pattern through all of them
define scan_rules
.PHONY: scan-shift-$1
scan-shift-$1: private TOOL_THREADS = $(CHECKS_THREADS)
scan-shift-$1: $(filter $(CHECKS_DIR)/%,$(SCAN_NETLISTS_$1))
	@echo "scan shift simulation of $1 on $(SCAN_NETLIST_$1)"
	@rm -rf $(SCAN_DIR)/$1
	@mkdir -p $(SCAN_DIR)/$1
	@$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST_$1) --top $1 $(SCAN_OPTIONS_$1) \
	  --cell-models $(SCAN_CELL_MODELS) $(addprefix --macro-model ,$(SCAN_MODELS_$1)) \
	  --out $(SCAN_DIR)/$1 --files tests/scan/alb_scan_tb.sv | tee $(SCAN_DIR)/$1/trace.log
	@code=0; $(CHECKS_PIN) $$(call fourstate_netlist_command,$(SCAN_DIR)/$1/files.f,alb_scan_tb,$(SCAN_SEED)) \
	  > $(SCAN_DIR)/$1/sim.log 2>&1 || code=$$$$?; \
	  cat $(SCAN_DIR)/$1/sim.log; \
	  echo "simulator exit status $$$$code"; \
	  test "$$$$code" = 0 && grep -qx 'SCAN PASS' $(SCAN_DIR)/$1/sim.log \
	    && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/$1/sim.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

.PHONY: scan-shift
scan-shift: $(addprefix scan-shift-,$(LEVELS))

FLOW_HELP += \
  "  scan-shift-LEVEL     trace the chains of the level's netlist and shift a pattern through each" \
  "  scan-shift           both levels"
