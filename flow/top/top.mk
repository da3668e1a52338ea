# ==========================================================================
# top.mk  Top level flow targets
# ==========================================================================

TOP_CONFIG      = $(PROJECT_ROOT)/flow/top/config.mk
TOP_WORK        = build/top
TOP_RESULTS     = $(TOP_WORK)/results/asap7/frw_top/base
TOP_LOGS        = $(TOP_WORK)/logs/asap7/frw_top/base
TOP_STAMPS      = $(TOP_WORK)/stamps
TOP_PLAN        = $(TOP_WORK)/plan
# Threads of the top's flow and sign-off. The layouts repeat exactly only
# at the same thread count, and the recorded top runs used 8.
TOP_CORES      ?= 8
# SLVT serves the clock tree at the top, which places its cells itself,
# and the ECO stage's repair (TOP_ECO_DONT_USE below), not the flow's
# synthesis, placement and repair
TOP_DONT_USE    = $(DONT_USE_CELLS) *_ASAP7_75t_SL
TOP_ORFS_ARGS   = --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_CORES) \
                  SLICE_LEF=$(PROJECT_ROOT)/$(SLICE_VIEWS)/frw_slice.lef
TOP_ORFS        = $(MAKE) $(TOP_ORFS_ARGS) DONT_USE_CELLS='$(TOP_DONT_USE)'

include flow/top/rtl.mk

# Inputs of each stage, by content
TOP_RTL         = $(addprefix rtl/,$(TOP_RTL_FILES))
TOP_SLICE_VIEWS = $(SLICE_VIEWS)/frw_slice.lef $(SLICE_VIEWS)/frw_slice_ss.lib \
                  $(SLICE_VIEWS)/frw_slice_ff.lib
TOP_COMMON      = flow/common/asap7.mk flow/top/config.mk scripts/flow_stamp.py
TOP_SYNTH_IN    = $(TOP_COMMON) flow/top/rtl.mk $(TOP_RTL) flow/top/frw_top.sdc \
                  constraints/frw_top_func.sdc flow/top/ideal_slice_view.py flow/top/synth_keep.tcl \
                  $(TOP_SLICE_VIEWS)
TOP_FLOOR_IN    = $(TOP_STAMPS)/synth scripts/floorplan_top.py flow/top/floorplan.tcl flow/top/band_rows.tcl flow/top/top_lib.tcl \
                  flow/top/pdn.tcl flow/top/slice_mesh.tcl flow/top/scan_swap.tcl \
                  flow/slice/scan_swap.tcl
TOP_PLACE_IN    = $(TOP_STAMPS)/floorplan flow/top/config_place.tcl flow/top/top_lib.tcl flow/top/place_repair.tcl flow/top/scan_stitch.tcl \
                  flow/slice/scan_stitch.tcl
TOP_SETTINGS    = "dont_use=$(TOP_DONT_USE)" "flow=$(FLOW_HOME)" \
                  "openroad=$(shell openroad -version 2>/dev/null)" \
                  "yosys=$(shell yosys -V 2>/dev/null)"

.PHONY: top-synth top-floorplan top-place top-report top-clean

# The placed slice's view has one unbuffered clock net for its clock tree
# path, which is left out; a slice with its tree keeps its insertion, to
# which the top's own branches are balanced.
TOP_VIEW_COPY   = $(if $(filter place,$(SLICE_VIEW_STAGE)),$(PYTHON) flow/top/ideal_slice_view.py,cp)

top-synth: slice-abstract
	@$(STAMP) $(TOP_STAMPS)/synth --inputs $(TOP_SYNTH_IN) --settings $(TOP_SETTINGS) \
	  --outputs $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
	  -- sh -c "mkdir -p $(TOP_WORK)/views && \
	            $(TOP_VIEW_COPY) $(SLICE_VIEWS)/frw_slice_ss.lib $(TOP_WORK)/views/frw_slice_ss.lib && \
	            $(TOP_VIEW_COPY) $(SLICE_VIEWS)/frw_slice_ff.lib $(TOP_WORK)/views/frw_slice_ff.lib && \
	            $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth"

# The die is sized from the slice abstract before the flow's floorplan
# step reads it.
top-floorplan: top-synth
	@$(STAMP) $(TOP_STAMPS)/floorplan --inputs $(TOP_FLOOR_IN) \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  -- sh -c "openroad -python -exit scripts/floorplan_top.py \
	              --odb $(TOP_RESULTS)/1_synth.odb --plan-dir $(TOP_PLAN) && \
	            $(TOP_ORFS) do-floorplan"

top-place: top-floorplan
	@$(STAMP) $(TOP_STAMPS)/place --inputs $(TOP_PLACE_IN) \
	  --outputs $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
	  -- $(TOP_ORFS) do-place
	@$(MAKE) --no-print-directory top-report

