# Hand-off views of both levels: collected under build/handoff, read back
# against each level's DEF and netlist, and listed in a manifest

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_BLOCKS_alb_slice :=
HANDOFF_BLOCKS_maracas_alb := --block alb_slice=$(HANDOFF_DIR)/alb_slice/alb_slice.lef \
  --block-netlist alb_slice=$(HANDOFF_DIR)/alb_slice/alb_slice.v
STA ?= sta

# Constraints of each mode with every port delay resolved, written from the
# project's on the final database at the slow corner, then read back on the
# same database so that check_views can compare the worst endpoints of both
HANDOFF_SDC_SOURCE_func = $(SYNTH_SDC_$1)
HANDOFF_SDC_SOURCE_shift = $(SYNTH_SHIFT_SDC_$1)
HANDOFF_SDC_ENV_func = $(ROUTE_ENV_$1)
HANDOFF_SDC_ENV_shift = $(VIEW_SHIFT_ENV_$1)
HANDOFF_SDC_SCRIPTS := flow/common/setup.tcl flow/common/handoff_sdc.tcl
handoff_sdc_stem = $(BUILD)/$1/handoff_sdc/$1_$2

# One level and mode: $(call handoff_sdc_rules,LEVEL,MODE)
define handoff_sdc_rules
HANDOFF_SDCS += $(BUILD)/$1/handoff_sdc/$1_$2.sdc

$(BUILD)/$1/handoff_sdc/$1_$2.sdc: private PNR_THREADS = $(ROUTE_THREADS)
$(BUILD)/$1/handoff_sdc/$1_$2.sdc: private PNR_CPUS = $(ROUTE_CPUS)
$(BUILD)/$1/handoff_sdc/$1_$2.sdc: $(LAYOUT_DIR_$1)/final.odb $(VIEW_FILES_$1) $(call HANDOFF_SDC_SOURCE_$2,$1) \
  $(HANDOFF_SDC_SCRIPTS)
	$$(call run_layout,$1,flow/common/handoff_sdc.tcl,$(BUILD)/$1/handoff_sdc/$1_$2.log,$(call HANDOFF_SDC_ENV_$2,$1) \
	  VIEWS_DIR=$(VIEWS_DIR_$1) HANDOFF_MODE=$2 HANDOFF_SDC=$(call HANDOFF_SDC_SOURCE_$2,$1) HANDOFF_OUTPUT=$$@ \
	  HANDOFF_SLACK=$(BUILD)/$1/handoff_sdc/$1_$2.project.slack HANDOFF_REFERENCE=$(BUILD)/$1/handoff_sdc/$1_$2.reference)
	@grep -h '^reference pin\|^wrote .*\.sdc$$$$' $(BUILD)/$1/handoff_sdc/$1_$2.log
	$$(call run_layout,$1,flow/common/handoff_sdc.tcl,$(BUILD)/$1/handoff_sdc/$1_$2.read_back.log,$(call HANDOFF_SDC_ENV_$2,$1) \
	  VIEWS_DIR=$(VIEWS_DIR_$1) HANDOFF_MODE=$2 HANDOFF_SDC=$$@ \
	  HANDOFF_SLACK=$(BUILD)/$1/handoff_sdc/$1_$2.read_back.slack)
	@tail -1 $(BUILD)/$1/handoff_sdc/$1_$2.read_back.log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# Libraries of the read-back session at the slow corner: the kit's cells and
# SRAMs, and the slice's hand-off view of each mode at the top
HANDOFF_SDC_LIBS_alb_slice := $(LIBS_SLOW) $(MACRO_LIBS_alb_slice)
HANDOFF_SDC_LIBS_maracas_alb := $(LIBS_SLOW) $(MACRO_LIBS_maracas_alb)
HANDOFF_SDC_BLOCK_LIBS_alb_slice :=
HANDOFF_SDC_BLOCK_LIBS_maracas_alb := --sdc-block-lib func=$(HANDOFF_DIR)/alb_slice/alb_slice_slow.lib \
  --sdc-block-lib shift=$(HANDOFF_DIR)/alb_slice/alb_slice_shift_slow.lib

# Read one level's hand-off views back: $(call check_views,LEVEL)
check_views = $(PYTHON_KLAYOUT) scripts/check_views.py --level $1 --sta $(STA) \
  --def $(FINAL_DEF_$1) --netlist $(HANDOFF_DIR)/$1/$1.v \
  --lef $(HANDOFF_DIR)/$1/$1.lef --gds $(HANDOFF_DIR)/$1/$1.gds \
  --tech-lef $(TECH_LEF) --klayout-tech $(KLAYOUT_TECH) \
  $(foreach corner,$(VIEW_CORNERS),--lib $(corner):func=$(HANDOFF_DIR)/$1/$1_$(corner).lib \
    --lib $(corner):shift=$(HANDOFF_DIR)/$1/$1_shift_$(corner).lib \
    --corner-lib $(corner)=$(firstword $(LIBS_$(call uc,$(corner))))) \
  --model-sdc func=$(VIEWS_DIR_$1)/$1_model.sdc --model-sdc shift=$(VIEWS_DIR_$1)/$1_shift_model.sdc \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_DIR)/$1/$1_$(mode).sdc \
    --sdc-slack $(mode)=$(call handoff_sdc_stem,$1,$(mode)).project.slack,$(call handoff_sdc_stem,$1,$(mode)).read_back.slack,$(call handoff_sdc_stem,$1,$(mode)).reference) \
  $(addprefix --sdc-lib ,$(HANDOFF_SDC_LIBS_$1)) $(HANDOFF_SDC_BLOCK_LIBS_$1) \
  --sdc-spef $(HANDOFF_DIR)/$1/$1_slow.spef --untimed-gates shift \
  $(HANDOFF_BLOCKS_$1)

.PHONY: handoff
handoff: $(addprefix views-,$(LEVELS)) $(foreach level,$(LEVELS),$(FINAL_DEF_$(level))) $(HANDOFF_SDCS)
	$(PYTHON) scripts/handoff.py collect --build $(BUILD) --output $(HANDOFF_DIR) \
	  --corners $(VIEW_CORNERS) --modes $(HANDOFF_MODES) --levels $(LEVELS)
	$(foreach level,$(LEVELS),$(call check_views,$(level)) | tee $(HANDOFF_DIR)/check_$(level).txt &&) true
	$(PYTHON) scripts/handoff.py manifest --output $(HANDOFF_DIR)

FLOW_HELP += \
  "  handoff              GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in $(HANDOFF_DIR), read back, with a manifest"
