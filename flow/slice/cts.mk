# ==========================================================================
# cts.mk  Slice clock tree settings
# ==========================================================================

# Port budgets follow the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(PROJECT_ROOT)/flow/slice/post_cts.tcl
