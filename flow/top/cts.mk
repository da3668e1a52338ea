# ==========================================================================
# cts.mk  Top clock tree settings
# ==========================================================================

# The H-tree script builds the tree down to one tap per slice and hands the
# tree builder the branch nets below the taps.
export PRE_CTS_TCL      = $(PROJECT_ROOT)/flow/top/htree.tcl

# Port budgets follow the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(PROJECT_ROOT)/flow/top/post_cts.tcl

# Latest clock delay of the pending copies at SS (ps), 0 for none. The
# step in post_cts.tcl ran in trial TP1 through the tree stage only, so it
# stays off until a routed run has judged it.
export TOP_COPY_SKEW_PS ?= 0
