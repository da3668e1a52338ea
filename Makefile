# ==========================================================================
# Makefile  Nyasa-FRW implementation flow
# ==========================================================================

FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 8
PYTHON         ?= python3
PROJECT_ROOT   := $(CURDIR)
STAMP           = $(PYTHON) $(PROJECT_ROOT)/scripts/flow_stamp.py

# The platform overwrites DONT_USE_CELLS in its own makefile, so the list
# goes on the flow's command line. DFFHQx4 has no scan equivalent.
DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all synth floorplan place
all: place

# ------------------------------------------------------------------
# Slice partition
# ------------------------------------------------------------------
SLICE_CONFIG    = $(PROJECT_ROOT)/flow/slice/config.mk
SLICE_WORK      = build/slice
SLICE_RESULTS   = $(SLICE_WORK)/results/asap7/frw_slice/base
SLICE_LOGS      = $(SLICE_WORK)/logs/asap7/frw_slice/base
SLICE_STAMPS    = $(SLICE_WORK)/stamps
SLICE_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(SLICE_CONFIG) NUM_CORES=$(NUM_CORES) \
                  DONT_USE_CELLS='$(DONT_USE_CELLS)'

include flow/slice/rtl.mk

# Inputs of each stage, by content
SLICE_COMMON    = flow/common/asap7.mk flow/slice/config.mk scripts/flow_stamp.py
SLICE_SYNTH_IN  = $(SLICE_COMMON) flow/slice/rtl.mk flow/slice/synth.mk $(SLICE_RTL) \
                  flow/slice/frw_slice.sdc constraints/frw_slice_common.sdc
SLICE_FLOOR_IN  = $(SLICE_STAMPS)/synth flow/slice/floorplan.mk scripts/floorplan_slice.py \
                  flow/slice/macro_place.tcl flow/slice/tapcell.tcl flow/slice/pdn.tcl \
                  flow/slice/scan_swap.tcl
SLICE_PLACE_IN  = $(SLICE_STAMPS)/floorplan flow/slice/place.mk flow/slice/connect_supplies.tcl \
                  flow/slice/post_gpl.tcl flow/slice/scan_stitch.tcl
SLICE_SETTINGS  = "dont_use=$(DONT_USE_CELLS)" "flow=$(FLOW_HOME)" \
                  "openroad=$(shell openroad -version 2>/dev/null)" \
                  "yosys=$(shell yosys -V 2>/dev/null)"

.PHONY: slice-synth slice-floorplan slice-place slice-gpl slice-abstract slice-report
.PHONY: ci-slice-gpl slice-ci-check slice-clean

