.. ==========================================================================
.. release_1_1.rst  Record of the release run of Nyasa-FRW 1.1
.. ==========================================================================

=====================================
Release 1.1: the release run V2
=====================================

1. The run
==========

Run V2 is ``make signoff NUM_CORES=8 TOP_CORES=8`` on commit 7a257a1,
whose checkout was clean (``build/release/changes`` empty). Its slice is
run S33 and its top run T29. The slice's stages were built from that
commit's files earlier in the same session, on an empty build folder, by
``make slice-place``, ``make slice-route`` and ``make slice-final``; the
content stamps of ``make signoff`` matched them, so its ``slice_build``
step took 2 s, and every later step ran in full. Trial SF1 shared the
machine during the slice's route stage.

The steps and their times (the slice's from its stage stamps):

=============================  ===========  ===========================================================
Step                           Time         Result
=============================  ===========  ===========================================================
Slice, synthesis to placement  6 min        ``make slice-place``
Slice, tree and route          47 min       ``make slice-route``
Slice, ECO stage (3 rounds)    87 min       0 router markers in each round
Slice, final and views         3 min        ``make slice-final``, ``make slice-abstract``
Top build                      76 min       ``make top-final`` (route 27 min, ECO 34 min)
Slice sign-off, ``--record``   37 min       SIGNOFF PASS, 27 checks, beside the top's build
Top sign-off, ``--record``     37 min       SIGNOFF PASS, 29 checks, beside the flat run
Flat run                       13 min       setup at SS fails by 3.6 ps; hold and clocks pass
Own targets                    5 min        14 of 14 pass
=============================  ===========  ===========================================================

``scripts/signoff_verdicts.py`` printed::

  PASS  checkout       clean at commit 7a257a1f7ae2f5fad20416706112d48226061881
  PASS  slice_build        0 min  make slice-final                               exit status 0
  PASS  slice_views        1 min  make slice-abstract                            exit status 0
  PASS  top_build         76 min  make top-final                                 exit status 0
  PASS  slice_signoff     37 min  signoff run signoff/frw_slice.toml --record    SIGNOFF PASS
                                    frw_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
                                    levels, goals, faults, record
  PASS  top_signoff       37 min  signoff run signoff/frw_top.toml --record      SIGNOFF PASS
                                    frw_top: 29 passed; not applicable: frozen, antenna, rebuilt,
                                    faults, record
  FAIL  flat              13 min  make flat                                      ss setup FAIL, ss
                                    hold PASS, ff setup PASS, ff hold PASS
  PASS  targets            5 min  make targets                                   14 passed, 0 failed
  whole run 119 min wall time (169 min of steps)
  7 passed, 1 failed

2. Sign-off
===========

The figures of both ``--record`` runs went to ``runs/signoff.csv``; the
top's rows there were written again by run T30 (section 6).

========================================  ============================  ============================
Figure                                    Slice (``frw_slice``, S33)    Top (``frw_top``, T29)
========================================  ============================  ============================
Verdict                                   PASS, 27 checks               PASS, 29 checks, levels
                                                                        included
Setup at SS, ``func``                     +6.6 ps (``core_valid`` to    +0.9 ps (``u_slice_6`` to
                                          the ingress skid)             ``u_sequencer.granted_q``)
Hold at FF, ``func``                      +5.1 ps                       +3.2 ps
Slew over 0.32 ns at SS                   none (worst 0.3177 ns)        none (worst 0.3173 ns)
Clock pin slew at TT (limit 60 ps)        53.7 ps                       30.0 ps
Port register skew at SS                  31.2 ps (``shift``),          23.6 ps (``shift``),
                                          15.1 ps (``func``)            17.9 ps (``func``)
Router markers, LVS                       0, clean                      0, clean
DRC                                       pass, 14,738 stock markers    pass, 118,316 stock markers
                                          not judged                    not judged
Static IR drop                            0.77%                         1.137% (VSS), 0.705% (VDD)
Cell area                                 5,287.9 um2                   3,290.6 um2
Power of the workload                     45.4 mW                       372.1 mW
Mutants                                   90% (86.7% by the own bench)  96.7%
========================================  ============================  ============================


3. Flat run and own targets
===========================

``make flat`` (both final netlists, each slice copy with its SPEF, the
H-tree in place)::

  corner  check  wns_ps  tns_ps  seam_ps  status_ps  spine_ps  release_ps  config_ps  budgets_ps  result  basis
  ss      setup  -3.6    -3.7    435.1    460.1      146.0     -3.6        41.0       26.4        FAIL    spef,propagated
  ss      hold   21.3    0.0     273.2    271.3      45.1      96.6        69.4       63.6        PASS    spef,propagated
  ff      setup  213.3   0.0     690.3    725.9      482.0     380.2       267.0      67.4        PASS    spef,propagated
  ff      hold   3.1     0.0     120.8    101.4      5.9       51.1        15.5       38.8        PASS    spef,propagated

::

  corner  check   insertion_ps  skew_ps  tap_window_ps  tap_buffers_ps  htree_ps  top_mean_ps  slice_mean_ps  sram_mean_ps  result  basis
  ss      clocks  540.8         77.7     7.2            5.9             250.9     519.6        509.7          470.2         PASS    spef,propagated
  ff      clocks  379.7         57.6     5.1            3.8             175.1     346.5        356.0          326.4         PASS    spef,propagated

The one miss is a release path from slice 6's ``sb_ready`` register to
the sequencer's ``granted_q`` (-3.6 ps, and -0.06 ps to ``rel_req[0]``),
which the top's sign-off on the slice views reads at +0.9 ps. Its cause
and the path are in the top's closure record (section 19).

``make targets``::

  TARGET hold_buffer_area 7.05% 10% PASS
  TARGET slvt_share 12.03% 32% PASS
  TARGET flat_utilization 51.50% 51-53% PASS
  TARGET channel_width 11.664um 12um PASS
  TARGET link_flop_to_flop 0 0 PASS
  TARGET release_latency 7 8 PASS
  TARGET ir_sum 1.860% 3% PASS
  TARGET floorplan_top 0 0 PASS
  TARGET tap_window_ss 7.2ps 20ps PASS
  TARGET clock_insertion_ss 540.8ps 600ps PASS
  TARGET clock_skew_ss 77.7ps 100ps PASS
  TARGET tap_window_ff 5.1ps 20ps PASS
  TARGET clock_insertion_ff 379.7ps 600ps PASS
  TARGET clock_skew_ff 57.6ps 100ps PASS
  14 passed, 0 failed

The scan shift simulation (``scripts/scan_shift_sim.sh``) and the
four-state simulation (``scripts/sim_four_state.sh all``) on the final
netlists of runs S33 and T29: all 34 chains shift (68,555 flops), and none
of the 57 control signals is unknown after reset, on the RTL and on both
netlists.

4. Run T30: the top's last setup paths
======================================

The flat run's one miss is a release path from slice 6's ``sb_ready``
register to ``u_sequencer.granted_q`` (-3.6 ps at SS), which the top's
own sign-off on the slice views read at +0.9 ps. Commit 2f91d22 adds a
stage after the top's ECO stage that swaps the cells of the top's setup
paths under the ECO stage's margin to their SLVT cells of the same
footprint and checks their hold in a new session (``make top-path-vt``,
``flow/top/eco_path_vt.tcl``; the top's closure record, section 19). Run
T30 is that commit's ``make top-final`` on the build of V2: its content
stamps took every stage up to the top's ECO stage as they were, and only
the new stage (86 s) and the final stage (198 s) ran. The steps that
follow ``top_build`` in ``make signoff`` were then run by hand, on the
same commit and build: the top's sign-off with ``--record`` beside the
flat run, then the targets and the two simulations. The slice is run S33
unchanged, so its sign-off of V2 stands.

=================================  ===========  =====================================================
Step (run T30)                     Time         Result
=================================  ===========  =====================================================
``make top-final``                 5 min        20 cells swapped, worst hold of a swapped cell 54.9 ps
Top sign-off, ``--record``         36 min       SIGNOFF PASS, 29 checks, levels included
``make flat``                      13 min       setup, hold and clocks pass at SS and FF
``make targets``                   5 min        14 of 14 pass
Scan shift, four-state             2 min        34 chains, 68,555 flops; 57 signals known after reset
=================================  ===========  =====================================================

``make flat`` on T30 and S33::

  corner  check  wns_ps  tns_ps  seam_ps  status_ps  spine_ps  release_ps  config_ps  budgets_ps  result  basis
  ss      setup  12.6    0.0     435.1    460.1      146.0     39.6        41.0       26.4        PASS    spef,propagated
  ss      hold   21.3    0.0     273.2    271.3      45.1      96.6        69.4       63.6        PASS    spef,propagated
  ff      setup  213.3   0.0     690.3    725.9      482.0     387.5       267.0      67.4        PASS    spef,propagated
  ff      hold   3.1     0.0     120.8    101.4      5.9       51.1        15.5       38.8        PASS    spef,propagated
  corner  check   insertion_ps  skew_ps  tap_window_ps  tap_buffers_ps  htree_ps  top_mean_ps  slice_mean_ps  sram_mean_ps  result  basis
  ss      clocks  540.8         77.7     7.2            5.9             250.9     519.6        509.7          470.2         PASS    spef,propagated
  ff      clocks  379.7         57.6     5.1            3.8             175.1     346.5        356.0          326.4         PASS    spef,propagated

The top's sign-off of T30 reads setup +12.8 ps at SS (``u_config.height_write_q``
to ``u_config.cfg_height[99]``) and hold +3.2 ps at FF; its other figures
are those of T29 in section 2, and its rows are now those of
``runs/signoff.csv``.

5. Hand-off views
=================

``make handoff`` was run on the build after run T30 (106 s). It
collected the views of both levels into ``build/handoff`` and read each
back: 29 read-back checks passed and none failed. Its manifest names
commit 2f91d22 and marks the tree as modified, because the records of
this release (12 paths, none of them a flow or design file) were not yet
committed. The slice's views are those of V2, and the top's netlist,
SPEF, SDC and GDS those of run T30.

6. Release bars
===============

``signoff run --release`` was run on both levels of the release build V2,
each with its own ``--out`` and 3 threads, beside the steps of ``make
signoff``:

::

  SIGNOFF PASS frw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS frw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run judged run S33. The top's run started on run T29 (its
timing figures are T29's, setup +0.9 ps at SS) and was still running when
run T30's final stage wrote the top's results again, so which of the two
layouts its later checks (DRC among them) read was not established. No
``--release`` run was made on run T30.

7. Comparison with runs S32 and T28
===================================

The table compares the release run's figures (with run T30 for the top's
timing) with those of runs S32 and T28, which the fresh clone of commit
1d27426 had rebuilt exactly.