# Worst paths in both modes, congestion and pictures of the placed top
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_top_report_func TOP_MODE=func | grep -v "STA-11[14][01]"
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_top_report_shift TOP_MODE=shift | grep -v "STA-11[14][01]"

top-clean:
	rm -rf $(TOP_WORK)

# Clock tree: the H-tree to one tap per slice, then trees below the taps
TOP_CTS_IN      = $(TOP_STAMPS)/place flow/top/cts.mk flow/top/htree.tcl flow/top/post_cts.tcl \
                  flow/top/clock_lib.tcl
TOP_ROUTE_IN    = $(TOP_STAMPS)/cts flow/top/route.mk flow/top/grt_ports.tcl flow/top/clock_lib.tcl
TOP_ECO_IN      = $(TOP_STAMPS)/route flow/common/eco.tcl flow/common/eco_lib.tcl flow/common/eco_fill.tcl \
                  flow/common/eco_route.tcl flow/common/eco_parasitics.tcl flow/common/unique_net_names.tcl \
                  flow/common/eco_fast_hold.tcl flow/common/eco_flop_vt.tcl flow/top/eco_setup_margin.sdc \
                  flow/top/eco_input_trim.tcl flow/top/eco_flat_hold.tcl flow/top/clock_lib.tcl

# Timing and electrical repair on the routed top, as on the slice. The
# drawn H-tree keeps its wires, and so does every net that the repair does
# not change or crowd. On by default since run T15 (the stage on run T14):
# hold at FF from -48.8 to -3.2 ps, slew pins from 35 to 9, and routing
# and LVS clean at sign-off, with setup at SS about as before (-85.1 ps,
# the configuration input path, runs/closure_top.rst).
TOP_ECO        ?= 1
# Hold margin of the top's ECO repair (ps). At 5 ps, run T19's routed hold
# cells left -5.1 ps at FF on out_ready (5 endpoints); at 10 ps, run T21's
# repair added 2,409 hold buffers, mostly on the output stage's scan
# inputs, which took hold buffers to 11.07% of the top's cell area against
# 10% (run T18: 7.98%), and still left -4.1 ps on out_ready. The cause is
# the inputs' reference register: with SS and FF loaded together it is the
# register nearest the mean at both corners, and at FF it arrived later
# than sign-off's, which took 12.5 ps off the out_ready paths (trial TP2:
# +8.0 ps in the stage, -4.5 ps at sign-off). The stage therefore also
# times the inputs' minimum budgets from sign-off's FF reference
# (flow/common/eco_fast_hold.tcl), which reads -4.5, -3.5 and -1.3 ps on
# TP2's three endpoints, as sign-off does. The slice's stage does the same
# since run S32: on run S28's routed slice the worst input hold had read
# the same within 0.2 ps with it, but run S31 ended at -4.0 ps at FF on
# core_data inputs at sign-off where its stage read +5.0 ps.
TOP_ECO_HOLD_MARGIN_PS = 5
# The setup repair's last phase is left out at the top (flow/common/eco.tcl)
TOP_ECO_SKIP_LAST_GASP = 1
# The ECO stage's repair may swap cells on a failing path to SLVT. Run
# T22 left -9.4 ps at SS on the sequencer's synchronised reset to column
# 7's release registers (sequencer_reset_q to u_sequencer.rel_plane[14]),
# through four RVT and LVT buffers that the repair could not make faster
# without it; SLVT then stood at 11.18% of the flat design's cells against
# the limit of 32%.
TOP_ECO_DONT_USE = $(DONT_USE_CELLS)
TOP_ECO_ORFS    = $(MAKE) $(TOP_ORFS_ARGS) DONT_USE_CELLS='$(TOP_ECO_DONT_USE)'
# The inputs' minimum budgets also count from the slices' register mean at
# FF (flow/top/eco_flat_hold.tcl), which the flat run takes as its
# reference: run T24's flat run read -8.0 ps of hold on out_ready where
# its sign-off read +6.2 ps. Before the extraction, the hold buffers on
# input trunks shared by a slice pin and other loads are removed
# (flow/top/eco_input_trim.tcl): they held copy 0's core_data 137.2 ps
# over its budget in run T24.
TOP_ECO_ARGS    = ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) ECO_SKIP_LAST_GASP=$(TOP_ECO_SKIP_LAST_GASP) \
                  ECO_EXTRA_SDC='$(PROJECT_ROOT)/flow/top/eco_setup_margin.sdc $(PROJECT_ROOT)/flow/common/eco_fast_hold.tcl \
                                 $(PROJECT_ROOT)/flow/top/eco_flat_hold.tcl'
