# Layout stages behind placement: clock tree, global and detailed route, ECO,
# final database, GDS and hand-off views of each level
#
# Each stage reads the database of the one before and writes its own under
# build/<level>/layout. The final stage also writes build/<level>/final.def and
# final.v, which sign-off and the views read. A stage is redone when the hash of
# its inputs changes (update_stamp in the Makefile).

# These stages run on cores of their own, apart from placement's.
ROUTE_THREADS ?= 4
ROUTE_CPUS ?= 8-11
VIEW_CORNERS := slow fast typical
ROUTE_FLOW_COMMON := flow/common/setup.tcl flow/common/clock.tcl flow/common/floorplan.tcl \
  flow/common/place.tcl flow/common/route.tcl $(ROUTE_HOOKS)
VIEW_SCRIPTS := flow/common/setup.tcl flow/common/clock.tcl flow/common/views.tcl
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(foreach level,$(LEVELS),\
  $(eval FINAL_DEF_$(level) := $(BUILD)/$(level)/final.def)\
  $(eval FINAL_NETLIST_$(level) := $(BUILD)/$(level)/final.v)\
  $(eval FINAL_GDS_$(level) := $(BUILD)/$(level)/final.gds)\
  $(eval VIEWS_DIR_$(level) := $(BUILD)/$(level)/views)\
  $(eval VIEW_LEF_$(level) := $(BUILD)/$(level)/views/$(level).lef)\
  $(eval VIEW_LIBS_$(level) := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib))\
  $(eval VIEW_SHIFT_LIBS_$(level) := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_shift_$(corner).lib))\
  $(eval VIEW_SPEFS_$(level) := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).spef))\
  $(eval VIEW_LATENCIES_$(level) := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).latency))\
  $(eval VIEW_FILES_$(level) := $(VIEW_LEF_$(level)) $(VIEW_LIBS_$(level)) $(VIEW_SHIFT_LIBS_$(level)) \
    $(VIEW_SPEFS_$(level)) $(VIEW_LATENCIES_$(level)) \
    $(BUILD)/$(level)/views/$(level).v $(BUILD)/$(level)/views/$(level)_func.sdc \
    $(BUILD)/$(level)/views/$(level)_shift.sdc))

# The top times and routes the slices by the routed slice's views, not by the
# placement abstract, whose clock tree is ideal and whose pins are closed.
ROUTE_ENV_alb_slice :=
ROUTE_ENV_maracas_alb := \
  MACRO_LEFS='$(MACRO_LEFS_maracas_alb) $(VIEW_LEF_alb_slice)' \
  LIBS_SLOW='$(LIBS_SLOW) $(MACRO_LIBS_maracas_alb) $(VIEWS_DIR_alb_slice)/alb_slice_slow.lib' \
  LIBS_FAST='$(LIBS_FAST) $(MACRO_LIBS_maracas_alb) $(VIEWS_DIR_alb_slice)/alb_slice_fast.lib' \
  LIBS_TYPICAL='$(LIBS_TYPICAL) $(MACRO_LIBS_maracas_alb) $(VIEWS_DIR_alb_slice)/alb_slice_typical.lib' \
  BLOCK_LATENCY_SLOW=$(VIEWS_DIR_alb_slice)/alb_slice_slow.latency
lc = $(if $(filter SLOW,$1),slow,$(if $(filter FAST,$1),fast,typical))
ROUTE_INPUTS_alb_slice :=
ROUTE_INPUTS_maracas_alb := $(VIEW_LEF_alb_slice) $(VIEW_LIBS_alb_slice) $(VIEW_LATENCIES_alb_slice)

# The top's shift-mode models take the slice's, in which the scan ports have arcs
VIEW_SHIFT_ENV_alb_slice :=
VIEW_SHIFT_ENV_maracas_alb := $(ROUTE_ENV_maracas_alb) \
  $(foreach corner,SLOW FAST TYPICAL,LIBS_$(corner)='$(LIBS_$(corner)) $(MACRO_LIBS_maracas_alb) \
    $(VIEWS_DIR_alb_slice)/alb_slice_shift_$(call lc,$(corner)).lib')
VIEW_INPUTS_alb_slice :=
VIEW_INPUTS_maracas_alb := $(ROUTE_INPUTS_maracas_alb) $(VIEW_SHIFT_LIBS_alb_slice)

# LEFs and GDS that the GDS merge of a level reads
MERGE_LEFS_alb_slice := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_alb_slice)
MERGE_LEFS_maracas_alb := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_maracas_alb) $(VIEW_LEF_alb_slice)
MERGE_BLOCKS_alb_slice :=
MERGE_BLOCKS_maracas_alb := alb_slice=$(FINAL_GDS_alb_slice)
MERGE_BLOCK_LEFS_alb_slice :=
MERGE_BLOCK_LEFS_maracas_alb := alb_slice=$(VIEW_LEF_alb_slice)
MERGE_INPUTS_alb_slice :=
MERGE_INPUTS_maracas_alb := $(VIEW_LEF_alb_slice) $(FINAL_GDS_alb_slice)

