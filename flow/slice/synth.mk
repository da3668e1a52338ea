# ==========================================================================
# synth.mk  Slice synthesis settings
# ==========================================================================

include $(PROJECT_ROOT)/flow/slice/rtl.mk

export VERILOG_FILES    = $(SLICE_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/flow/slice/frw_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
