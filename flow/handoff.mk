# Hand-off views of both levels: collected under build/handoff, read back
# against each level's DEF and netlist, and listed in a manifest

# The rules take as PREFIX the start of the variable names that give a design's
# files: none for the release, ECO_ for an ECO, whose names follow the
# release's (ECO_LAYOUT_DIR_LEVEL beside LAYOUT_DIR_LEVEL, and so on)
HANDOFF_BUILD := $(BUILD)
HANDOFF_DIR := $(HANDOFF_BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_BLOCKS_alb_slice =
HANDOFF_BLOCKS_maracas_alb = --block alb_slice=$1/alb_slice/alb_slice.lef \
  --block-netlist alb_slice=$1/alb_slice/alb_slice.v
STA ?= sta

# Constraints of each mode with every port delay resolved, written from the
# project's on the final database at the slow corner, then read back on the
# same database so that check_views can compare the worst endpoints of both
HANDOFF_SDC_SOURCE_func = $($2SYNTH_SDC_$1)
HANDOFF_SDC_SOURCE_shift = $($2SYNTH_SHIFT_SDC_$1)
HANDOFF_SDC_ENV_func = $($2ROUTE_ENV_$1)
HANDOFF_SDC_ENV_shift = $($2VIEW_SHIFT_ENV_$1)
HANDOFF_SDC_SCRIPTS := flow/common/setup.tcl flow/common/handoff_sdc.tcl
handoff_sdc_stem = $($3HANDOFF_BUILD)/$1/handoff_sdc/$1_$2

# One level and mode of a design: $(call handoff_sdc_rules,LEVEL,MODE,PREFIX)
define handoff_sdc_rules
$3HANDOFF_SDCS += $(call handoff_sdc_stem,$1,$2,$3).sdc

$(call handoff_sdc_stem,$1,$2,$3).sdc: private PNR_THREADS = $(ROUTE_THREADS)
$(call handoff_sdc_stem,$1,$2,$3).sdc: private PNR_CPUS = $(ROUTE_CPUS)
$(call handoff_sdc_stem,$1,$2,$3).sdc: $($3LAYOUT_DIR_$1)/final.odb $($3VIEW_FILES_$1) $(call HANDOFF_SDC_SOURCE_$2,$1,$3) \
  $(HANDOFF_SDC_SCRIPTS)
	$$(call run_layout,$1,flow/common/handoff_sdc.tcl,$(call handoff_sdc_stem,$1,$2,$3).log,$(call HANDOFF_SDC_ENV_$2,$1,$3)$(if $3, \
	  RESULTS=$($3LAYOUT_DIR_$1)) \
	  VIEWS_DIR=$($3VIEWS_DIR_$1) HANDOFF_MODE=$2 HANDOFF_SDC=$(call HANDOFF_SDC_SOURCE_$2,$1,$3) HANDOFF_OUTPUT=$$@ \
	  HANDOFF_SLACK=$(call handoff_sdc_stem,$1,$2,$3).project.slack HANDOFF_REFERENCE=$(call handoff_sdc_stem,$1,$2,$3).reference)
	@grep -h '^reference pin\|^wrote .*\.sdc$$$$' $(call handoff_sdc_stem,$1,$2,$3).log
	$$(call run_layout,$1,flow/common/handoff_sdc.tcl,$(call handoff_sdc_stem,$1,$2,$3).read_back.log,$(call HANDOFF_SDC_ENV_$2,$1,$3)$(if $3, \
	  RESULTS=$($3LAYOUT_DIR_$1)) \
	  VIEWS_DIR=$($3VIEWS_DIR_$1) HANDOFF_MODE=$2 HANDOFF_SDC=$$@ \
	  HANDOFF_SLACK=$(call handoff_sdc_stem,$1,$2,$3).read_back.slack)
	@tail -1 $(call handoff_sdc_stem,$1,$2,$3).read_back.log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode),))))