# Rounds of the top's ECO stage, 1 or 2 (eco_again in the Makefile). Trial
# TP3 (run T22's flow with SLVT in the repair and the port units delayed
# after global routing) read -36.8 ps at SS before its one round and
# -4.9 ps at sign-off after it (7 endpoints, the sequencer's plane
# registers to its release requests). A second round, as the slice's,
# stopped OpenROAD on a segmentation fault in its setup repair in run T23
# (rsz::UnbufferMove, in grt::GlobalRouter::getPinGridPositions, on the
# database that the first round had routed), so the top runs one.
TOP_ECO_ROUNDS  = 1
# Before the repair, flip-flops at either end of a path under this setup
# slack at SS (ps) take their SLVT cell (flow/common/eco_flop_vt.tcl), and
# the repair then mends the hold paths that start at them.
# The scan flops are kept from the repair itself, and run T23's last miss
# (-9.6 ps) ended on an RVT register whose SLVT twin, swapped on T23's
# routed database after its repair, took the path to +13.6 ps.
TOP_ECO_FLOP_VT_MARGIN_PS = 10
# After the last round, each flip-flop that drives a load pin over its
# slew limit takes its SLVT cell too, and a new session checks the swapped
# registers' hold and the slew (the same script): run T24's one slew pin
# (0.3201 ns against 0.32 ns) hung on a spine register's 68 um net.
# Then each cell on a path under this setup slack at SS (ps), read with
# the ECO stage's 40 ps of setup uncertainty, takes its SLVT cell of the
# same footprint (flow/top/eco_path_vt.tcl), and a new session checks the
# swapped cells' hold. The flat run of runs T29 and S33 read -3.6 ps on
# u_slice_6's sb_ready to u_sequencer.granted_q, 4.5 ps under the top's
# sign-off on its views (+0.9 ps). The 10 ps past sign-off's uncertainty
# covers that difference twice, and no wire changes to need more.
TOP_PATH_VT_MARGIN_PS = 0
TOP_PATH_VT_IN  = $(TOP_STAMPS)/eco flow/top/eco_path_vt.tcl
TOP_BEFORE_FINAL = $(if $(filter 1,$(TOP_ECO)),path-vt,route)
TOP_FINAL_IN    = $(TOP_STAMPS)/$(TOP_BEFORE_FINAL) flow/top/final_rc.tcl \
                  flow/common/unique_net_names.tcl $(SLICE_STAMPS)/final

.PHONY: top-cts top-route top-eco top-path-vt top-final top-signoff

top-cts: top-place
	@$(STAMP) $(TOP_STAMPS)/cts --inputs $(TOP_CTS_IN) \
	  --outputs $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  -- $(TOP_ORFS) do-4_1_cts do-4_cts

top-route: top-cts
	@$(STAMP) $(TOP_STAMPS)/route --inputs $(TOP_ROUTE_IN) \
	  --outputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  -- $(TOP_ORFS) do-route

