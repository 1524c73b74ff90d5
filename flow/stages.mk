# Layout stages: floorplan, power grid and placement of each level
#
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it, under build/<level>/layout. A stage is redone when the hash of
# its inputs changes (update_stamp in the Makefile). Every stage reads the
# level's constraints again, so they count among its inputs.

# The router's command line, PNR, comes from tools/tools.mk. Runs are pinned to
# fixed cores so that they repeat.
PNR_THREADS ?= 8
PNR_CPUS ?= 0-7
PIN_CPUS ?= taskset -c $(PNR_CPUS)
OPENROAD ?= openroad

FLOORPLAN_SCRIPTS := flow/common/setup.tcl flow/common/floorplan.tcl flow/scan/swap.tcl
PDN_SCRIPTS := flow/common/setup.tcl flow/common/pdn.tcl
PLACE_SCRIPTS := flow/common/setup.tcl flow/common/place.tcl flow/scan/stitch.tcl

$(foreach level,$(LEVELS),$(eval LAYOUT_DIR_$(level) := $(BUILD)/$(level)/layout))

# the slice's abstract, which the top reads as a block
ABSTRACT_DIR := $(LAYOUT_DIR_alb_slice)/abstract
ABSTRACT_CORNERS := slow fast typical
ABSTRACT_LEF := $(ABSTRACT_DIR)/alb_slice.lef
ABSTRACT_LIBS := $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/alb_slice_$(corner).lib)

# views that each level's sessions read
LAYOUT_LEFS_alb_slice := $(MACRO_LEFS_alb_slice)
LAYOUT_LEFS_maracas_alb := $(MACRO_LEFS_maracas_alb) $(ABSTRACT_LEF)
LAYOUT_BLOCK_LIBS_alb_slice :=
$(foreach corner,$(ABSTRACT_CORNERS),\
  $(eval LAYOUT_BLOCK_LIBS_maracas_alb_$(corner) := $(ABSTRACT_DIR)/alb_slice_$(corner).lib))

# Environment of a level's sessions: $(call layout_env,LEVEL)
layout_env = LEVEL=$1 RESULTS=$(LAYOUT_DIR_$1) \
  PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' SC_LEFS='$(SC_LEFS)' \
  MACRO_LEFS='$(LAYOUT_LEFS_$1)' \
  LIBS_SLOW='$(LIBS_SLOW) $(MACRO_LIBS_$1) $(LAYOUT_BLOCK_LIBS_$1_slow)' \
  LIBS_FAST='$(LIBS_FAST) $(MACRO_LIBS_$1) $(LAYOUT_BLOCK_LIBS_$1_fast)' \
  LIBS_TYPICAL='$(LIBS_TYPICAL) $(MACRO_LIBS_$1) $(LAYOUT_BLOCK_LIBS_$1_typical)' \
  DONT_USE_CELLS='$(DONT_USE)' \
  NETLIST=$(SYNTH_NETLIST_$1) SDC_FUNC=$(SYNTH_SDC_$1) \
  PNR_THREADS=$(PNR_THREADS)

# Run one script of a level, its log beside its results: $(call run_layout,LEVEL,SCRIPT,LOG,EXTRA_ENV)
define run_layout
@test -n "$(PNR)" || { echo "PNR, the router's command line, is not set (tools/tools.mk)"; exit 1; }
@echo "layout $1: $2"
@mkdir -p $(dir $3)
@$(call layout_env,$1) $4 $(PIN_CPUS) $(PNR) $2 > $3 2>&1 \
  || { tail -30 $3; echo "layout $1: $2 failed, see $3"; exit 1; }
endef

# Draw a stage's DEF: $(call draw_layout,LEVEL,STAGE)
draw_layout = $(call layout_env,$1) $(PYTHON) scripts/layout_picture.py \
  $(LAYOUT_DIR_$1)/$2.def $(LAYOUT_DIR_$1)/$2.png

# Report region utilization and free tracks of a stage: $(call report_regions,LEVEL,STAGE)
report_regions = $(call layout_env,$1) $(PYTHON) scripts/region_report.py \
  $(LAYOUT_DIR_$1)/$2.def $(LAYOUT_DIR_$1)/floorplan.regions.json \
  > $(LAYOUT_DIR_$1)/$2.regions.txt && cat $(LAYOUT_DIR_$1)/$2.regions.txt

# Stages of one level: $(call layout_rules,LEVEL,FLOORPLAN_INPUTS)
define layout_rules
$(LAYOUT_DIR_$1)/floorplan.inputs: FORCE $(SYNTH_NETLIST_$1) $(SYNTH_SDC_$1) $2
	$$(call update_stamp,$(SYNTH_NETLIST_$1) $(SYNTH_SDC_$1) $2 $(FLOORPLAN_SCRIPTS) \
	  flow/$1/floorplan.tcl flow/platform.mk,$(call layout_env,$1) $(PNR))

