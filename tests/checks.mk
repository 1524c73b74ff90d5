# Project checks beside sign-off

CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS ?= 3
CHECKS_CPUS ?= 12-14
CHECKS_PIN ?= taskset -c $(CHECKS_CPUS)
SIGNOFF ?= signoff

# Final layouts and sign-off runs that the checks read; the ECO's checks name its own
$(foreach level,$(LEVELS),\
  $(eval CHECK_DEF_$(level) ?= $(BUILD)/$(level)/final.def)\
  $(eval CHECK_RUN_$(level) ?= $(BUILD)/signoff/$(level)))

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

# flat timing across the hierarchy
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_CORNERS := slow fast typical
FLAT_MODES := func shift
FLAT_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_TOP_NETLIST ?= $(BUILD)/maracas_alb/final.v
FLAT_BLOCK_NETLIST ?= $(BUILD)/alb_slice/final.v
FLAT_TOP_SPEF ?= $(BUILD)/maracas_alb/layout/extracted.spef
FLAT_BLOCK_SPEF ?= $(BUILD)/alb_slice/layout/extracted.spef
FLAT_MACRO_LIBS := $(sort $(MACRO_LIBS_alb_slice) $(MACRO_LIBS_maracas_alb))
FLAT_LIBS_slow = $(LIBS_SLOW) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast = $(LIBS_FAST) $(FLAT_MACRO_LIBS)
FLAT_LIBS_typical = $(LIBS_TYPICAL) $(FLAT_MACRO_LIBS)

