# ==========================================================================
# rtl.mk  Top level RTL files, without the slice
# ==========================================================================

TOP_RTL_FILES = frw_top.sv frw_config.sv frw_sequencer.sv frw_spine.sv \
                frw_output.sv frw_clock_gate.sv