=================================  ==================  ==================
Figure                             S32, T28            S33, T30
=================================  ==================  ==================
Slice setup at SS, hold at FF      +3.8, +5.0 ps       +6.6, +5.1 ps
Top setup at SS, hold at FF        +15.7, +3.8 ps      +12.8, +3.2 ps  
Flat setup at SS, hold at FF       +7.2, +3.7 ps       +12.6, +3.1 ps
Clock skew, SS / FF                106.3 / 74.3 ps     77.7 / 57.6 ps
Clock insertion, SS / FF           548.6 / 386.0 ps    540.8 / 379.7 ps
Tap window, SS / FF                12.1 / 9.2 ps       7.2 / 5.1 ps
H-tree, SS                         256.7 ps            250.9 ps
Slice tree, latest, SS             291.8 ps            283.9 ps
Slice budgets, worst               +10.0 ps            +26.4 ps
Hold buffers, SLVT share           6.57%, 11.96%       7.05%, 12.03%   
IR sum                             1.926%              1.860%
``make targets``                   13 of 14            14 of 14
=================================  ==================  ==================

8. What stays open
==================

Two clock allocations of the specification (section 7.2) stay in
``signoff/pending`` with their figures, causes and attempts: the H-tree
reaches the slice clock pins at 250.9 ps at SS against 240 ps, and the
latest slice register stands 283.9 ps after its slice pin against 260 ps.
The insertion and skew limits of the requirements, which those
allocations serve, are met at both corners.

The release is not tagged. Its top is run T30, whose steps were run one
by one on the build of V2, and ``make signoff`` has not yet been run on a
clean checkout of a commit that holds the new stage. Run on one, its
content stamps would rebuild runs S33 and T30 from the committed files;
until that run has been made and has passed, release 1.1 stays a
candidate. ``signoff run --release`` passed on the slice of V2 and on the
top of V2 (run T29), and was not run on run T30. The two scripts of the flow that
repeat lines of others (``flow/top/eco_path_vt.tcl`` its session set-up
from ``flow/common/eco_flop_vt.tcl``, and ``flow/slice/eco_clock.tcl`` its
legalization from ``flow/common/eco.tcl``) were left as they ran, since
moving the shared lines would have changed the inputs of the ECO stages
that made runs S33 and T29.