# One corner and mode in a session of its own: $(call flat_session,CORNER,MODE)
define flat_session
echo "flat timing at $1 in $2"; \
FLAT_CORNER=$1 FLAT_MODE=$2 FLAT_REPORT_DIR=$(FLAT_DIR) FLAT_THREADS=$(CHECKS_THREADS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
  FLAT_SDC=constraints/maracas_alb/$2.sdc FLAT_INSTANCES='$(FLAT_INSTANCES)' \
  FLAT_LIBS='$(FLAT_LIBS_$1)' TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' \
  MACRO_LEFS='$(sort $(MACRO_LEFS_alb_slice) $(MACRO_LEFS_maracas_alb))' \
  $(CHECKS_PIN) $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$1.$2.log 2>&1 || failed="$$failed $1.$2"; \
grep -E '^(flat timing|corner=|FLAT TIMING)' $(FLAT_DIR)/$1.$2.log || tail -20 $(FLAT_DIR)/$1.$2.log; \
cat $(FLAT_DIR)/$1.$2.worst 2>/dev/null || true;
endef

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	@failed=; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode)))) \
	echo "flat timing summary (ps), netlists $(FLAT_TOP_NETLIST) and $(FLAT_BLOCK_NETLIST):"; \
	cat $(FLAT_DIR)/*.summary 2>/dev/null || true; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# summed IR drop at the clock cells of both levels
CLOCK_IR_LIMIT_PCT ?= 1.6
CLOCK_IR_TOP ?= $(CHECK_RUN_maracas_alb)
CLOCK_IR_SLICE ?= $(CHECK_RUN_alb_slice)
CLOCK_IR_LIBERTY ?= $(firstword $(LIBS_TYPICAL))

# Static IR of the routed top with each slice cell's power, from the slice's
# sign-off run, drawn at the slice's M5 to M6 vias next to the cell, and the
# slice's own M5 columns, M6 rows and those vias copied into the top, where
# sign-off's top run draws a slice's whole current at one node. OpenROAD
# solves it, as in sign-off; the router's own solver read the same grid 16%
# higher in the lumped control run.
IR_SPREAD_DIR ?= $(CHECKS_DIR)/ir_spread
IR_SLICE_CURRENT ?= spread
# Layers made almost ideal in a diagnosis run (make ir-spread IR_SPREAD_DIR=...
# IR_IDEAL_LAYERS='M8 V8 M9'); clock-ir refuses such a run
IR_IDEAL_LAYERS ?=
# Cells above which the run reads the drop on M5 to M9 with pins of no current
IR_PROBE_CELLS ?=
IR_SPREAD_SLICE_LEF ?= $(BUILD)/alb_slice/views/alb_slice.lef
IR_SPREAD_OUTPUTS := $(IR_SPREAD_DIR)/VDD.voltage.csv $(IR_SPREAD_DIR)/VSS.voltage.csv
IR_SPREAD_INPUTS := scripts/slice_currents.py flow/maracas_alb/ir_spread.tcl signoff/maracas_alb.power.toml \
  $(CHECK_DEF_alb_slice) $(CHECK_DEF_maracas_alb) $(IR_SPREAD_SLICE_LEF) \
  $(CLOCK_IR_SLICE)/power/instances.tsv $(CLOCK_IR_TOP)/power/instances.tsv

# One net in a session of its own: $(call ir_spread_session,NET)
define ir_spread_session
IR_THREADS=1 IR_NET=$1 IR_OUT=$(IR_SPREAD_DIR) IR_SLICE_CURRENT=$(IR_SLICE_CURRENT) \
  IR_IDEAL_LAYERS='$(IR_IDEAL_LAYERS)' IR_PROBE_CELLS='$(IR_PROBE_CELLS)' \
  IR_LEFS='$(TECH_LEF) $(SC_LEFS) $(sort $(MACRO_LEFS_alb_slice) $(MACRO_LEFS_maracas_alb)) $(IR_SPREAD_SLICE_LEF)' \
  IR_DEF=$(CHECK_DEF_maracas_alb) IR_TAPS=$(IR_SPREAD_DIR)/taps.tsv \
  IR_GRID=$(IR_SPREAD_DIR)/grid.tsv IR_GRID_VIAS=$(IR_SPREAD_DIR)/grid_vias.tsv \
  IR_TOP_POWER=$(CLOCK_IR_TOP)/power/instances.tsv IR_SOURCES=signoff/maracas_alb.power.toml \
  $(CHECKS_PIN) $(OPENROAD) -no_splash -exit flow/maracas_alb/ir_spread.tcl > $(IR_SPREAD_DIR)/$1.log 2>&1
endef

# Redo the run when the content of its inputs changes, without asking the
# flow to rebuild them
$(IR_SPREAD_DIR).inputs: FORCE
	$(call update_stamp,$(IR_SPREAD_INPUTS),$(IR_SLICE_CURRENT) $(FLAT_INSTANCES) $(IR_IDEAL_LAYERS) $(IR_PROBE_CELLS))

$(IR_SPREAD_OUTPUTS) &: $(IR_SPREAD_DIR).inputs
	@rm -rf $(IR_SPREAD_DIR)
	@mkdir -p $(IR_SPREAD_DIR)
	@echo "handing the slice cells' power to the vias of the slices' grid"
	@$(PYTHON) scripts/slice_currents.py --slice-def $(CHECK_DEF_alb_slice) \
	  --slice-lef $(IR_SPREAD_SLICE_LEF) --cell-lefs $(SC_LEFS) $(MACRO_LEFS_alb_slice) \
	  --slice-power $(CLOCK_IR_SLICE)/power/instances.tsv --top-def $(CHECK_DEF_maracas_alb) \
	  --instances $(FLAT_INSTANCES) --out $(IR_SPREAD_DIR)
	@echo "static IR of the top, $(IR_SLICE_CURRENT) slice current, VDD and VSS side by side"
	@start=$$(date +%s); \
	{ $(call ir_spread_session,VDD); } & vdd=$$!; \
	{ $(call ir_spread_session,VSS); } & vss=$$!; \
	failed=; wait $$vdd || failed="$$failed VDD"; wait $$vss || failed="$$failed VSS"; \
	for net in VDD VSS; do \
	  grep -E '^(u_slice|top.s own|[0-9]+ taps|Total power|Worstcase IR|Percentage|probe)' $(IR_SPREAD_DIR)/$$net.log; \
	  grep -qx "IR SPREAD DONE $$net $(IR_SLICE_CURRENT)" $(IR_SPREAD_DIR)/$$net.log || failed="$$failed $$net"; \
	done; \
	echo "IR of the top took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then \
	  for net in $$failed; do tail -20 $(IR_SPREAD_DIR)/$$net.log; done; \
	  echo "IR SPREAD FAIL:$$failed"; rm -f $(IR_SPREAD_OUTPUTS); exit 1; \
	fi

.PHONY: ir-spread
ir-spread: $(IR_SPREAD_OUTPUTS)

.PHONY: clock-ir
clock-ir: $(IR_SPREAD_OUTPUTS)
	@test -z "$(IR_IDEAL_LAYERS)" || { echo "CLOCK IR FAIL: IR_IDEAL_LAYERS is set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/clock_ir.py --top-run $(CLOCK_IR_TOP) --slice-run $(CLOCK_IR_SLICE) \
	  --top-def $(CHECK_DEF_maracas_alb) --slice-def $(CHECK_DEF_alb_slice) \
	  --instances $(FLAT_INSTANCES) --liberty $(CLOCK_IR_LIBERTY) --limit-pct $(CLOCK_IR_LIMIT_PCT) \
	  --spread-run $(IR_SPREAD_DIR) --report $(CHECKS_DIR)/clock_ir.tsv

# IR drop maps of each rail at the workload's power, from each level's sign-off run, and
# at 1.25 times that power, to which a static drop scales
IR_MAP_DIR := $(CHECKS_DIR)/ir_maps
# Read a level's outline from its final DEF: $(call def_outline,DEF)
def_outline = $(shell awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
  /^DIEAREA/ { printf "--width %.3f --height %.3f", $$7 / units, $$8 / units; exit }' $1 2>/dev/null)
IR_MAP_PIXEL_maracas_alb := --pixel 1.0

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@$(foreach level,$(LEVELS),\
	  test -n "$(call def_outline,$(CHECK_DEF_$(level)))" \
	    || { echo "no outline of $(level) in $(CHECK_DEF_$(level))"; exit 1; } && \
	  $(PYTHON) scripts/ir_map.py $(CHECK_RUN_$(level))/ir/VDD.voltage.csv $(IR_MAP_DIR)/$(level)_VDD.png \
	    --rail power $(call def_outline,$(CHECK_DEF_$(level))) $(IR_MAP_PIXEL_$(level)) && \
	  $(PYTHON) scripts/ir_map.py $(CHECK_RUN_$(level))/ir/VSS.voltage.csv $(IR_MAP_DIR)/$(level)_VSS.png \
	    --rail ground $(call def_outline,$(CHECK_DEF_$(level))) $(IR_MAP_PIXEL_$(level)) && \
	  $(PYTHON) scripts/ir_map.py $(CHECK_RUN_$(level))/ir/VDD.voltage.csv $(IR_MAP_DIR)/$(level)_VDD_1.25x.png \
	    --rail power --load-factor 1.25 $(call def_outline,$(CHECK_DEF_$(level))) $(IR_MAP_PIXEL_$(level)) && \
	  $(PYTHON) scripts/ir_map.py $(CHECK_RUN_$(level))/ir/VSS.voltage.csv $(IR_MAP_DIR)/$(level)_VSS_1.25x.png \
	    --rail ground --load-factor 1.25 $(call def_outline,$(CHECK_DEF_$(level))) $(IR_MAP_PIXEL_$(level)) &&) true

# SLVT share of the final layouts
.PHONY: check-slvt-final
check-slvt-final:
	@echo "SLVT share of the final layouts"
	$(PYTHON) scripts/check_slvt.py $(CHECK_DEF_alb_slice) $(CHECK_DEF_maracas_alb)

.PHONY: checks
checks: scan-shift flat-timing clock-ir ir-maps

# Rebuild both levels to GDS, sign them off, and run the project's checks on
# the final files. Every step runs, so that one run shows every failure. The
# slice is signed off before the top, whose levels check reads the slice's
# whole run. A sign-off step passes only on the verdict SIGNOFF PASS.
SIGNOFF_CHECKS ?= scan-shift check-clock-alb_slice check-clock-maracas_alb flat-timing clock-ir ir-maps \
  fourstate fourstate-netlist check-floorplan check-slvt-final
SIGNOFF_STEPS = build signoff-alb_slice signoff-maracas_alb $(SIGNOFF_CHECKS)
# Each whole run writes its figures to runs/signoff.csv, against which the
# next run is compared; commit that file with the run's record.
SIGNOFF_RUN_ARGS ?= --record

# Two runs side by side can each rewrite runs/signoff.csv, so after such a
# pair every recorded configuration must still have its rows there.
.PHONY: signoff
signoff:
	@mkdir -p $(CHECKS_DIR)
	@: > $(CHECKS_DIR)/signoff_steps.tsv
	@rm -f $(CHECKS_DIR)/signoff_step_*.tsv
	@for group in $(SIGNOFF_STEPS); do \
	  steps=$$(echo $$group | tr + ' '); \
	  echo "==== $$steps"; \
	  for step in $$steps; do \
	    { start=$$(date +%s); result=failed; \
	      $(MAKE) --no-print-directory signoff-step-$$step && result=passed; \
	      printf '%s\t%s\t%s\n' $$step $$result $$(( $$(date +%s) - start )) > $(CHECKS_DIR)/signoff_step_$$step.tsv; \
	    } 2>&1 | if [ "$$step" = "$$steps" ]; then cat; else sed -u "s/^/[$$step] /"; fi & \
	  done; \
	  wait; \
	  for step in $$steps; do \
	    cat $(CHECKS_DIR)/signoff_step_$$step.tsv 2>/dev/null || printf '%s\tfailed\t0\n' $$step; \
	    name=$${step#signoff-}; \
	    if [ "$$group" != "$$step" ] && [ "$$name" != "$$step" ] && [[ "$(SIGNOFF_RUN_ARGS)" == *--record* ]] \
	      && ! grep -q "^$$name," runs/signoff.csv; then \
	      echo "runs/signoff.csv holds no figures of $$name after the run" >&2; \
	      printf '%s\tfailed\t0\n' record-$$name; \
	    fi; \
	  done >> $(CHECKS_DIR)/signoff_steps.tsv; \
	done; \
	echo "==== summary"; \
	cat $(CHECKS_DIR)/signoff_steps.tsv; \
	test -z "$$(awk -F'\t' '$$2 != "passed"' $(CHECKS_DIR)/signoff_steps.tsv)"

signoff-step-build:
	$(MAKE) --no-print-directory routed views sram-libs

signoff-step-signoff-%: sram-libs
	@mkdir -p $(CHECKS_DIR)
	@code=0; $(SIGNOFF) run signoff/$*.toml -j $(CHECKS_THREADS) $(SIGNOFF_RUN_ARGS) --out $(BUILD)/signoff/$* \
	  2>&1 | tee $(CHECKS_DIR)/signoff_$*.log || code=$$?; \
	  verdict=$$(grep '^SIGNOFF ' $(CHECKS_DIR)/signoff_$*.log | tail -1); \
	  echo "sign-off of $* exit status $$code, verdict: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) test "$$code" = 0 ;; *) false ;; esac

signoff-step-%:
	$(MAKE) --no-print-directory $*

FLOW_HELP += \
  "  scan-shift-LEVEL     trace the chains of the level's netlist and shift a pattern through each" \
  "  scan-shift           both levels" \
  "  flat-timing          setup and hold of the flat block at every corner in both modes" \
  "  ir-spread            static IR of the routed top with each slice cell's current at its place" \
  "  clock-ir             IR drop at every clock cell, summed over both levels" \
  "  ir-maps              IR drop maps of each rail of both levels, from their sign-off runs" \
  "  check-slvt-final     SLVT share of both final layouts" \
  "  checks               the four checks above" \
  "  signoff              rebuild both levels to GDS, sign them off and run the checks (outside CI)"