# Libraries of the read-back session at the slow corner: the kit's cells and
# SRAMs, and the slice's hand-off view of each mode at the top
HANDOFF_SDC_LIBS_alb_slice := $(LIBS_SLOW) $(MACRO_LIBS_alb_slice)
HANDOFF_SDC_LIBS_maracas_alb := $(LIBS_SLOW) $(MACRO_LIBS_maracas_alb)
HANDOFF_SDC_BLOCK_LIBS_alb_slice =
HANDOFF_SDC_BLOCK_LIBS_maracas_alb = --sdc-block-lib func=$1/alb_slice/alb_slice_slow.lib \
  --sdc-block-lib shift=$1/alb_slice/alb_slice_shift_slow.lib

# Read one level's hand-off views back: $(call check_views,LEVEL,PREFIX)
check_views = $(PYTHON_KLAYOUT) scripts/check_views.py --level $1 --sta $(STA) \
  --def $($2FINAL_DEF_$1) --netlist $($2HANDOFF_DIR)/$1/$1.v \
  --lef $($2HANDOFF_DIR)/$1/$1.lef --gds $($2HANDOFF_DIR)/$1/$1.gds \
  --tech-lef $(TECH_LEF) --klayout-tech $(KLAYOUT_TECH) \
  $(foreach corner,$(VIEW_CORNERS),--lib $(corner):func=$($2HANDOFF_DIR)/$1/$1_$(corner).lib \
    --lib $(corner):shift=$($2HANDOFF_DIR)/$1/$1_shift_$(corner).lib \
    --corner-lib $(corner)=$(firstword $(LIBS_$(call uc,$(corner))))) \
  --model-sdc func=$($2VIEWS_DIR_$1)/$1_model.sdc --model-sdc shift=$($2VIEWS_DIR_$1)/$1_shift_model.sdc \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$($2HANDOFF_DIR)/$1/$1_$(mode).sdc \
    --sdc-slack $(mode)=$(call handoff_sdc_stem,$1,$(mode),$2).project.slack,$(call handoff_sdc_stem,$1,$(mode),$2).read_back.slack,$(call handoff_sdc_stem,$1,$(mode),$2).reference) \
  $(addprefix --sdc-lib ,$(HANDOFF_SDC_LIBS_$1)) $(call HANDOFF_SDC_BLOCK_LIBS_$1,$($2HANDOFF_DIR)) \
  --sdc-spef $($2HANDOFF_DIR)/$1/$1_slow.spef --untimed-gates shift \
  $(call HANDOFF_BLOCKS_$1,$($2HANDOFF_DIR))

.PHONY: handoff
handoff: $(addprefix views-,$(LEVELS)) $(foreach level,$(LEVELS),$(FINAL_DEF_$(level))) $(HANDOFF_SDCS)

# Collect, read back and list a design's hand-off. A target for another
# design sets HANDOFF_PREFIX and adds its own prerequisites, as eco/eco.mk did
# for the port-disable ECO at commit 3d27780. A title given for the prefix
# (PREFIX_HANDOFF_TITLE) heads the manifest.
handoff:
	$(PYTHON) scripts/handoff.py collect --build $($(HANDOFF_PREFIX)HANDOFF_BUILD) --output $($(HANDOFF_PREFIX)HANDOFF_DIR) \
	  --corners $(VIEW_CORNERS) --modes $(HANDOFF_MODES) --levels $(LEVELS)
	$(foreach level,$(LEVELS),$(call check_views,$(level),$(HANDOFF_PREFIX)) | tee $($(HANDOFF_PREFIX)HANDOFF_DIR)/check_$(level).txt &&) true
	$(PYTHON) scripts/handoff.py manifest --output $($(HANDOFF_PREFIX)HANDOFF_DIR)$(if $($(HANDOFF_PREFIX)HANDOFF_TITLE), \
	  --title '$($(HANDOFF_PREFIX)HANDOFF_TITLE)')

FLOW_HELP += \
  "  handoff              GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in $(HANDOFF_DIR), read back, with a manifest"
