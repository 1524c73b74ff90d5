# Port-disable ECO of release 1.3

ECO := port_disable
ECO_PATCH := eco/$(ECO).patch
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_TREES := rtl tb model tests

# Files that the patch adds or deletes, from its headers
ECO_ADDED := $(if $(wildcard $(ECO_PATCH)),$(shell awk '/^--- /{old=$$2} /^\+\+\+ /{if (old == "/dev/null") print substr($$2, 3)}' $(ECO_PATCH)))
ECO_DELETED := $(if $(wildcard $(ECO_PATCH)),$(shell awk '/^--- /{old=$$2} /^\+\+\+ /{if ($$2 == "/dev/null") print substr(old, 3)}' $(ECO_PATCH)))
ECO_BASE_FILES = $(shell find $(ECO_TREES) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

# Copy the release's sources and apply the patch, again whenever either changes
$(ECO_DIR)/src.inputs: FORCE
	@test -s $(ECO_PATCH) || { echo "no patch $(ECO_PATCH)"; exit 1; }
	$(call update_stamp,$(ECO_PATCH) $(ECO_BASE_FILES),$(ECO_TREES))

$(ECO_DIR)/src.applied: $(ECO_DIR)/src.inputs
	@echo "applying $(ECO_PATCH) to a copy of $(ECO_TREES) in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH) \
	  || { echo "$(ECO_PATCH) does not apply to this release"; exit 1; }
	@test -z "$$(find $(ECO_SRC) -name '*.rej')" || { echo "rejected hunks in $(ECO_SRC)"; exit 1; }
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_DIR)/src.applied

# Write the patch again as a diff of the release's trees against an edited
# copy of the patched trees, keep its opening paragraph, and check that it
# gives that copy back: make eco-patch ECO_EDITED=FOLDER
ECO_EDITED ?=
ECO_DIFF_DIR := $(ECO_DIR)/diff
.PHONY: eco-patch
eco-patch:
	@test -n "$(ECO_EDITED)" && test -d "$(ECO_EDITED)" || { echo "ECO_EDITED must name an edited copy of $(ECO_SRC)"; exit 1; }
	@echo "writing $(ECO_PATCH) from the release's $(ECO_TREES) and $(ECO_EDITED)"
	@rm -rf $(ECO_DIFF_DIR)
	@mkdir -p $(ECO_DIFF_DIR)/a $(ECO_DIFF_DIR)/b
	@cp -r $(ECO_TREES) $(ECO_DIFF_DIR)/a/
	@cp -r $(addprefix $(ECO_EDITED)/,$(ECO_TREES)) $(ECO_DIFF_DIR)/b/
	@find $(ECO_DIFF_DIR) -name __pycache__ -prune -exec rm -rf {} +
	@find $(ECO_DIFF_DIR) -name '*.pyc' -delete
	@sed '/^diff --git /,$$d' $(ECO_PATCH) > $(ECO_DIFF_DIR)/patch
	@cd $(ECO_DIFF_DIR) && { git -c core.quotePath=false diff --no-index --no-prefix --no-color --no-ext-diff a b \
	  || test $$? = 1; } | sed 's|^diff --git b/|diff --git a/|' >> patch
	@cp -r $(ECO_DIFF_DIR)/a $(ECO_DIFF_DIR)/check
	@patch -d $(ECO_DIFF_DIR)/check -p1 --batch --forward --no-backup-if-mismatch --quiet < $(ECO_DIFF_DIR)/patch
	@diff -r $(ECO_DIFF_DIR)/check $(ECO_DIFF_DIR)/b > /dev/null \
	  || { echo "the new patch does not give $(ECO_EDITED) back"; exit 1; }
	@cp $(ECO_DIFF_DIR)/patch $(ECO_PATCH)
	@grep -c '^diff --git ' $(ECO_PATCH) | sed 's/$$/ files in the patch/'

# Patched sources of each level, in the release's order: $(call eco_sources,PATTERNS)
eco_sources = $(foreach pattern,$1,$(addprefix $(ECO_SRC)/,$(sort $(filter-out $(ECO_DELETED),\
  $(wildcard $(pattern)) $(filter $(subst *,%,$(pattern)),$(ECO_ADDED))))))
