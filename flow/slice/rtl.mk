# ==========================================================================
# rtl.mk  Slice source files
# ==========================================================================

SLICE_RTL_DIR          ?= $(PROJECT_ROOT)/rtl
SLICE_TOP_ONLY          = frw_top.sv frw_sequencer.sv frw_spine.sv frw_output.sv frw_config.sv
SLICE_RTL               = $(filter-out $(addprefix $(SLICE_RTL_DIR)/,$(SLICE_TOP_ONLY)), \
                            $(sort $(wildcard $(SLICE_RTL_DIR)/*.sv)))
