.. ==========================================================================
.. release_1_0.rst  Record of the release run of Nyasa-FRW 1.0
.. ==========================================================================

=================================
Release 1.0: the release run V1
=================================

1. The run
==========

Run V1 is ``make signoff NUM_CORES=8 TOP_CORES=8`` on a fresh clone of
commit 3bdf8f6, with an empty build folder. It builds the slice to GDS
(``make slice-final``), writes the slice's views (``make
slice-abstract``), builds the top on them (``make top-final``), runs the
whole ``signoff run --record`` of each level, the flat run (``make
flat``) and the project's own targets (``make targets``), and prints each
verdict (``scripts/signoff_verdicts.py``). The slice's sign-off ran beside
the top's build, and the flat run beside the top's sign-off, so at most 12
threads ran at once; other runs shared the machine's 15 cores for part of
the time, so the wall time below is an upper figure.

``scripts/signoff_verdicts.py`` printed::

  PASS  checkout       clean at commit 3bdf8f6c5413b18456686c4068cdae1e3e11b7ad
  PASS  slice_build       75 min  make slice-final                               exit status 0
  PASS  slice_views        1 min  make slice-abstract                            exit status 0
  PASS  top_build         36 min  make top-final                                 exit status 0
  FAIL  slice_signoff     36 min  signoff run signoff/frw_slice.toml --record    SIGNOFF OPEN frw_slice (not signed off):
                                  23 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna,
                                  rebuilt, levels, goals, faults, record
  FAIL  top_signoff       58 min  signoff run signoff/frw_top.toml --record      SIGNOFF OPEN frw_top (not signed off):
                                  22 passed; open: routing, ir, drc, lvs, slack, electrical, levels; not applicable:
                                  frozen, antenna, rebuilt, faults, record
  FAIL  flat              22 min  make flat                                      ss setup FAIL, ss hold FAIL, ff setup FAIL, ff hold FAIL
  FAIL  targets            8 min  make targets                                   10 passed, 4 failed
  whole run 179 min wall time (236 min of steps)
  4 passed, 4 failed

(the two long verdict lines are wrapped here). SIGNOFF OPEN means that
every check that failed stands on the pending list; it is not sign-off,
so ``make signoff`` counts it as a failure. The ``--record`` runs wrote
the same figures that ``runs/signoff.csv`` already held from runs S8 and
T12.

