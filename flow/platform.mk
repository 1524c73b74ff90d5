# ASAP7 kit files for synthesis, layout and sign-off
#
# Variables for the layout flow:
#   PLATFORM_DIR          the kit's platform folder
#   TECH_LEF, SC_LEFS     technology LEF and standard-cell LEFs (RVT, LVT, SLVT)
#   MACRO_LEFS_<level>    LEFs of the SRAMs that a level holds
#   SC_GDS                standard-cell GDS (RVT, LVT, SLVT)
#   LIBS_SLOW, LIBS_FAST, LIBS_TYPICAL
#                         standard-cell Liberty at SS, FF and TT, RVT first
#   MACRO_LIBS_<level>    the kit's SRAM views of a level (typical only)
#   MACRO_POWER_LIBS_<level>
#                         run-time copies of those views with the power of the
#                         specification, for power and IR (make sram-libs)
#   DONT_USE              cells that neither synthesis nor repair may place
#   MACROS_<level>        SRAM masters of each level

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := RVT LVT SLVT

# standard cells
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SC_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Liberty of one corner and threshold: $(call sc_libs,CORNER,VT)
sc_libs = $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$2_$1_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$2_$1_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$2_$1_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$2_$1_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$2_$1_nldm_220123.lib
LIBS_SLOW := $(foreach vt,$(VT_TAGS),$(call sc_libs,SS,$(vt)))
LIBS_FAST := $(foreach vt,$(VT_TAGS),$(call sc_libs,FF,$(vt)))
LIBS_TYPICAL := $(foreach vt,$(VT_TAGS),$(call sc_libs,TT,$(vt)))

# SRAM macros
MACROS_alb_slice := fakeram_256x128 fakeregfile_128x64
MACROS_maracas_alb := fakeram_256x64
MACRO_POWER_MW_fakeram_256x128 := 3.0
MACRO_POWER_MW_fakeregfile_128x64 := 1.8
MACRO_POWER_MW_fakeram_256x64 := 1.6
MACRO_FREQUENCY_GHZ := 1.11
MACRO_POWER_LIB_DIR := build/lib
$(foreach level,alb_slice maracas_alb,\
  $(eval MACRO_LEFS_$(level) := $(patsubst %,$(PLATFORM_DIR)/lef/%.lef,$(MACROS_$(level))))\
  $(eval MACRO_LIBS_$(level) := $(patsubst %,$(KIT_LIB_DIR)/%.lib,$(MACROS_$(level))))\
  $(eval MACRO_POWER_LIBS_$(level) := $(patsubst %,$(MACRO_POWER_LIB_DIR)/%.lib,$(MACROS_$(level)))))

# The kit's own bar on weak cells, then flops without a scan twin, flops with
# asynchronous set or reset, falling-edge flops, latches, the scan flops that
# the scan step swaps in, and SLVT flops and clock gates.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
DONT_USE := $(KIT_DONT_USE) \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFLQN*_ASAP7_75t_* \
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* \
  DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