# One stage of a level: $(call route_stage,LEVEL,STAGE,SCRIPT,PREVIOUS STAGE)
define route_stage
$(LAYOUT_DIR_$1)/$2.inputs: FORCE $(LAYOUT_DIR_$1)/$4.odb $(ROUTE_INPUTS_$1)
	$$(call update_stamp,$(LAYOUT_DIR_$1)/$4.odb $(SYNTH_SDC_$1) $(ROUTE_INPUTS_$1) $(ROUTE_FLOW_COMMON) \
	  $(wildcard flow/$1/fences.tcl) flow/$1/$3.tcl,$(call layout_env,$1) $(ROUTE_ENV_$1))

$(LAYOUT_DIR_$1)/$2.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR_$1)/$2.odb: private PNR_CPUS = $(ROUTE_CPUS)
$(LAYOUT_DIR_$1)/$2.odb: $(LAYOUT_DIR_$1)/$2.inputs
	$$(call run_layout,$1,flow/$1/$3.tcl,$(LAYOUT_DIR_$1)/$2.log,$(ROUTE_ENV_$1) ROUTE_HOOKS=$(ROUTE_HOOKS))
	@cat $(LAYOUT_DIR_$1)/$2.summary.txt 2>/dev/null || cat $(LAYOUT_DIR_$1)/$2.timing.txt

.PHONY: $2-$1
$2-$1: $(LAYOUT_DIR_$1)/$2.odb
endef

# Stages, GDS and views of one level
define route_rules
$(call route_stage,$1,cts,cts,place)
$(call route_stage,$1,groute,groute,cts)
$(call route_stage,$1,route,route,groute)
$(call route_stage,$1,eco,eco,route)
$(call route_stage,$1,final,finish,eco)

$(FINAL_DEF_$1) $(FINAL_NETLIST_$1): $(LAYOUT_DIR_$1)/final.odb
	@test -s $$@ || { echo "the final stage of $1 wrote no $$@"; exit 1; }

# Draw the routed level
$(LAYOUT_DIR_$1)/final.png: $(LAYOUT_DIR_$1)/final.odb
	@$(call draw_layout,$1,final)

# Stream the GDS with the platform's layer map, cells kept as instances
$(BUILD)/$1/gds.inputs: FORCE $(FINAL_DEF_$1) $(MERGE_INPUTS_$1)
	$$(call update_stamp,$(FINAL_DEF_$1) $(MERGE_INPUTS_$1) scripts/merge_gds.py flow/route.mk,\
	  $(MERGE_LEFS_$1) $(SC_GDS) $(GDS_ALLOW_EMPTY))