top-eco: top-route
	@$(STAMP) $(TOP_STAMPS)/eco --inputs $(TOP_ECO_IN) --settings "hold_margin=$(TOP_ECO_HOLD_MARGIN_PS) last_gasp=$(TOP_ECO_SKIP_LAST_GASP)" "dont_use=$(TOP_ECO_DONT_USE)" "rounds=$(TOP_ECO_ROUNDS)" "flop_vt=$(TOP_ECO_FLOP_VT_MARGIN_PS)" \
	  --outputs $(TOP_RESULTS)/5_route.odb \
	  -- sh -c "rm -f $(TOP_RESULTS)/5_4_eco_routed.odb $(TOP_RESULTS)/5_3_trim.odb && \
	            $(TOP_ORFS) command ECO_TRIM_INPUT=5_3_fillcell.odb ECO_TRIM_OUTPUT=5_3_trim.odb \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/top/eco_input_trim.tcl' \
	            > $(TOP_LOGS)/5_4_eco_trim.log 2>&1 && \
	            $(TOP_ORFS) command ECO_SPEF=5_4_eco_before.spef ECO_INPUT_DB=5_3_trim.odb \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_parasitics.tcl' \
	            > $(TOP_LOGS)/5_4_eco_parasitics.log 2>&1 && \
	            rm -f $(TOP_RESULTS)/5_4_eco_grt.odb $(TOP_RESULTS)/5_3_flop_vt.odb && \
	            $(TOP_ECO_ORFS) command ECO_SPEF=5_4_eco_before.spef $(TOP_ECO_ARGS) \
	              ECO_FLOP_VT_MARGIN_PS=$(TOP_ECO_FLOP_VT_MARGIN_PS) \
	              ECO_FLOP_VT_INPUT=5_3_trim.odb ECO_FLOP_VT_OUTPUT=5_3_flop_vt.odb \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_flop_vt.tcl' \
	            > $(TOP_LOGS)/5_4_eco_flop_vt.log 2>&1 && \
	            $(TOP_ECO_ORFS) command ECO_SPEF=5_4_eco_before.spef $(TOP_ECO_ARGS) \
	              ECO_INPUT_DB=5_3_flop_vt.odb \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco.tcl' \
	            > $(TOP_LOGS)/5_4_eco.log 2>&1 && \
	            { $(call eco_route,$(TOP_ORFS),$(TOP_LOGS),$(TOP_RESULTS)); } && \
	            $(TOP_ORFS) command OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_fill.tcl' \
	            > $(TOP_LOGS)/5_4_eco_fill.log 2>&1 \
	            $(if $(filter 2,$(TOP_ECO_ROUNDS)),&& $(call eco_again,$(TOP_ECO_ORFS),$(TOP_LOGS),$(TOP_RESULTS),$(TOP_ECO_ARGS),1)) && \
	            $(TOP_ECO_ORFS) command ECO_SPEF=5_4_eco.spef $(TOP_ECO_ARGS) ECO_FLOP_VT_SELECT=slew \
	              ECO_FLOP_VT_STEP=swap ECO_FLOP_VT_INPUT=5_route.odb ECO_FLOP_VT_OUTPUT=5_route.odb \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_flop_vt.tcl' \
	            > $(TOP_LOGS)/5_4_eco_flop_vt_slew.log 2>&1 && \
	            $(TOP_ECO_ORFS) command ECO_SPEF=5_4_eco.spef $(TOP_ECO_ARGS) ECO_FLOP_VT_SELECT=slew \
	              ECO_FLOP_VT_STEP=check ECO_FLOP_VT_OUTPUT=5_route.odb \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_flop_vt.tcl' \
	            > $(TOP_LOGS)/5_4_eco_flop_vt_check.log 2>&1"

# The stage swaps on a copy of the ECO stage's database, taken with the
# ECO's stamp and kept until that stamp changes, because 5_route.odb is
# this stage's own output after a run: run again alone, the stage would
# otherwise swap on the cells that it swapped before. The swapped database
# is not extracted, and replaces 5_route.odb only after its check.
top-path-vt: top-eco
	@$(STAMP) $(TOP_STAMPS)/path-vt --inputs $(TOP_PATH_VT_IN) --settings "margin=$(TOP_PATH_VT_MARGIN_PS)" \
	  --outputs $(TOP_RESULTS)/5_route.odb \
	  -- sh -c "{ cmp -s $(TOP_STAMPS)/eco $(TOP_RESULTS)/5_5_path_vt_input.stamp || \
	              { cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_path_vt_input.odb && \
	                cp $(TOP_STAMPS)/eco $(TOP_RESULTS)/5_5_path_vt_input.stamp; }; } && \
	            rm -f $(TOP_RESULTS)/5_5_path_vt.odb && \
	            $(TOP_ORFS) command ECO_INPUT_DB=5_5_path_vt_input.odb ECO_SPEF=5_5_path_vt.spef \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_parasitics.tcl' \
	            > $(TOP_LOGS)/5_5_path_vt_parasitics.log 2>&1 && \
	            $(TOP_ECO_ORFS) command ECO_SPEF=5_5_path_vt.spef $(TOP_ECO_ARGS) \
	              ECO_PATH_VT_MARGIN_PS=$(TOP_PATH_VT_MARGIN_PS) ECO_PATH_VT_STEP=swap \
	              ECO_PATH_VT_INPUT=5_5_path_vt_input.odb ECO_PATH_VT_OUTPUT=5_5_path_vt.odb \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/top/eco_path_vt.tcl' \
	            > $(TOP_LOGS)/5_5_path_vt.log 2>&1 && \
	            $(TOP_ECO_ORFS) command ECO_SPEF=5_5_path_vt.spef $(TOP_ECO_ARGS) \
	              ECO_PATH_VT_STEP=check ECO_PATH_VT_OUTPUT=5_5_path_vt.odb \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/top/eco_path_vt.tcl' \
	            > $(TOP_LOGS)/5_5_path_vt_check.log 2>&1 && \
	            cp $(TOP_RESULTS)/5_5_path_vt.odb $(TOP_RESULTS)/5_route.odb"

# Final database, netlist, parasitics, reports and the GDS with the slices
top-final: top-$(TOP_BEFORE_FINAL)
	@$(STAMP) $(TOP_STAMPS)/final --inputs $(TOP_FINAL_IN) \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.gds \
	  -- $(TOP_ORFS) do-finish do-gds

top-signoff: top-final
	signoff run signoff/frw_top.toml -j $(TOP_CORES)