ECO_RTL_alb_slice = $(call eco_sources,rtl/alb_pkg.sv rtl/lib/*.sv rtl/slice/*.sv)
ECO_RTL_maracas_alb = $(call eco_sources,rtl/alb_pkg.sv rtl/lib/*.sv rtl/top/*.sv rtl/slice/alb_slice.sv)

# Synthesis of the patched RTL, with the release's script, settings and constraints
define eco_synth_rules
ECO_SYNTH_DIR_$1 := $(ECO_DIR)/$1/synth
ECO_SYNTH_NETLIST_$1 := $(ECO_DIR)/$1/synth/$1.v

$(ECO_DIR)/$1/synth/inputs.sha256 $(ECO_DIR)/$1/synth/$1.v: private RTL_$1 = $$(ECO_RTL_$1)

$(ECO_DIR)/$1/synth/inputs.sha256: FORCE $(ECO_DIR)/src.applied
	$$(call update_stamp,$$(RTL_$1) $(SDC_PARTS_$1) tools/synth.tcl tools/synth_summary.py tools/tools.mk \
	  flow/platform.mk,$$(SYNTH_VERSION) $$(call synth_command,$1,$(ECO_DIR)/$1/synth))

$(ECO_DIR)/$1/synth/$1.v: $(ECO_DIR)/$1/synth/inputs.sha256
	@echo "synthesizing $1 from the patched RTL"
	@rm -rf $(ECO_DIR)/$1/synth/stages
	@$$(call synth_command,$1,$(ECO_DIR)/$1/synth) > $(ECO_DIR)/$1/synth/synth.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/$1/synth/synth.log; echo "synthesis of the patched $1 failed"; exit 1; }
	@test -s $$@ || { echo "synthesis of the patched $1 wrote no netlist"; exit 1; }
	@$$(synth_summary_command) $1 $(ECO_DIR)/$1/synth | tee $(ECO_DIR)/$1/synth/summary.txt

.PHONY: eco-synth-$1
eco-synth-$1: $(ECO_DIR)/$1/synth/$1.v
endef
$(foreach level,$(LEVELS),$(eval $(call eco_synth_rules,$(level))))

FLOW_HELP += \
  "  eco-src              copy of rtl, tb, model and tests with $(ECO_PATCH) applied, in $(ECO_SRC)" \
  "  eco-patch            write the patch again from an edited copy (ECO_EDITED=FOLDER)" \
  "  eco-synth-LEVEL      synthesis of the patched RTL of a level"

# The ECO of each level on release 1.2's final database, under build/eco/port_disable/LEVEL
ECO_LEVEL_SCRIPTS := flow/common/setup.tcl flow/common/clock.tcl flow/common/route.tcl $(ROUTE_HOOKS) flow/common/eco_patch.tcl \
  flow/common/eco_port_disable.tcl
$(foreach level,$(LEVELS),\
  $(eval ECO_LAYOUT_DIR_$(level) := $(ECO_DIR)/$(level)/layout)\
  $(eval ECO_FINAL_DEF_$(level) := $(ECO_DIR)/$(level)/final.def)\
  $(eval ECO_FINAL_NETLIST_$(level) := $(ECO_DIR)/$(level)/final.v)\
  $(eval ECO_FINAL_GDS_$(level) := $(ECO_DIR)/$(level)/final.gds)\
  $(eval ECO_VIEWS_DIR_$(level) := $(ECO_DIR)/$(level)/views)\
  $(eval ECO_VIEW_FILES_$(level) := $(subst $(VIEWS_DIR_$(level)),$(ECO_DIR)/$(level)/views,$(VIEW_FILES_$(level)))))

# The top's ECO reads the slice's ECO views, as the release's top reads the slice's
ECO_ROUTE_ENV_alb_slice :=
ECO_ROUTE_ENV_maracas_alb := $(subst $(VIEWS_DIR_alb_slice),$(ECO_VIEWS_DIR_alb_slice),$(ROUTE_ENV_maracas_alb))
ECO_VIEW_SHIFT_ENV_alb_slice :=
ECO_VIEW_SHIFT_ENV_maracas_alb := $(subst $(VIEWS_DIR_alb_slice),$(ECO_VIEWS_DIR_alb_slice),$(VIEW_SHIFT_ENV_maracas_alb))
ECO_INPUTS_alb_slice :=
ECO_INPUTS_maracas_alb := $(ECO_VIEW_FILES_alb_slice)
ECO_CONE_LIBS_alb_slice := $(LIBS_SLOW) $(MACRO_LIBS_alb_slice)
ECO_CONE_LIBS_maracas_alb := $(LIBS_SLOW) $(MACRO_LIBS_maracas_alb) $(ECO_VIEWS_DIR_alb_slice)/alb_slice_slow.lib
ECO_MERGE_BLOCKS_alb_slice :=
ECO_MERGE_BLOCKS_maracas_alb := --block alb_slice=$(ECO_FINAL_GDS_alb_slice) --block-lef alb_slice=$(ECO_VIEWS_DIR_alb_slice)/alb_slice.lef
ECO_MERGE_LEFS_alb_slice := $(MERGE_LEFS_alb_slice)
ECO_MERGE_LEFS_maracas_alb := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_maracas_alb) $(ECO_VIEWS_DIR_alb_slice)/alb_slice.lef

define eco_layout_rules
# Find the changed cones and write them as edits
$(ECO_LAYOUT_DIR_$1)/cones.inputs: FORCE $(ECO_DIR)/$1/synth/$1.v $(FINAL_NETLIST_$1) $(ECO_INPUTS_$1)
	$$(call update_stamp,$(SYNTH_NETLIST_$1) $(ECO_DIR)/$1/synth/$1.v $(FINAL_NETLIST_$1) \
	  scripts/eco_cones.py $(ECO_INPUTS_$1),$(ECO_CONE_LIBS_$1))

$(ECO_LAYOUT_DIR_$1)/cones.tcl: $(ECO_LAYOUT_DIR_$1)/cones.inputs
	@echo "eco $1: comparing the release's and the patched netlists"
	@$(PIN_CPUS) $(PYTHON) scripts/eco_cones.py --top $1 --base $(SYNTH_NETLIST_$1) \
	  --patched $(ECO_DIR)/$1/synth/$1.v --layout $(FINAL_NETLIST_$1) \
	  $(addprefix --lib ,$(ECO_CONE_LIBS_$1)) --prefix $(ECO) --work $(ECO_LAYOUT_DIR_$1)/cones \
	  --tcl $$@.new --report $(ECO_LAYOUT_DIR_$1)/cones.json > $(ECO_LAYOUT_DIR_$1)/cones.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR_$1)/cones.log; echo "eco $1: cone comparison failed"; exit 1; }
	@mv $$@.new $$@
	@grep -v 'not proved:' $(ECO_LAYOUT_DIR_$1)/cones.log | tail -8

# Edit, place, clock, stitch, route and repair on the release's final database
$(ECO_LAYOUT_DIR_$1)/final.inputs: FORCE $(ECO_LAYOUT_DIR_$1)/cones.tcl $(LAYOUT_DIR_$1)/final.odb
	$$(call update_stamp,$(ECO_LAYOUT_DIR_$1)/cones.tcl $(LAYOUT_DIR_$1)/final.odb $(ECO_LEVEL_SCRIPTS) \
	  flow/$1/eco_$(ECO).tcl $(ECO_INPUTS_$1),$(call layout_env,$1) $(ECO_ROUTE_ENV_$1))

$(ECO_LAYOUT_DIR_$1)/final.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(ECO_LAYOUT_DIR_$1)/final.odb: private PNR_CPUS = $(ROUTE_CPUS)
$(ECO_LAYOUT_DIR_$1)/final.odb: $(ECO_LAYOUT_DIR_$1)/final.inputs
	$$(call run_layout,$1,flow/$1/eco_$(ECO).tcl,$(ECO_LAYOUT_DIR_$1)/final.log,$(ECO_ROUTE_ENV_$1) \
	  RESULTS=$(ECO_LAYOUT_DIR_$1) ECO_RELEASE_DB=$(LAYOUT_DIR_$1)/final.odb ECO_EDITS=$(ECO_LAYOUT_DIR_$1)/cones.tcl \
	  ROUTE_HOOKS=$(ROUTE_HOOKS))
	@cat $(ECO_LAYOUT_DIR_$1)/final.summary.txt

$(ECO_FINAL_DEF_$1) $(ECO_FINAL_NETLIST_$1): $(ECO_LAYOUT_DIR_$1)/final.odb
	@test -s $$@ || { echo "the ECO of $1 wrote no $$@"; exit 1; }

# Stream the ECO's GDS as the release's is streamed
$(ECO_FINAL_GDS_$1): $(ECO_FINAL_DEF_$1) $(ECO_INPUTS_$1) scripts/merge_gds.py
	@echo "eco $1: streaming $$@"
	@taskset -c $(ROUTE_CPUS) $(PYTHON_KLAYOUT) scripts/merge_gds.py $(ECO_FINAL_DEF_$1) $$@ --design $1 \
	  --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(ECO_MERGE_LEFS_$1)) $(addprefix --cells ,$(SC_GDS)) \
	  $(ECO_MERGE_BLOCKS_$1) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(ECO_DIR)/$1/gds.log 2>&1 || { tail -20 $(ECO_DIR)/$1/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/$1/gds.log

# Views of the ECO, each corner and mode in a session of its own
$(ECO_VIEW_FILES_$1): private PNR_THREADS = $(ROUTE_THREADS)
$(ECO_VIEW_FILES_$1): private PNR_CPUS = $(ROUTE_CPUS)
$(ECO_VIEW_FILES_$1) &: $(ECO_LAYOUT_DIR_$1)/final.odb $(ECO_FINAL_NETLIST_$1) $(VIEW_SCRIPTS) flow/$1/views.tcl
	@mkdir -p $(ECO_VIEWS_DIR_$1)
	$(foreach corner,$(VIEW_CORNERS),$$(call run_layout,$1,flow/$1/views.tcl,$(ECO_VIEWS_DIR_$1)/$(corner).log,\
	  $(ECO_ROUTE_ENV_$1) RESULTS=$(ECO_LAYOUT_DIR_$1) VIEWS_DIR=$(ECO_VIEWS_DIR_$1) VIEW_CORNER=$(corner))
	)
	$(foreach corner,$(VIEW_CORNERS),$$(call run_layout,$1,flow/$1/views.tcl,$(ECO_VIEWS_DIR_$1)/shift_$(corner).log,\
	  $(ECO_VIEW_SHIFT_ENV_$1) RESULTS=$(ECO_LAYOUT_DIR_$1) VIEWS_DIR=$(ECO_VIEWS_DIR_$1) VIEW_CORNER=$(corner) \
	  VIEW_MODE=shift SDC_SHIFT=$(SYNTH_SHIFT_SDC_$1))
	)
	@$(PYTHON) scripts/abstract_lef.py $(ECO_VIEWS_DIR_$1)/$1_closed.lef --macro $1 --output $(ECO_VIEWS_DIR_$1)/$1.lef
	@cp $(ECO_FINAL_NETLIST_$1) $(ECO_VIEWS_DIR_$1)/$1.v
	@cp $(SYNTH_SDC_$1) $(ECO_VIEWS_DIR_$1)/$1_func.sdc
	@cp $(SYNTH_SHIFT_SDC_$1) $(ECO_VIEWS_DIR_$1)/$1_shift.sdc
	@echo "views of the ECO of $1 in $(ECO_VIEWS_DIR_$1)"

.PHONY: eco-$1 eco-views-$1
eco-$1: $(ECO_FINAL_DEF_$1) $(ECO_FINAL_NETLIST_$1) $(ECO_FINAL_GDS_$1)
eco-views-$1: eco-$1 $(ECO_VIEW_FILES_$1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_layout_rules,$(level))))

.PHONY: eco
eco: eco-views-alb_slice eco-maracas_alb

# Hand-off of release 1.3 by the release's hand-off rules (flow/handoff.mk) on
# the ECO's databases and views, under build/eco/port_disable/handoff. The
# patch leaves constraints/ alone, so the ECO's synthesis reads the release's
# constraints, and its layout and views read their flattened copies. The
# stand-alone SDCs are written from those copies too.
ECO_HANDOFF_BUILD := $(ECO_DIR)
ECO_HANDOFF_DIR := $(ECO_HANDOFF_BUILD)/handoff
ECO_HANDOFF_TITLE := MARACAS-ALB release 1.3 ($(ECO) ECO) hand-off views
$(foreach level,$(LEVELS),\
  $(eval ECO_SYNTH_SDC_$(level) := $(SYNTH_SDC_$(level)))\
  $(eval ECO_SYNTH_SHIFT_SDC_$(level) := $(SYNTH_SHIFT_SDC_$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode),ECO_))))

.PHONY: eco-handoff
eco-handoff: private HANDOFF_PREFIX := ECO_
eco-handoff: $(addprefix eco-views-,$(LEVELS)) $(ECO_HANDOFF_SDCS)

FLOW_HELP += \
  "  eco-LEVEL            the ECO of a level on its release database: final DEF, netlist and GDS" \
  "  eco-views-LEVEL      the views of a level's ECO (the top's ECO reads the slice's)" \
  "  eco                  the ECO of both levels" \
  "  eco-handoff          release 1.3's hand-off, as make handoff, from the ECO's files in $(ECO_HANDOFF_DIR)"

# Netlists of the ECO's databases and their proofs against the patched RTL, by
# the rules of the release's layout netlists
$(foreach level,$(LEVELS),$(eval $(call layout_netlist_rules,$(level),final,\
$(ECO_LAYOUT_DIR_$(level)),$(ECO_SYNTH_DIR_$(level)),$(ECO_DIR)/$(level)/equivalence,equivalence-$(ECO)-$(level)))\
  $(eval equivalence-$(ECO)-$(level): private RTL_$(level) = $$(ECO_RTL_$(level))))
ECO_LAYOUT_NETLISTS := $(foreach level,$(LEVELS),$(ECO_LAYOUT_DIR_$(level))/final.v)

# Project checks on the ECO's databases. Each runs the release's target with the
# ECO's files as its parameters and its reports under the ECO's folder, and
# first fails, naming them, where the files that it reads are missing.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
$(foreach level,$(LEVELS),$(eval ECO_SIGNOFF_RUN_$(level) := $(BUILD)/signoff/$(level)_$(ECO)))
ECO_SPEFS_alb_slice := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR_alb_slice)/alb_slice_$(corner).spef)
ECO_SPEFS_maracas_alb := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR_maracas_alb)/maracas_alb_$(corner).spef)
ECO_NETLISTS := $(ECO_FINAL_NETLIST_alb_slice) $(ECO_FINAL_NETLIST_maracas_alb)
ECO_DEFS := $(ECO_FINAL_DEF_alb_slice) $(ECO_FINAL_DEF_maracas_alb)

ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) \
  SCAN_NETLIST_alb_slice=$(ECO_FINAL_NETLIST_alb_slice) SCAN_NETLIST_maracas_alb=$(ECO_FINAL_NETLIST_maracas_alb) \
  CLOCK_NETLIST_alb_slice=$(ECO_FINAL_NETLIST_alb_slice) CLOCK_NETLIST_maracas_alb=$(ECO_FINAL_NETLIST_maracas_alb) \
  CLOCK_VIEWS_DIR_alb_slice=$(ECO_VIEWS_DIR_alb_slice) CLOCK_VIEWS_DIR_maracas_alb=$(ECO_VIEWS_DIR_maracas_alb) \
  CLOCK_REPORT_DIR_alb_slice=$(ECO_DIR)/alb_slice/clock CLOCK_REPORT_DIR_maracas_alb=$(ECO_DIR)/maracas_alb/clock \
  CLOCK_INPUTS_alb_slice= CLOCK_INPUTS_maracas_alb= \
  FLAT_TOP_NETLIST=$(ECO_FINAL_NETLIST_maracas_alb) FLAT_BLOCK_NETLIST=$(ECO_FINAL_NETLIST_alb_slice) \
  FLAT_TOP_SPEF=$(ECO_LAYOUT_DIR_maracas_alb)/extracted.spef FLAT_BLOCK_SPEF=$(ECO_LAYOUT_DIR_alb_slice)/extracted.spef \
  CHECK_DEF_alb_slice=$(ECO_FINAL_DEF_alb_slice) CHECK_DEF_maracas_alb=$(ECO_FINAL_DEF_maracas_alb) \
  CHECK_RUN_alb_slice=$(ECO_SIGNOFF_RUN_alb_slice) CHECK_RUN_maracas_alb=$(ECO_SIGNOFF_RUN_maracas_alb) \
  IR_SPREAD_SLICE_LEF=$(ECO_VIEWS_DIR_alb_slice)/alb_slice.lef \
  FOURSTATE_RTL_ROOT=$(ECO_SRC) FOURSTATE_TB=$(ECO_SRC)/tests/fourstate/alb_fourstate_tb.sv \
  FOURSTATE_DIR=$(ECO_CHECKS_DIR)/fourstate FOURSTATE_NETLIST_DIR=$(ECO_CHECKS_DIR)/fourstate_netlist \
  FOURSTATE_NETLISTS='$(ECO_LAYOUT_NETLISTS)' \
  FLOORPLAN_INPUTS= FLOORPLAN_ARGS='--placed alb_slice=$(ECO_FINAL_DEF_alb_slice) \
    --placed maracas_alb=$(ECO_FINAL_DEF_maracas_alb) --key-suffix _$(ECO)'

# Files that each check reads
ECO_CHECK_NEEDS_scan-shift = $(ECO_NETLISTS)
ECO_CHECK_NEEDS_check-clock-alb_slice = $(ECO_FINAL_NETLIST_alb_slice) $(ECO_SPEFS_alb_slice)
ECO_CHECK_NEEDS_check-clock-maracas_alb = $(ECO_NETLISTS) $(ECO_SPEFS_alb_slice) $(ECO_SPEFS_maracas_alb)
ECO_CHECK_NEEDS_flat-timing = $(ECO_NETLISTS) $(foreach level,$(LEVELS),$(ECO_LAYOUT_DIR_$(level))/extracted.spef)
ECO_CHECK_NEEDS_clock-ir = $(ECO_DEFS) $(ECO_VIEWS_DIR_alb_slice)/alb_slice.lef \
  $(foreach level,$(LEVELS),$(ECO_SIGNOFF_RUN_$(level))/power/instances.tsv)
ECO_CHECK_NEEDS_ir-maps = $(ECO_DEFS) \
  $(foreach level,$(LEVELS),$(ECO_SIGNOFF_RUN_$(level))/ir/VDD.voltage.csv $(ECO_SIGNOFF_RUN_$(level))/ir/VSS.voltage.csv)
ECO_CHECK_NEEDS_fourstate = $(ECO_SRC)/rtl/top/maracas_alb.sv $(ECO_SRC)/tests/fourstate/alb_fourstate_tb.sv
ECO_CHECK_NEEDS_fourstate-netlist = $(foreach level,$(LEVELS),$(ECO_LAYOUT_DIR_$(level))/final.odb)
ECO_CHECK_NEEDS_check-floorplan = $(ECO_DEFS)
ECO_CHECK_NEEDS_check-slvt-final = $(ECO_DEFS)

# The four-state run reads netlists written from the ECO's databases, without
# the cells that have no signal pins, for which the kit has no model
ECO_CHECK_FIRST_fourstate-netlist = $(ECO_LAYOUT_NETLISTS)

.PHONY: $(addprefix eco-check-,$(SIGNOFF_CHECKS))
$(addprefix eco-check-,$(SIGNOFF_CHECKS)): eco-check-%:
	@test -n "$(ECO_CHECK_NEEDS_$*)" || { echo "ECO CHECK FAIL $*: no ECO files are named for this check"; exit 1; }
	@missing=; for file in $(ECO_CHECK_NEEDS_$*); do test -s $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "ECO CHECK FAIL $*: missing$$missing"; exit 1; fi
	@echo "$* on the ECO's files, reports in $(ECO_CHECKS_DIR)"
	$(if $(ECO_CHECK_FIRST_$*),$(MAKE) --no-print-directory $(ECO_CHECK_FIRST_$*))
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

FLOW_HELP += \
  "  equivalence-$(ECO)-LEVEL prove the netlist of a level's ECO database equal to the patched RTL" \
  "  eco-check-CHECK      a check of make signoff on the ECO's files (scan-shift, flat-timing, ...)"