$(FINAL_GDS_$1): $(BUILD)/$1/gds.inputs
	@echo "layout $1: streaming $$@"
	@$(PIN_CPUS) $(PYTHON_KLAYOUT) scripts/merge_gds.py $(FINAL_DEF_$1) $$@ --design $1 \
	  --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(MERGE_LEFS_$1)) $(addprefix --cells ,$(SC_GDS)) \
	  $(addprefix --block ,$(MERGE_BLOCKS_$1)) $(addprefix --block-lef ,$(MERGE_BLOCK_LEFS_$1)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/$1/gds.log 2>&1 || { tail -20 $(BUILD)/$1/gds.log; exit 1; }
	@tail -1 $(BUILD)/$1/gds.log

$(FINAL_GDS_$1): private PNR_CPUS = $(ROUTE_CPUS)

# Write each corner's views in a session of its own, then the netlist and constraints
$(VIEWS_DIR_$1)/inputs: FORCE $(LAYOUT_DIR_$1)/final.odb $(VIEW_INPUTS_$1)
	$$(call update_stamp,$(LAYOUT_DIR_$1)/final.odb $(VIEW_INPUTS_$1) $(ROUTE_FLOW_COMMON) $(VIEW_SCRIPTS) \
	  flow/$1/views.tcl scripts/abstract_lef.py $(SYNTH_SDC_$1) $(SYNTH_SHIFT_SDC_$1),$(call layout_env,$1) $(VIEW_SHIFT_ENV_$1))

$(VIEW_FILES_$1): private PNR_THREADS = $(ROUTE_THREADS)
$(VIEW_FILES_$1): private PNR_CPUS = $(ROUTE_CPUS)
$(VIEW_FILES_$1) &: $(VIEWS_DIR_$1)/inputs $(FINAL_NETLIST_$1)
	@mkdir -p $(VIEWS_DIR_$1)
	$$(call run_layout,$1,flow/$1/views.tcl,$(VIEWS_DIR_$1)/slow.log,$(ROUTE_ENV_$1) VIEWS_DIR=$(VIEWS_DIR_$1) VIEW_CORNER=slow)
	$$(call run_layout,$1,flow/$1/views.tcl,$(VIEWS_DIR_$1)/fast.log,$(ROUTE_ENV_$1) VIEWS_DIR=$(VIEWS_DIR_$1) VIEW_CORNER=fast)
	$$(call run_layout,$1,flow/$1/views.tcl,$(VIEWS_DIR_$1)/typical.log,$(ROUTE_ENV_$1) VIEWS_DIR=$(VIEWS_DIR_$1) VIEW_CORNER=typical)
	$$(call run_layout,$1,flow/$1/views.tcl,$(VIEWS_DIR_$1)/shift_slow.log,$(VIEW_SHIFT_ENV_$1) VIEWS_DIR=$(VIEWS_DIR_$1) \
	  VIEW_CORNER=slow VIEW_MODE=shift SDC_SHIFT=$(SYNTH_SHIFT_SDC_$1))
	$$(call run_layout,$1,flow/$1/views.tcl,$(VIEWS_DIR_$1)/shift_fast.log,$(VIEW_SHIFT_ENV_$1) VIEWS_DIR=$(VIEWS_DIR_$1) \
	  VIEW_CORNER=fast VIEW_MODE=shift SDC_SHIFT=$(SYNTH_SHIFT_SDC_$1))
	$$(call run_layout,$1,flow/$1/views.tcl,$(VIEWS_DIR_$1)/shift_typical.log,$(VIEW_SHIFT_ENV_$1) VIEWS_DIR=$(VIEWS_DIR_$1) \
	  VIEW_CORNER=typical VIEW_MODE=shift SDC_SHIFT=$(SYNTH_SHIFT_SDC_$1))
	@$(PYTHON) scripts/abstract_lef.py $(VIEWS_DIR_$1)/$1_closed.lef --macro $1 --output $(VIEW_LEF_$1)
	@cp $(FINAL_NETLIST_$1) $(VIEWS_DIR_$1)/$1.v
	@cp $(SYNTH_SDC_$1) $(VIEWS_DIR_$1)/$1_func.sdc
	@cp $(SYNTH_SHIFT_SDC_$1) $(VIEWS_DIR_$1)/$1_shift.sdc
	@echo "views of $1 in $(VIEWS_DIR_$1)"

.PHONY: gds-$1 views-$1 routed-$1
gds-$1: $(FINAL_GDS_$1)
views-$1: $(FINAL_GDS_$1) $(VIEW_FILES_$1)
routed-$1: $(FINAL_DEF_$1) $(FINAL_NETLIST_$1) $(FINAL_GDS_$1) $(LAYOUT_DIR_$1)/final.png
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

.PHONY: views routed
views: $(addprefix views-,$(LEVELS))
routed: $(addprefix routed-,$(LEVELS))

# Draw the routed top up to M6 for the README, with the slices and the
# counter macros labelled. M7 to M9 carry the top's grid, which covers the
# whole die and hides the slices, the spine and the channels. The target
# reads the build as it stands and rebuilds nothing.
FLOORPLAN_PICTURE := runs/pictures/maracas_alb_floorplan.png
FLOORPLAN_LABELS = $(SLICE_INSTANCES) \
  u_sampler.u_counter_low.u_macro=counter_low@white u_sampler.u_counter_high.u_macro=counter_high@white

.PHONY: floorplan-picture
floorplan-picture:
	@test -s $(FINAL_DEF_maracas_alb) -a -s $(VIEW_LEF_alb_slice) \
	  || { echo "floorplan-picture needs $(FINAL_DEF_maracas_alb) and $(VIEW_LEF_alb_slice)"; exit 1; }
	@$(call layout_env,maracas_alb) $(ROUTE_ENV_maracas_alb) $(PIN_CPUS) $(PYTHON) scripts/layout_picture.py \
	  $(FINAL_DEF_maracas_alb) $(FLOORPLAN_PICTURE) --width 800 --top-layer M6 \
	  $(addprefix --label ,$(FLOORPLAN_LABELS))

FLOW_HELP += \
  "  cts-LEVEL            clock tree and repair at both corners" \
  "  groute-LEVEL         global route, repair, antennas, decap and fill" \
  "  route-LEVEL          detailed route" \
  "  eco-LEVEL            repair of what the extracted timing and the router left" \
  "  final-LEVEL          final database, DEF and netlist, timing on extracted wires" \
  "  gds-LEVEL            GDS of the final DEF, merged with the cells' and blocks' layouts" \
  "  views-LEVEL          GDS, LEF, Liberty of each corner and mode, SPEF of each corner, netlist and SDC" \
  "  routed               both levels to GDS" \
  "  floorplan-picture    the routed top up to M6, slices and counter macros labelled, for the README" \
  "  views                views of both levels"

# Clock insertion and skew from each level's clock ports to every sink, flat
# through the slices, at every corner in both modes
CLOCK_INSERTION_LIMIT := 650
CLOCK_SKEW_LIMIT := 120
CLOCK_MODES := func shift
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
CLOCK_MACRO_LEFS := $(sort $(MACRO_LEFS_alb_slice) $(MACRO_LEFS_maracas_alb))
# Netlists, views and report folder of each level; the ECO's checks set them to its own
$(foreach level,$(LEVELS),\
  $(eval CLOCK_NETLIST_$(level) ?= $(FINAL_NETLIST_$(level)))\
  $(eval CLOCK_VIEWS_DIR_$(level) ?= $(VIEWS_DIR_$(level)))\
  $(eval CLOCK_REPORT_DIR_$(level) ?= $(BUILD)/$(level)/clock)\
  $(eval CLOCK_SPEF_FILES_$(level) ?= $(foreach corner,$(VIEW_CORNERS),$(CLOCK_VIEWS_DIR_$(level))/$(level)_$(corner).spef)))
CLOCK_NETLISTS_alb_slice := $(CLOCK_NETLIST_alb_slice)
CLOCK_NETLISTS_maracas_alb := $(CLOCK_NETLIST_maracas_alb) $(CLOCK_NETLIST_alb_slice)
CLOCK_INPUTS_alb_slice ?= $(CLOCK_NETLISTS_alb_slice) $(CLOCK_SPEF_FILES_alb_slice)
CLOCK_INPUTS_maracas_alb ?= $(CLOCK_NETLISTS_maracas_alb) $(CLOCK_SPEF_FILES_maracas_alb) $(CLOCK_SPEF_FILES_alb_slice)
uc = $(if $(filter slow,$1),SLOW,$(if $(filter fast,$1),FAST,TYPICAL))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval CLOCK_LIBS_$(corner) := $(LIBS_$(call uc,$(corner))) $(sort $(MACRO_LIBS_alb_slice) $(MACRO_LIBS_maracas_alb)))\
  $(eval CLOCK_SPEFS_alb_slice_$(corner) := =$(CLOCK_VIEWS_DIR_alb_slice)/alb_slice_$(corner).spef)\
  $(eval CLOCK_SPEFS_maracas_alb_$(corner) := =$(CLOCK_VIEWS_DIR_maracas_alb)/maracas_alb_$(corner).spef \
    $(addsuffix =$(CLOCK_VIEWS_DIR_alb_slice)/alb_slice_$(corner).spef,$(SLICE_INSTANCES))))