$(LAYOUT_DIR_$1)/floorplan.odb: $(LAYOUT_DIR_$1)/floorplan.inputs
	$$(call run_layout,$1,flow/$1/floorplan.tcl,$(LAYOUT_DIR_$1)/floorplan.log)
	@$(call report_regions,$1,floorplan)
	@$(call draw_layout,$1,floorplan)

$(LAYOUT_DIR_$1)/pdn.inputs: FORCE $(LAYOUT_DIR_$1)/floorplan.odb
	$$(call update_stamp,$(LAYOUT_DIR_$1)/floorplan.odb $(SYNTH_SDC_$1) $(PDN_SCRIPTS) flow/$1/pdn.tcl,)

$(LAYOUT_DIR_$1)/pdn.odb: $(LAYOUT_DIR_$1)/pdn.inputs
	$$(call run_layout,$1,flow/$1/pdn.tcl,$(LAYOUT_DIR_$1)/pdn.log)
	@$(call report_regions,$1,pdn)
	@$(call draw_layout,$1,pdn)

$(LAYOUT_DIR_$1)/place.inputs: FORCE $(LAYOUT_DIR_$1)/pdn.odb
	$$(call update_stamp,$(LAYOUT_DIR_$1)/pdn.odb $(SYNTH_SDC_$1) $(PLACE_SCRIPTS) $(wildcard flow/$1/fences.tcl) \
	  flow/$1/place.tcl,)

$(LAYOUT_DIR_$1)/place.odb: $(LAYOUT_DIR_$1)/place.inputs
	$$(call run_layout,$1,flow/$1/place.tcl,$(LAYOUT_DIR_$1)/place.log)
	@$(call report_regions,$1,place)
	@$(call draw_layout,$1,place)
	@cat $(LAYOUT_DIR_$1)/place.timing.txt

.PHONY: floorplan-$1 pdn-$1 place-$1 early-$1
floorplan-$1: $(LAYOUT_DIR_$1)/floorplan.odb
pdn-$1: $(LAYOUT_DIR_$1)/pdn.odb
place-$1: $(LAYOUT_DIR_$1)/place.odb

# Hold the placed level's constraints and taps to sign-off's early checks.
early-$1: $(LAYOUT_DIR_$1)/place.odb
	signoff run signoff/$1.toml --early $(LAYOUT_DIR_$1)/place.def $(EARLY_ARGS_$1)
endef

$(eval $(call layout_rules,alb_slice,))
$(eval $(call layout_rules,maracas_alb,$(ABSTRACT_LEF) $(ABSTRACT_LIBS)))

# The slice's abstract: the LEF, and each corner's timing view from a session of
# its own, so that no corner takes another's clock-to-output.
$(ABSTRACT_DIR)/inputs: FORCE $(LAYOUT_DIR_alb_slice)/place.odb
	$(call update_stamp,$(LAYOUT_DIR_alb_slice)/place.odb $(SYNTH_SDC_alb_slice) flow/common/setup.tcl \
	  flow/alb_slice/abstract.tcl,)

$(ABSTRACT_LEF) $(ABSTRACT_LIBS) &: $(ABSTRACT_DIR)/inputs
	@mkdir -p $(ABSTRACT_DIR)
	$(call run_layout,alb_slice,flow/alb_slice/abstract.tcl,$(ABSTRACT_DIR)/slow.log,ABSTRACT_CORNER=slow)
	$(call run_layout,alb_slice,flow/alb_slice/abstract.tcl,$(ABSTRACT_DIR)/fast.log,ABSTRACT_CORNER=fast)
	$(call run_layout,alb_slice,flow/alb_slice/abstract.tcl,$(ABSTRACT_DIR)/typical.log,ABSTRACT_CORNER=typical)

.PHONY: abstract-alb_slice layout check-floorplan
abstract-alb_slice: $(ABSTRACT_LEF) $(ABSTRACT_LIBS)
layout: place-alb_slice place-maracas_alb

# Hold both placed levels and the flow's settings to the floorplan plan. The
# ECO's checks give its final DEFs and keys of its own in FLOORPLAN_ARGS.
FLOORPLAN_INPUTS ?= $(LAYOUT_DIR_alb_slice)/place.odb $(LAYOUT_DIR_maracas_alb)/place.odb
FLOORPLAN_ARGS ?=
check-floorplan: $(FLOORPLAN_INPUTS)
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --flow flow --signoff signoff \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_alb_slice) $(MACRO_LEFS_maracas_alb) $(ABSTRACT_LEF)) \
	  $(FLOORPLAN_ARGS)

FLOW_HELP += \
  "  floorplan-LEVEL      floorplan, scan swap, regions report and picture (LEVEL: alb_slice, maracas_alb)" \
  "  pdn-LEVEL            power grid" \
  "  place-LEVEL          placement, scan stitching and repair; timing at SS and FF" \
  "  abstract-alb_slice   the slice's LEF and timing views for the top" \
  "  early-LEVEL          sign-off's early checks on the placed DEF" \
  "  layout               both levels placed" \
  "  check-floorplan      hold both placed levels to the floorplan plan"
