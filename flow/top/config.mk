# ==========================================================================
# config.mk  Top level settings for the flow
# ==========================================================================

export PROJECT_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME      = frw_top
export DESIGN_NICKNAME  = frw_top
export WORK_HOME        = $(PROJECT_ROOT)/build/top
export TOP_PLAN_DIR     = $(WORK_HOME)/plan

# ------------------------------------------------------------------
# Slice abstract
# ------------------------------------------------------------------
# The Liberty views are the copies that flow/top/top.mk puts in the top's
# views folder, without the clock tree path where the slice is only placed.
SLICE_LEF              ?= $(PROJECT_ROOT)/build/slice/abstract/frw_slice.lef
SLICE_LIB_SS           ?= $(WORK_HOME)/views/frw_slice_ss.lib
SLICE_LIB_FF           ?= $(WORK_HOME)/views/frw_slice_ff.lib
export ADDITIONAL_LEFS += $(SLICE_LEF)
export SS_LIB_FILES    += $(SLICE_LIB_SS)
export FF_LIB_FILES    += $(SLICE_LIB_FF)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# The slice is a hardened block, so synthesis reads its Liberty view and
# none of its RTL.
include $(PROJECT_ROOT)/flow/top/rtl.mk
export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/rtl/,$(TOP_RTL_FILES))
export ADDITIONAL_LIBS += $(SLICE_LIB_SS)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/top/synth_keep.tcl
export SDC_FILE         = $(PROJECT_ROOT)/flow/top/frw_top.sdc

# The top's logic is shallow, so it keeps clear of SLVT and leaves the
# design-wide SLVT share to the slices. SLVT is loaded only for the clock:
# flow/top/top.mk bars its cells from synthesis and repair, and the H-tree
# and branch scripts place SLVT BUFx12f and BUFx16f themselves.
export ASAP7_USE_VT     = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Die and core areas come from scripts/floorplan_top.py, which sizes them
# from the slice abstract.
-include $(TOP_PLAN_DIR)/plan.mk

export FOOTPRINT_TCL     = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/top/scan_swap.tcl
export PDN_TCL           = $(PROJECT_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL      = $(PROJECT_ROOT)/flow/top/slice_mesh.tcl
export PRE_TAPCELL_TCL   = $(PROJECT_ROOT)/flow/top/band_rows.tcl
# Rows stop 6 um from a slice's side, more than half of the 11.7 um
# channel, so the channels between slices get no rows and stay plain.
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 0.54

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY     = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/top/config_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/place_repair.tcl

include $(PROJECT_ROOT)/flow/top/cts.mk
include $(PROJECT_ROOT)/flow/top/route.mk