CLOCK_SDC_func = $(SYNTH_SDC_$1)
CLOCK_SDC_shift = $(SYNTH_SHIFT_SDC_$1)

# One session: $(call clock_session,LEVEL,CORNER,MODE,SDC,REPORT)
clock_session = TECH_LEF='$(TECH_LEF)' SC_LEFS='$(SC_LEFS)' CLOCK_MACRO_LEFS='$(CLOCK_MACRO_LEFS)' \
  CLOCK_DESIGN=$1 CLOCK_CORNER=$2 CLOCK_MODE=$3 CLOCK_SDC=$4 CLOCK_REPORT=$5 \
  CLOCK_LIBS='$(CLOCK_LIBS_$2)' CLOCK_NETLISTS='$(CLOCK_NETLISTS_$1)' CLOCK_SPEFS='$(CLOCK_SPEFS_$1_$2)' \
  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  PNR_THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) $(PNR) flow/clock_report.tcl

define clock_rules
.PHONY: check-clock-$1
check-clock-$1: $(CLOCK_INPUTS_$1)
	@mkdir -p $(CLOCK_REPORT_DIR_$1)
	@echo "clock insertion and skew of $1 on $(CLOCK_NETLISTS_$1)"
	@failed=0; \
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	  $(call clock_session,$1,$(corner),$(mode),$(call CLOCK_SDC_$(mode),$1),$(CLOCK_REPORT_DIR_$1)/$(mode)_$(corner).txt) \
	    > $(CLOCK_REPORT_DIR_$1)/$(mode)_$(corner).log 2>&1 || failed=1; \
	  grep '^clock_report' $(CLOCK_REPORT_DIR_$1)/$(mode)_$(corner).log || { echo "clock_report $1 $(mode) $(corner): FAIL, no report"; failed=1; };)) \
	test $$$$failed = 0
endef
$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level))))

FLOW_HELP += \
  "  check-clock-LEVEL    clock insertion and skew to every sink, flat, every corner and mode"
