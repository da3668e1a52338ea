# ==========================================================================
# asap7.mk  ASAP7 settings shared by both levels
# ==========================================================================

export PLATFORM         = asap7
PROJECT_ROOT           ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT   := $(PROJECT_ROOT)

# Synthesis corner and threshold voltages
# The first flavour listed gives the flops, tie cells and clock buffers.
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
# The fakerams have one Liberty view, so the same file serves both corners.
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# Timing corners
export CORNERS          = ss ff
export SS_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FF_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# Typical view, only for the hardened slice's timing model
export TT_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Reports
export SKIP_REPORT_METRICS = 1