The slice of run V1 is run S8 again and its top is run T12 again, bit for
bit: the final netlists of both levels and the top's final database have
the same checksums as those of runs S8 and T12 (the GDS files differ only
in their header's date). Every figure below is therefore also the figure
of runs S8 and T12 in the closure records, and the scan shift and
four-state simulations that passed on the final netlists of runs S8 and
T12 passed on the release netlists.

2. Sign-off
===========

========================================  ============================  ============================
Figure                                    Slice (``frw_slice``)         Top (``frw_top``)
========================================  ============================  ============================
Verdict                                   OPEN: 23 checks pass; open    OPEN: 22 checks pass; open
                                          are routing, slack, clocks    are routing, ir, drc, lvs,
                                          and electrical, all in        slack, electrical and levels,
                                          ``signoff/pending``           all in ``signoff/pending``
Setup at SS, ``func``                     -55.0 ps, 7 endpoints         -40.0 ps, 47 endpoints
Hold at FF, ``func``                      -43.1 ps, 477 endpoints       -35.1 ps, 411 endpoints
Slew over 0.32 ns at SS                   120 pins, worst 0.599 ns      14 pins, worst 0.76 ns
Clock pin slew at TT (limit 60 ps)        217.2 ps on 201 registers     pass
Router markers, shorts                    1 M2 spacing, no short        none; 1 M4 short, VSS to
                                                                        net7824
LVS (traced)                              clean                         1 short (the same)
DRC                                       pass                          2,908 M6.AUX.3, 2 M4.AUX.3
Static IR drop, VDD / VSS                 0.76% / 0.67%                 3.06% / 4.26%
Cell area                                 5,385.1 um2                   3,176.4 um2
Power of the workload                     45.49 mW                      371.9 mW
Testbench, coverage, mutants,             pass                          pass
equivalence, gate simulation
Outline goals                             --                            pass: 202,020 um2, 4.85
========================================  ============================  ============================

``runs/signoff.csv`` holds the figures that both ``--record`` runs wrote.

3. Flat run and own targets
===========================

``make flat`` (both final netlists, each slice copy with its SPEF, the
H-tree in place)::

  corner  check  wns_ps  tns_ps    seam_ps  status_ps  spine_ps  release_ps  config_ps  budgets_ps  result
  ss      setup  -55.1   -2216.1   411.4    469.6      157.4     -38.4       -34.1      -85.3       FAIL
  ss      hold   -11.5   -410.1    261.4    239.3      23.4      94.3        68.8       53.0        FAIL
  ff      setup  202.8   0.0       664.7    719.3      464.0     350.4       202.8      -39.2       FAIL
  ff      hold   -43.1   -35259.0  100.5    79.6       -20.1     50.0        28.9       32.6        FAIL

  corner  check   insertion_ps  skew_ps  tap_window_ps  htree_ps  top_mean_ps  slice_mean_ps  sram_mean_ps  result
  ss      clocks  685.6         164.2    18.0           334.0     626.0        592.2          540.3         FAIL
  ff      clocks  528.1         136.6    15.9           255.0     443.1        444.1          408.9         FAIL

``make targets``::

  TARGET hold_buffer_area 4.87% 10% PASS
  TARGET slvt_share 10.79% 32% PASS
  TARGET flat_utilization 51.83% 51-53% PASS
  TARGET channel_width 11.664um 12um PASS
  TARGET link_flop_to_flop 0 0 PASS
  TARGET release_latency 7 8 PASS
  TARGET ir_sum 4.933% 3% FAIL
  TARGET floorplan_top 0 0 PASS
  TARGET tap_window_ss 18.0ps 20ps PASS
  TARGET clock_insertion_ss 685.6ps 600ps FAIL
  TARGET clock_skew_ss 164.2ps 100ps FAIL
  TARGET tap_window_ff 15.9ps 20ps PASS
  TARGET clock_insertion_ff 528.1ps 600ps PASS
  TARGET clock_skew_ff 136.6ps 100ps FAIL
  10 passed, 4 failed

The slice budgets per copy are tabulated in section 8.5 of the
specification (``scripts/budget_table.py`` on this flat run): ``scan_in``
misses in every copy at both corners, and at SS ``core_data``, ``ret_``,
``cfg_`` and ``rel_`` miss by under 10 ps in one copy each.

4. Hand-off views
=================

``make handoff`` on the release build collected the views of both levels
into ``build/handoff`` and read each back in 252 s: 29 read-back checks
passed and none failed (the LEF and the six Liberty views by OpenROAD and
Yosys, both netlists linked at SS, TT and FF, each SPEF against its
netlist with no unannotated net, the four SDC files, the LEF and both GDS
files by KLayout with every cell defined but the SRAMs, which the kit
gives no layout). The manifest names commit 3bdf8f6.

5. Release bars
===============

``signoff run --release`` was run on both levels of the release build,
each with its own ``--out`` and 4 cores, after ``make signoff``. With the
release bars, an item on the pending list fails:

::

  SIGNOFF FAIL frw_slice (not signed off): 24 passed; failed: routing, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF FAIL frw_top (not signed off): 23 passed; failed: routing, ir, drc, lvs,
    slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The checks that fail are exactly those that stand open in the runs with
``--record``, and ``record`` passes on both (the figures of
``runs/signoff.csv`` are this build's). The slice's run took 38 minutes
and the top's 91 minutes, 89 of them in ``drc``.

6. What stays open
==================

Every miss above stands in ``signoff/pending`` with its figure and cause;
the closure records (``runs/closure_slice.rst``, ``runs/closure_top.rst``)
give the attempts behind each. Release 1.0 is therefore a hand-off of a
design that is not signed off: its views, scripts and records are complete
and reproduce, and its open items are listed, not waived.