slice-synth:
	@$(STAMP) $(SLICE_STAMPS)/synth --inputs $(SLICE_SYNTH_IN) --settings $(SLICE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc \
	  -- $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

slice-floorplan: slice-synth
	@$(STAMP) $(SLICE_STAMPS)/floorplan --inputs $(SLICE_FLOOR_IN) \
	  --outputs $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc \
	  -- $(SLICE_ORFS) do-floorplan

# The floorplan script fixes every pin, so pin placement finds none to move.
slice-gpl: slice-floorplan
	@$(STAMP) $(SLICE_STAMPS)/gpl --inputs $(SLICE_PLACE_IN) \
	  --outputs $(SLICE_RESULTS)/3_3_place_gp.odb \
	  -- $(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

slice-place: slice-gpl
	@$(STAMP) $(SLICE_STAMPS)/place --inputs $(SLICE_STAMPS)/gpl \
	  --outputs $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc \
	  -- sh -c "$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	            $(MAKE) --no-print-directory slice-report"

# Worst paths at both corners, congestion and a picture of the placed slice
slice-report:
	$(SLICE_ORFS) command OR_ARGS="-exit $(PROJECT_ROOT)/flow/slice/report_place.tcl" \
	  2>&1 | tee $(SLICE_LOGS)/report_place.log | grep -v "STA-11[14][01]"

# Clock tree, then repair on the built tree
SLICE_CTS_IN    = $(SLICE_STAMPS)/place flow/slice/cts.mk $(wildcard flow/slice/cts_*.tcl) \
                  flow/slice/post_cts.tcl flow/slice/clock_pads.tcl flow/slice/clock_report.tcl
SLICE_ROUTE_IN  = $(SLICE_STAMPS)/cts flow/slice/route.mk flow/slice/grt_layers.tcl \
                  flow/slice/grt_clock.tcl
SLICE_ECO_IN    = $(SLICE_STAMPS)/route flow/common/eco.tcl flow/common/eco_lib.tcl flow/common/eco_leaves.tcl \
                  flow/common/eco_fill.tcl flow/common/eco_parasitics.tcl flow/common/eco_route.tcl \
                  flow/slice/eco_routing.tcl constraints/frw_slice_budgets.sdc \
                  flow/common/eco_fast_hold.tcl flow/common/unique_net_names.tcl \
                  flow/slice/eco_clock.tcl flow/slice/clock_pads.tcl flow/slice/clock_report.tcl

# The ECO stage is on for the slice, and the final database is the
# stage's. Run S20 (runs/closure_slice.rst) took run S18's routed slice
# from -55.0 ps setup at SS and -43.1 ps hold at FF to -5.4 and -9.9 ps on
# the stage's own extraction, and its router ended at no marker (run S18:
# one). Laying every net again after a repair that split clock leaves had
# undone it (runs S13 and S14); the stage splits none.
SLICE_ECO      ?= 1
# Leaves split where a register clock pin reads over this at SS (ps); 0
# splits none. The split leaves of run S14 were routed worse than the
# leaves they came from, when most slow leaves spanned an SRAM (run S27).
# With the leaves kept off the SRAMs (run S28), the six leaves over the
# 60 ps clock slew limit at TT (64.2 to 70.3 ps) are SLVT gates of 24 to
# 26 registers whose own edge is slow (Elmore delay of their wire under
# 5 ps); they read 81.4 to 87.7 ps at SS, and every other leaf at most
# 79.2 ps. Halving their load brings them under the limit. Split at 80 ps,
# run S28 was left with one register pin at 60.04 ps at TT (a 23-register
# gate copy in the seam receiver), which read 76.4 ps at SS; over the
# register pins above 45 ps at TT the SS figure is 1.22 to 1.46 times the
# TT one, so a pin at 72 ps at SS reads at most 59.2 ps at TT.
SLICE_ECO_CLOCK_SLEW_PS = 72
# Hold margin of the slice's ECO repair (ps). The flat run read a slice's
# hold up to 9 ps worse than the slice alone (flat run of runs T18 and S20),
# but at 10 ps (run S23) the repair changed the nets of 2,964 cells (run
# S20, at 5 ps: 1,487), 16,027 neighbouring nets were laid again (9,770),
# and setup at SS went from the repair's +3.4 ps to -96.0 ps once routed.
SLICE_ECO_HOLD_MARGIN_PS = 5
# Rounds of the ECO stage, 1 to 3 (eco_again below). Each later round
# repairs on the routed wires of the one before (slice run S27). Run S28
# read -35.2 ps of setup at SS before the first round, -27.3 ps after it
# and -10.2 ps after the second, whose repair changed 88 nets (the first
# 749); a third round repairs what the second's routing left.
SLICE_ECO_ROUNDS = 3
# Slew and capacitance margin of the ECO stage's repair_design (percent).
# Run S31's third round left one load pin at 0.3209 ns against the 0.320
# ns limit.
SLICE_ECO_SLEW_MARGIN = 5
# The repair times the inputs' minimum delays from sign-off's FF reference
# register too (flow/common/eco_fast_hold.tcl, as at the top): run S31,
# without it, read -4.0 ps of hold at FF on 93 core_data inputs into the
# ingress skid registers where its ECO stage saw them met.
SLICE_ECO_ARGS  = ECO_ROUTING_TCL=$(PROJECT_ROOT)/flow/slice/eco_routing.tcl \
                  ECO_HOLD_MARGIN_PS=$(SLICE_ECO_HOLD_MARGIN_PS) \
                  ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) \
                  ECO_EXTRA_SDC='$(PROJECT_ROOT)/constraints/frw_slice_budgets.sdc $(PROJECT_ROOT)/flow/common/eco_fast_hold.tcl'
# Clock branches set again on the routed parasitics before each round
# (flow/slice/eco_clock.tcl): the SRAM clock pins this lead before the
# routed register mean at SS, and leaves more than the given figure after
# it brought back (-1 leaves them), within the margin; all in ps. Hold at
# the SRAM inputs at FF sets the lead. On run S33's routed tree, with the
# SRAM pins 51.6 ps ahead of the mean, the read paths had 284.7 ps of setup
# slack at SS and the write paths 135.0 ps, while the writeback data had
# 8.3 ps of hold at FF; at 40 ps only a few inputs need hold cells.
SLICE_ECO_SRAM_LEAD_PS  = 40
SLICE_ECO_LEAF_LATE_PS  = 8
SLICE_ECO_CLOCK_MARGIN_PS = 3
slice_eco_clock = $(SLICE_ORFS) command ECO_INPUT_DB=$(1) ECO_SPEF=$(2) \
	    ECO_SRAM_LEAD_PS=$(SLICE_ECO_SRAM_LEAD_PS) ECO_LEAF_LATE_PS=$(SLICE_ECO_LEAF_LATE_PS) \
	    ECO_CLOCK_MARGIN_PS=$(SLICE_ECO_CLOCK_MARGIN_PS) \
	    OR_ARGS='-exit $(PROJECT_ROOT)/flow/slice/eco_clock.tcl' \
	    > $(SLICE_LOGS)/5_4_eco_clock.log 2>&1
# Closing repairs on the ECO stage's result (flow/slice/close.tcl):
# repeaters on long nets of the paths that miss setup at SS, SLVT cells on
# the paths still under SLICE_CLOSE_SETUP_PS where hold at FF keeps
# SLICE_CLOSE_HOLD_PS, and the nets that the last detailed route left with
# markers laid again. The figures are in ps.
SLICE_CLOSE    ?= 1
SLICE_CLOSE_WIRE_PS  = 40
SLICE_CLOSE_SETUP_PS = 15
SLICE_CLOSE_HOLD_PS  = 5
SLICE_CLOSE_ARGS = $(SLICE_ECO_ARGS) CLOSE_WIRE_PS=$(SLICE_CLOSE_WIRE_PS) \
                   CLOSE_SETUP_PS=$(SLICE_CLOSE_SETUP_PS) CLOSE_HOLD_PS=$(SLICE_CLOSE_HOLD_PS)
SLICE_CLOSE_IN  = $(SLICE_STAMPS)/eco flow/slice/close.tcl flow/slice/close_report.tcl \
                  flow/common/eco_lib.tcl flow/common/eco_parasitics.tcl flow/common/eco_route.tcl \
                  flow/common/eco_fill.tcl constraints/frw_slice_budgets.sdc \
                  flow/common/eco_fast_hold.tcl flow/common/unique_net_names.tcl
SLICE_BEFORE_FINAL = $(if $(filter 1,$(SLICE_ECO)),$(if $(filter 1,$(SLICE_CLOSE)),close,eco),route)
SLICE_FINAL_IN  = $(SLICE_STAMPS)/$(SLICE_BEFORE_FINAL) flow/slice/final.mk \
                  flow/common/unique_net_names.tcl

.PHONY: slice-cts slice-route slice-eco slice-close slice-final slice-signoff

# Detailed routing of the ECO stage for both levels, $(1) the level's ORFS
# command, $(2) its logs and $(3) its results: each attempt is a session of
# its own from the database that eco.tcl wrote after global route, and an
# attempt that stops on a pin without access point (DRT-1231) lists the
# pins for the next one, whose cells' surroundings are cleared; the last
# attempt lays every net again from the kept global routes
# (flow/common/eco_route.tcl). Four attempts: in slice run S16 the second
# attempt, with the first pin's surroundings cleared, stopped on another
# pin two rounds later, so the third clears around both before the last
# lays every net. The routing session
# has ended with a failed status after writing its database (slice run
# S13), so an attempt is judged by that database.
ECO_ROUTE_ATTEMPTS = 4
eco_route = attempt=1; \
	    while :; do \
	      $(1) command ECO_ATTEMPT=\$$attempt ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
	        OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_route.tcl' \
	        > $(2)/5_4_eco_route_\$$attempt.log 2>&1; \
	      test -s $(3)/5_4_eco_routed.odb && break; \
	      grep -q 'DRT-1231\|DRT-0206' $(2)/5_4_eco_route_\$$attempt.log && test \$$attempt -lt $(ECO_ROUTE_ATTEMPTS) || exit 1; \
	      attempt=\$$((attempt + 1)); \
	    done

# A further round of the ECO stage, from the database and extraction of
# the round before, $(1) the level's ORFS command, $(2) its logs, $(3) its
# results and $(4) the level's arguments of eco.tcl. The first round's
# repair is timed on the old wires, and the nets that it changes are laid
# again among its neighbours: slice run S24's repair read +4.2 ps of setup
# at SS and its routed result -77.0 ps on the nets laid again. The next
# round repairs what is left on the routed wires of the first, which
# changes far fewer nets. The logs of the round before go to a folder of
# their own, $(5) the number of the round before. $(6), where given, names
# a function of the database and its parasitics that runs a session of the
# level's own between the extraction and the repair (the slice's clock
# branches, eco_clock below). The round's parasitics
# are extracted in a session of their own, as for the first. In slice run
# S25 the second round's repair_design stopped on EST-0104 (inconsistent
# parasitics state) right after remove_fillers: the first round's fill is
# tied to the supplies, and removing it after the placement estimate left
# nets marked as changed. eco.tcl now removes the fillers first, and slice
# run S27's second round ran through.
eco_again = rm -rf $(2)/eco_round$(5) && mkdir -p $(2)/eco_round$(5) && mv $(2)/5_4_eco*.log $(2)/eco_round$(5)/ && \
	    cp $(3)/5_route.odb $(3)/5_5_eco_input.odb && \
	    $(1) command ECO_INPUT_DB=5_5_eco_input.odb ECO_SPEF=5_5_eco_input.spef \
	      OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_parasitics.tcl' \
	    > $(2)/5_4_eco_parasitics.log 2>&1 && \
	    $(if $(6),$(call $(6),5_5_eco_input.odb,5_5_eco_input.spef) && )\
	    rm -f $(3)/5_4_eco_grt.odb $(3)/5_4_eco_routed.odb && \
	    $(1) command ECO_INPUT_DB=5_5_eco_input.odb ECO_SPEF=5_5_eco_input.spef $(4) \
	      OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco.tcl' \
	    > $(2)/5_4_eco.log 2>&1 && \
	    { $(call eco_route,$(1),$(2),$(3)); } && \
	    $(1) command OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_fill.tcl' \
	    > $(2)/5_4_eco_fill.log 2>&1

slice-cts: slice-place
	@$(STAMP) $(SLICE_STAMPS)/cts --inputs $(SLICE_CTS_IN) \
	  --outputs $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc \
	  -- $(SLICE_ORFS) do-4_1_cts do-4_cts

# Global route, which stops on overflow, then detailed route and fill
slice-route: slice-cts
	@$(STAMP) $(SLICE_STAMPS)/route --inputs $(SLICE_ROUTE_IN) \
	  --outputs $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc \
	  -- $(SLICE_ORFS) do-route

# Timing and electrical repair on the routed slice, from the router's own
# database each time, so that the stage can be run again on its own. The
# routing session has ended with a failed status after writing its
# database (slice run S13), so its result is judged by that database, which
# is removed first.
slice-eco: slice-route
	@$(STAMP) $(SLICE_STAMPS)/eco --inputs $(SLICE_ECO_IN) \
	  --settings "clock_slew=$(SLICE_ECO_CLOCK_SLEW_PS) hold_margin=$(SLICE_ECO_HOLD_MARGIN_PS) rounds=$(SLICE_ECO_ROUNDS) slew_margin=$(SLICE_ECO_SLEW_MARGIN)" \
	             "sram_lead=$(SLICE_ECO_SRAM_LEAD_PS) leaf_late=$(SLICE_ECO_LEAF_LATE_PS) clock_margin=$(SLICE_ECO_CLOCK_MARGIN_PS)" \
	  --outputs $(SLICE_RESULTS)/5_route.odb \
	  -- sh -c "rm -f $(SLICE_RESULTS)/5_5_eco_result.odb $(SLICE_RESULTS)/5_5_eco_result_drc.rpt && \
	            $(SLICE_ORFS) command ECO_SPEF=5_3_leaves_before.spef \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_parasitics.tcl' \
	            > $(SLICE_LOGS)/5_4_eco_leaves_parasitics.log 2>&1 && \
	            $(SLICE_ORFS) command ECO_CLOCK_SLEW_PS=$(SLICE_ECO_CLOCK_SLEW_PS) ECO_SPEF=5_3_leaves_before.spef \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_leaves.tcl' \
	            > $(SLICE_LOGS)/5_4_eco_leaves.log 2>&1 && \
	            rm -f $(SLICE_RESULTS)/5_4_eco_routed.odb && \
	            $(SLICE_ORFS) command ECO_INPUT_DB=5_3_leaves.odb ECO_SPEF=5_4_eco_before.spef \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_parasitics.tcl' \
	            > $(SLICE_LOGS)/5_4_eco_parasitics.log 2>&1 && \
	            $(call slice_eco_clock,5_3_leaves.odb,5_4_eco_before.spef) && \
	            rm -f $(SLICE_RESULTS)/5_4_eco_grt.odb && \
	            $(SLICE_ORFS) command $(SLICE_ECO_ARGS) \
	              ECO_INPUT_DB=5_3_leaves.odb ECO_SPEF=5_4_eco_before.spef \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco.tcl' \
	            > $(SLICE_LOGS)/5_4_eco.log 2>&1 && \
	            { $(call eco_route,$(SLICE_ORFS),$(SLICE_LOGS),$(SLICE_RESULTS)); } && \
	            $(SLICE_ORFS) command OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_fill.tcl' \
	            > $(SLICE_LOGS)/5_4_eco_fill.log 2>&1 \
	            $(if $(filter 2 3,$(SLICE_ECO_ROUNDS)),&& $(call eco_again,$(SLICE_ORFS),$(SLICE_LOGS),$(SLICE_RESULTS),$(SLICE_ECO_ARGS),1,slice_eco_clock)) \
	            $(if $(filter 3,$(SLICE_ECO_ROUNDS)),&& $(call eco_again,$(SLICE_ORFS),$(SLICE_LOGS),$(SLICE_RESULTS),$(SLICE_ECO_ARGS),2,slice_eco_clock)) && \
	            $(call slice_eco_saved)"

# The ECO stage's result and its last router report, kept for the closing
# stage, which starts from them each time it runs. A build whose ECO stage
# ran before this copy was made gets it from the stage's 5_route.odb.
# Its last round's logs go to a folder of their own, as eco_again does for
# the rounds before.
slice_eco_saved = cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_5_eco_result.odb && \
	    cp $(SLICE_WORK)/reports/asap7/frw_slice/base/5_4_eco_drc.rpt $(SLICE_RESULTS)/5_5_eco_result_drc.rpt && \
	    rm -rf $(SLICE_LOGS)/eco_round$(SLICE_ECO_ROUNDS) && mkdir -p $(SLICE_LOGS)/eco_round$(SLICE_ECO_ROUNDS) && \
	    mv $(SLICE_LOGS)/5_4_eco*.log $(SLICE_LOGS)/eco_round$(SLICE_ECO_ROUNDS)/

# Closing repairs, then the ECO stage's own detailed route, fill and
# extraction on them, and the slice's timing with its sign-off budgets
slice-close: slice-eco
	@$(STAMP) $(SLICE_STAMPS)/close --inputs $(SLICE_CLOSE_IN) \
	  --settings "wire=$(SLICE_CLOSE_WIRE_PS) setup=$(SLICE_CLOSE_SETUP_PS) hold=$(SLICE_CLOSE_HOLD_PS)" \
	  --outputs $(SLICE_RESULTS)/5_route.odb \
	  -- sh -c "{ test -f $(SLICE_RESULTS)/5_5_eco_result.odb || $(call slice_eco_saved); } && \
	            cp $(SLICE_RESULTS)/5_5_eco_result.odb $(SLICE_RESULTS)/5_6_close_input.odb && \
	            cp $(SLICE_RESULTS)/5_5_eco_result_drc.rpt $(SLICE_RESULTS)/5_6_close_input_drc.rpt && \
	            $(SLICE_ORFS) command ECO_INPUT_DB=5_6_close_input.odb ECO_SPEF=5_6_close_input.spef \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_parasitics.tcl' \
	            > $(SLICE_LOGS)/5_6_close_parasitics.log 2>&1 && \
	            rm -f $(SLICE_RESULTS)/5_4_eco_grt.odb $(SLICE_RESULTS)/5_4_eco_routed.odb \
	                  $(SLICE_WORK)/reports/asap7/frw_slice/base/5_6_close_paths.rpt && \
	            $(SLICE_ORFS) command $(SLICE_CLOSE_ARGS) CLOSE_STEP=route \
	              ECO_INPUT_DB=5_6_close_input.odb ECO_SPEF=5_6_close_input.spef \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/slice/close.tcl' \
	            > $(SLICE_LOGS)/5_6_close_route.log 2>&1 && \
	            { $(call eco_route,$(SLICE_ORFS),$(SLICE_LOGS),$(SLICE_RESULTS)); } && \
	            $(SLICE_ORFS) command OR_ARGS='-exit $(PROJECT_ROOT)/flow/common/eco_fill.tcl' \
	            > $(SLICE_LOGS)/5_6_close_fill.log 2>&1 && \
	            $(SLICE_ORFS) command $(SLICE_CLOSE_ARGS) CLOSE_STEP=swap ECO_SPEF=5_4_eco.spef \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/slice/close.tcl' \
	            > $(SLICE_LOGS)/5_6_close_swap.log 2>&1 && \
	            $(SLICE_ORFS) command $(SLICE_ECO_ARGS) \
	              OR_ARGS='-exit $(PROJECT_ROOT)/flow/slice/close_report.tcl' \
	            2>&1 | tee $(SLICE_LOGS)/5_6_close_report.log | grep '^close:'; \
	            test -s $(SLICE_WORK)/reports/asap7/frw_slice/base/5_6_close_paths.rpt"

# Final database, netlist, parasitics, reports and GDS
slice-final: slice-$(SLICE_BEFORE_FINAL)
	@$(STAMP) $(SLICE_STAMPS)/final --inputs $(SLICE_FINAL_IN) \
	  --outputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.gds \
	  -- $(SLICE_ORFS) do-finish do-gds

# The whole sign-off run of the slice
slice-signoff: slice-final
	signoff run signoff/frw_slice.toml -j $(NUM_CORES)

# Views of the slice for the top, one session for each corner, the three
# side by side: of the routed slice for the top's flow, of the slice with
# its tree (SLICE_VIEW_STAGE=cts) for a top that starts before the slice is
# routed, and of the placed slice for the top's synthesis in CI
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_DB    = $(if $(filter final,$(SLICE_VIEW_STAGE)),6_final.odb,$(if $(filter cts,$(SLICE_VIEW_STAGE)),4_cts.odb,3_place.odb))
SLICE_VIEWS      = $(SLICE_WORK)/abstract_$(SLICE_VIEW_STAGE)
SLICE_VIEW_RUN   = $(SLICE_ORFS) command SLICE_VIEW_DB=$(SLICE_VIEW_DB) \
                   SLICE_VIEW_DIR=$(PROJECT_ROOT)/$(SLICE_VIEWS) \
                   OR_ARGS='-exit $(PROJECT_ROOT)/flow/slice/abstract.tcl'

SLICE_VIEW_KINDS = func:ss func:ff func:tt shift:ss shift:ff shift:tt

slice-abstract: slice-$(SLICE_VIEW_STAGE)
	@$(STAMP) $(SLICE_STAMPS)/abstract_$(SLICE_VIEW_STAGE) \
	  --inputs $(SLICE_STAMPS)/$(SLICE_VIEW_STAGE) flow/slice/abstract.tcl \
	           constraints/frw_slice_func.sdc constraints/frw_slice_shift.sdc \
	  --outputs $(SLICE_VIEWS)/frw_slice.lef $(SLICE_VIEWS)/frw_slice_ss.lib \
	            $(SLICE_VIEWS)/frw_slice_ff.lib $(SLICE_VIEWS)/frw_slice_tt.lib \
	            $(SLICE_VIEWS)/frw_slice_shift_ss.lib $(SLICE_VIEWS)/frw_slice_shift_ff.lib \
	            $(SLICE_VIEWS)/frw_slice_shift_tt.lib \
	  -- sh -c "pids=''; \
	            for kind in $(SLICE_VIEW_KINDS); do \
	              mode=\$${kind%:*}; corner=\$${kind#*:}; \
	              $(SLICE_VIEW_RUN) SLICE_VIEW_MODE=\$$mode SLICE_VIEW_CORNER=\$$corner \
	                > $(SLICE_LOGS)/abstract_\$${mode}_\$$corner.log 2>&1 & pids=\"\$$pids \$$!\"; \
	            done; \
	            status=0; for pid in \$$pids; do wait \$$pid || status=1; done; exit \$$status"

# Continuous integration: through global placement, then the checks that
# must hold there
ci-slice-gpl: slice-gpl
	@$(MAKE) --no-print-directory slice-ci-check

# The checks alone, on the placed slice or on the folder that CI_CHECK_DIR
# names
CI_CHECK_LOG   ?= $(SLICE_LOGS)/ci_check.log

slice-ci-check:
	@mkdir -p $(dir $(CI_CHECK_LOG))
	$(SLICE_ORFS) command OR_ARGS="-exit $(PROJECT_ROOT)/flow/slice/ci_check.tcl" \
	  2>&1 | tee $(CI_CHECK_LOG) | grep -v "STA-11[14][01]"
	@! grep -E "STA-[0-9]+\] [a-z ]+ '[^']*' not found|^Warning: There (is|are) " $(CI_CHECK_LOG)
	@grep -q "^CI PASS" $(CI_CHECK_LOG)

slice-clean:
	rm -rf $(SLICE_WORK)

# ------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------
-include flow/top/top.mk

ifneq ($(wildcard flow/top/top.mk),)
synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place
else
synth: slice-synth
floorplan: slice-floorplan
place: slice-place
endif

# ------------------------------------------------------------------
# Models, simulation and tests
# ------------------------------------------------------------------
.PHONY: model sim test check check-function check-flow

# Murphi models of the protocol and the merge pipeline (outside CI)
model:
	scripts/run_models.sh

# Every testbench run on the RTL
sim:
	scripts/run_bench.sh

# Own tests: reference model against the bench, floorplan check
test:
	$(PYTHON) -m pytest -q tests

# Own targets on the final databases of both levels
.PHONY: targets
targets:
	FLAT_THREADS=$(FLAT_THREADS) scripts/check_targets.sh

# Flat timing of both levels at both corners: functional paths, slice
# budgets and clock arrivals, then the scan shift mode
FLAT_WORK       = build/flat
FLAT_THREADS   ?= 4

.PHONY: flat
flat:
	@rm -f $(FLAT_WORK)/summary.txt $(FLAT_WORK)/clocks.txt $(FLAT_WORK)/shift.txt; status=0; \
	for corner in ss ff; do \
	  for session in timing clocks; do \
	    scripts/flat_timing.sh $$corner --session $$session --out $(FLAT_WORK)/$$corner \
	      --threads $(FLAT_THREADS) || status=1; \
	  done; \
	  scripts/flat_timing.sh $$corner --mode shift --out $(FLAT_WORK)/shift_$$corner \
	    --threads $(FLAT_THREADS) || status=1; \
	done; \
	cat $(FLAT_WORK)/summary.txt $(FLAT_WORK)/shift.txt $(FLAT_WORK)/clocks.txt; exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
SIGNOFF_JOBS   ?= 4
CHECK_LOG       = build/check

# Testbench, coverage and mutants at both levels
check-function:
	@mkdir -p $(CHECK_LOG)
	( signoff run signoff/frw_slice.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out build/signoff-ci-slice > $(CHECK_LOG)/function_slice.log 2>&1; \
	  echo $$? > $(CHECK_LOG)/function_slice.rc ) & \
	( signoff run signoff/frw_top.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out build/signoff-ci-top > $(CHECK_LOG)/function_top.log 2>&1; \
	  echo $$? > $(CHECK_LOG)/function_top.rc ) & \
	wait

# Slice through global placement with its checks, early sign-off of both
# levels, and the floorplan targets
check-flow:
	@mkdir -p $(CHECK_LOG)
	$(MAKE) --no-print-directory ci-slice-gpl > $(CHECK_LOG)/slice_gpl.log 2>&1; \
	  echo $$? > $(CHECK_LOG)/slice_gpl.rc
	signoff run signoff/frw_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb \
	  -j $(SIGNOFF_JOBS) --out build/signoff-ci-early-slice > $(CHECK_LOG)/early_slice.log 2>&1; \
	  echo $$? > $(CHECK_LOG)/early_slice.rc
	openroad -python -exit scripts/check_floorplan.py -- slice $(SLICE_RESULTS)/3_3_place_gp.odb \
	  flow/slice > $(CHECK_LOG)/floorplan_slice.log 2>&1; \
	  echo $$? > $(CHECK_LOG)/floorplan_slice.rc
	$(MAKE) --no-print-directory top-synth SLICE_VIEW_STAGE=place > $(CHECK_LOG)/top_synth.log 2>&1; \
	  echo $$? > $(CHECK_LOG)/top_synth.rc
	signoff run signoff/frw_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D views=$(SLICE_WORK)/abstract_place \
	  -j $(SIGNOFF_JOBS) --out build/signoff-ci-early-top > $(CHECK_LOG)/early_top.log 2>&1; \
	  echo $$? > $(CHECK_LOG)/early_top.rc

# The test command of the README: everything above, the function checks
# beside the flow, then the own tests, and one verdict line
check:
	@rm -rf $(CHECK_LOG); mkdir -p $(CHECK_LOG)
	@$(MAKE) --no-print-directory check-function & \
	 $(MAKE) --no-print-directory check-flow; \
	 wait
	$(PYTHON) -m pytest -q -m "not final_netlist" tests > $(CHECK_LOG)/pytest.log 2>&1; echo $$? > $(CHECK_LOG)/pytest.rc
	@$(PYTHON) scripts/check_summary.py $(CHECK_LOG)
include flow/handoff.mk
