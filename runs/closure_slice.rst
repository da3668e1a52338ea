.. ==========================================================================
.. closure_slice.rst  Slice closure runs S8 to S15
.. ==========================================================================

=====================
Slice closure runs
=====================

1. What changed
===============

Run S8 took the slice at the fixed outline through the whole flow with its
own clock tree, and runs S9 and S10 tried two further fixes on it. All
three start from the same placement. Threads: 8 for S8, 4 for S9 and S10.

==========================  ==========================  =============================================
Item                        Run S7 (first full pass)    Run S8
==========================  ==========================  =============================================
Slice outline               105.408 x 181.44 um         113.184 x 181.44 um, channels 21.816 um
Clock tree                  tree builder under the      scripted tree: 46 gates with 430 copies of at
                            clock gates                 most 32 registers within 40 um, 22 link and
                                                        68 free leaf buffers, three upper levels
Clock trunks at routing     signal layers, no rule      M4 and M5, spacing rule ``clock_trunk`` on
                                                        807 nets
Repair at global route      skipped                     on (``repair_design`` and ``repair_timing``)
Link budgets                0.60 / 0.60 ns              0.75 ns out, 0.45 ns in
Views                       one mode, no parasitics     each mode and corner in its own session,
                                                        extraction read back, no SI check in ``func``
==========================  ==========================  =============================================

2. Run S8: placement and global route
=====================================

Placement met setup at SS (+24.4 ps, ideal clocks) and left the link
inputs' -58.8 ps of hold at FF to the tree stage. The placement
congestion estimate had 13 overflowed edges in the corridor at x 40 and
72 um, where the SRAM pins of columns 1 and 2 face it.

The first global route stopped with 4 edges over by one track::

    M2              342087        120056           35.10%             1 /  0 /  4
    [ERROR GRT-0116] Global routing finished with congestion.

Two are on M2 in the corridor at the pin sides of columns 1 and 2, and two
are edges of no capacity at the lower corners of the 256x32 SRAMs there,
where a pin's route enters the macro's own global cell. A region
adjustment over the corridor was tried next and took those zero-capacity
cells below zero (``GRT-0113 Underflow in reduce``, M2 derated to
12,000,127 tracks), so it was stopped. The committed flow lets global
routing finish with the four edges (``-allow_congestion``), and detailed
routing closed all but one marker (section 4).

Repair on global route parasitics ran in 14 minutes: ``repair_design``
fixed 252 slew nets with 452 buffers in 249 s, setup reached +0.7 ps on
the global route estimate, and hold repair left 4 endpoints at -40.8 ps
after 567 s. The incremental global routes after each repair took 34 s
and 63 s. In the first full pass they ran for over 20 minutes; the same
stall came back in run S9 (section 5), where it is explained.

3. Clock arrivals by stage
==========================

The table gives the late arrivals at SS with the SDC's derates, from the
tree stage's estimate (M5 values for every clock wire), from global route
parasitics after repair, and from the extracted layout with sign-off's
SS parasitics. The report is written by ``flow/slice/clock_report.tcl``.

==========  =====  ==========================  ==========================  ==========================
Group       Pins   Tree stage mean / max (ps)  Global route mean / max     Extracted mean / max
==========  =====  ==========================  ==========================  ==========================
Registers   8,012  266.9 / 283.7               348.6 / 447.2               312.9 / 401.2
Gated       6,856  266.8 / 283.7               347.2 / 447.2               312.3 / 401.2
Link          196  269.7 / 272.8               356.6 / 371.0               313.6 / 325.3
SRAM            8  225.4 / 227.7               295.6 / 327.1               258.3 / 274.6
Skew        8,020  62.2                        166.0                       151.2
==========  =====  ==========================  ==========================  ==========================

The tree stage's estimate is 46 ps short of the extracted mean and 118 ps
short of the latest register. The estimate gives every clock wire M5
values, while the leaf nets, which carry most of the clock wire, are
routed on M2 and M3 (46 and 36 ohm/um in the platform's table against
19). The worst leaves are the gate copies that drive up to 32 registers,
whose drivers the balancing had swapped to RVT for its finest steps: the
latest register sits behind an ``ICGx4_ASAP7_75t_R`` copy with 91 ps of
slew at the tree stage. The link registers stay within 0.7 ps of the
register mean, and the SRAM clock pins 55 ps before it.

The slice tree misses its budget of 260 ps at SS: the latest register is
at 401.2 ps with derates. This is the second attempt at that budget (the
first was the tree builder of runs S5 and S7 at 367.8 ps on the tree
stage's estimate and 554 ps routed); the third is run S9.

4. Run S8: detailed route and sign-off
======================================

Detailed routing took 37 minutes for 14 rounds (15,267 markers after the
first, 1 after the last). The one marker is an M2 spacing at the pin edge
of bank 2's 256x128 SRAM (73.32, 40.31 um), which the checker of sign-off
also reports.

The whole sign-off run of the slice (``signoff run signoff/frw_slice.toml
--record``) gave the figures below against run S7.

=====================================  ===========================  ===========================
Check                                  Run S7                       Run S8
=====================================  ===========================  ===========================
Setup at SS, ``func``                  -409.6 ps, 1,206 endpoints   -55.0 ps, 7 endpoints
Hold at FF, ``func``                   -371.6 ps, 6,537 endpoints   -43.1 ps, 477 endpoints
Slew over 0.32 ns at SS                886 pins                     120 pins, worst 0.599 ns
Port register skew at SS               218.6 ps                     within the limit
Clock pin slew at TT                   273.1 ps on 392 pins         217.2 ps on 201 pins
Router's checker, sign-off             21 violations, 5 shorts      1 violation, no short
LVS                                    2 shorts                     clean
=====================================  ===========================  ===========================

The worst setup path runs from ``u_gather.out_pending[2]`` through two
``BUFx3`` stages of 28 and 34 loads to ``g_bank[2].u_merge.request_data[9]``,
the gather fanout into the four merges. The worst hold path is a scan
link between two gather samples whose leaves differ by about 45 ps at FF.
The clock slew misses are on registers behind gate copies with 24 to 32
loads on M2 and M3. The ``routing`` row is the SRAM pin-edge marker above.

5. Run S9: smaller gate groups and wide trunks
==============================================

Run S9 copied each gate until it clocks at most 24 registers within
30 um, kept every leaf driver SLVT (delay cells only for the balance), and
gave the trunks twice the width and spacing. At the tree stage it reached
276.4 ps of insertion against 283.7 ps for S8, with 1,116 delay cells
against 734, and global routing ended with no overflow. Hold repair at
global route needed 294 buffers for 170 endpoints, against S8's 1,037
endpoints.

The incremental global route after that repair did not end: it ran
single-threaded for over 25 minutes, printing ``GRT-0273 Disabled NDR (to
reduce congestion)`` for one trunk net after another, and the run was
stopped. This is the stall of the first full pass: the incremental route
removes overflow net by net, and each wide trunk that it gives up costs a
full pass. Wide trunks therefore need room reserved before global routing,
not relief afterwards.

6. Run S10: ECO on the routed slice
===================================

``flow/slice/eco.tcl`` extracts the routed database, repairs design, setup
and hold with 5 ps margins, legalizes, removes the wires of every net on a
new, moved or resized cell and reroutes them. On run S8's database the
extraction matched sign-off exactly (setup -55.0 ps at SS, hold -43.1 ps
at FF, 120 slew pins), and repair inserted 10 buffers for slew and 65 for
hold. Detailed routing of the 1,527 changed nets then went from no marker
to 600,585 markers at 30% of its first round and 1,349,782 at 80%, with
the cells that were not changed held in place, and again with a limited
displacement instead. The cause was not found in the time, so the stage is
in the flow but off (``SLICE_ECO = 0``), and the final database is the
router's.

7. Run S12: smaller leaves, drivers no slower than LVT
======================================================

Run S8's 201 register clock pins over the 60 ps clock slew limit at TT
stand on leaf nets of 11 to 24 registers in 20 to 28 um boxes, whose
extracted wire (22 fF and 4 to 6 kohm) sets the edge at the far pins; the
leaves whose gate had been swapped to RVT for the balance (``out_clk``
copy 18, ``u_seam_rx`` entry 9 copy 5) are among the worst. Run S12 built
the tree with gate copies of at most 16 registers within 20 um (S8: 32
within 40 um), link leaves of 12 within 20 um and free leaves of 16 within
20 um, and let the balance slow a leaf's own driver to LVT at most.

==============================  ==================  ==================
Figure                          Run S8              Run S12
==============================  ==================  ==================
Gate copies                     430                 1,068
Leaves balanced                 544 and 22 links    1,191 and 30 links
Delay cells                     734                 2,238
Leaves within the target        14.8 ps             16.5 ps
Registers at the tree stage,    266.9 / 283.7 ps    265.7 / 282.2 ps
mean / latest (SS)
Skew at the tree stage          --                  80.0 ps
Setup at global route, after    met                 -66.0 ps, 255
repair                                              endpoints
Hold at global route, before    --                  -246.8 ps, 2,062
repair                                                endpoints
==============================  ==================  ==================

The balance on M5 estimates held at the tree stage, but with 2.2 times as
many leaves and three times the delay cells it fell apart on the global
router's parasitics: hold repair started from -246.8 ps over 2,062
endpoints (TNS -131.7 ns), against S8's -40.8 ps after repair, so the run
was stopped in hold repair at global route. Smaller leaves need their
balance taken on routed parasitics, which the tree stage cannot give. The
slow leaves are instead split on the routed slice by the ECO stage
(section 8), where their extracted slew is known.

8. Run S13: the ECO stage on run S8
===================================

Run S10's incremental detailed route went to over a million markers
because the router took every kept wire into its first round with the new
guides. The ECO stage (``make slice-eco``, on by ``SLICE_ECO=1``) now
works in three sessions on run S8's routed database:

- ``flow/common/eco_leaves.tcl`` extracts the slice and splits every clock
  leaf whose slowest register clock pin reads over 70 ps at SS: the
  leaf's driver (gate copy or leaf buffer) is copied, the half of its
  registers away from it moves to the copy at that half's centre, and the
  copies are legalized with every other cell held. All 201 pins over
  60 ps at TT in run S8 read at least 79 ps at SS. 77 leaves were split.
- ``flow/common/eco.tcl`` extracts again, repairs slew, setup (5 ps
  margin) and hold (5 ps margin), buffers the hold endpoints that the
  repair leaves (``insert_buffer`` ahead of the pin, where the pin's setup
  slack has 60 ps to spare), legalizes new and resized cells with the rest
  held, removes every wire but those of status FIXED, routes the whole
  block globally and in detail as the route stage does, and writes the
  routed database.
- ``flow/common/eco_fill.tcl`` places fill, extracts and prints the
  figures, in a session of its own: in the routing session, fill took
  over 25 minutes against 13 s in a fresh one.

The first routed try ended with one resized AND2x4 overlapping the flop
beside it, because resized cells were held in place with the unchanged
ones; resized cells are now legalized with the new ones. The routing
session also ended with a failed status after writing its database, so
the stage judges that session by the database it writes.

Run S13 (6 threads) on run S8's database, figures from the stage's own
extraction, which matched sign-off exactly on run S8:

===================================  ======================  ======================  ======================
Figure                               Run S8, routed          After the split and     After the whole
                                                             repair, on S8's wires   reroute
===================================  ======================  ======================  ======================
Setup at SS                          -55.0 ps                +5.8 ps (repair)        -115.0 ps
Hold at SS                           -11.4 ps                --                      -95.4 ps
Hold at FF                           -43.1 ps                -17.1 ps, then 25       -83.4 ps
                                                             buffers by pin
Slew pins over 0.32 ns               120                     37 nets repaired        175
Router markers                       1                       --                      3 (2 M4 shorts at bank
                                                                                     1's 256x32 SRAM, 1 M2
                                                                                     spacing at bank 2's)
===================================  ======================  ======================  ======================

The repair closed setup and most of hold on run S8's wires, but the whole
reroute that follows lays every net again, the clock leaves among them,
and the slice's timing moved further than the repair had gained: the
extracted result is worse on every count than run S8 before the stage.
An ECO on this slice must keep the unchanged nets' wires, which run S10
showed the router does not take up cleanly in one pass, so the stage stays
off (``SLICE_ECO = 0``) and the final database is the router's. It was not
signed off. The split of the slow clock leaves is kept in the stage for
the next attempt; whether it brings the clock slew under 60 ps at TT was
not measured, because the reroute changed every leaf.

9. Run S14: the whole reroute from the kept global routes
==========================================================

Run S13 had routed every net again from a new global route. Run S14 (8
threads, on run S8's database) kept the global routes instead: the ECO
stage saved each net's guides before the repair, routed globally once
more, and gave every net whose pins all still meet its old guides those
old guides back, so that only new nets and nets whose pins left their
route took the new one (32,856 nets kept their route, 1,505 took the new
one). Every wire was then removed and the detailed router laid the whole
slice from those guides, as the route stage had. The split of the slow
clock leaves (77 leaves) and the repair were those of run S13.

===================================  ======================  ======================
Figure, from the stage's extraction  After the split and     After the reroute
                                     repair, on S8's wires
===================================  ======================  ======================
Setup at SS                          +5.8 ps (repair)        -113.4 ps
Hold at SS                           --                      -106.9 ps
Hold at FF                           -17.1 ps, then 25       -91.5 ps
                                     buffers by pin
Slew pins over 0.32 ns               37 nets repaired        94
Router markers                       --                      4
===================================  ======================  ======================

The router ended after 14 rounds at 4 markers: two M4 shorts between
VSS, bank 1's 256x32 SRAM and ``clkpad_201_net`` at (48.13, 128.54) um,
and M3 and M2 spacing at the SRAMs of banks 1 and 2. The worst paths
read from the stage's database and parasitics:

- Hold at FF, -91.5 ps: ``u_gather.g_strip[0].g_group[0].samples[64]``
  to ``u_gather.out_data[25]``, captured behind the split gate copy
  ``u_gather.u_out_gate.u_icg_copy_20_split``. The split sorted the
  leaf's 11 registers by x and moved the half whose centre lay farther
  from the gate; that half held three registers at x = 34 um and two at
  x = 50 and 53 um, beside the original gate. Its net was routed with
  173 um of wire (103.6 um on M3) for loads in an 18 by 12 um box, and
  the registers saw 201 ps of clock slew and 66.9 ps of wire delay.
- Setup at SS, -113.4 ps: ``u_reader.slot_freed[0]`` to the enable of
  ``u_gather.g_strip[2].g_group[1].u_gate.u_icg_copy_6``, through
  ``wire5035`` (BUFx16f), whose net to 9 gate enables was laid again at
  63.8 fF and gave 680 ps of slew and 226.7 ps of wire delay.

Keeping the global routes did not keep the wires: from the same guides,
with a few cells added and the split leaves new, the router laid nets
differently from run S8's route, and some with long detours. The split
itself was harmful where the sorted half straddled the driver. Both
findings went into the next attempt (section 10).

10. Run S15: only the changed nets laid again
=============================================

Run S15 (8 threads, on run S8's database) keeps every wire that the repair
does not need moved. The stage now:

- extracts the routed database in a session of its own
  (``flow/common/eco_parasitics.tcl``) that writes no database, and the
  leaf and ECO sessions read that session's parasitics;
- splits no clock leaf (``SLICE_ECO_CLOCK_SLEW_PS = 0``), after run S14;
- removes the wires of the changed nets and of the signal nets of every
  cell within 1 um of a new, moved or resized cell, and keeps all others;
- gives every net whose pins still meet its old global route that route
  back, as in run S14;
- starts the detailed router again, after clearing the nets around the
  pin, when a pin finds no access point (DRT-1231), up to three times;
- sets placement estimates before reading the extracted parasitics, so
  that the nets that the repair creates are not taken as free (see the
  top's record, section 5, try 3).

Two findings came from its first tries:

- A database that has been extracted and then written is not routed
  cleanly again. The first try's leaf session had extracted the slice
  and written its database; the router's first round on the kept wires
  reached 324,951 markers at 30%, as run S10 had (600,585). A trial on
  run S8's own database, never extracted, with the wires of 33 nets
  removed, stood at 22 markers at the same point, and with a global route
  first at 40; the ECO from a database written without extraction stood
  at 5,041. Run S10's failure came from this, not from keeping wires.
- Pins of unchanged cells on a changed net can find every access point
  taken by the kept wires around them: the router stopped at 60% of its
  first round on DRT-1231 at the scan enable pin of
  ``u_gather.g_strip[1].g_group[1].samples[82]``, whose enable net the
  repair had changed. The stage cleared the 45 nets around that cell and
  called the router again in the same session.

The final try (the stage as described above) repaired 39 nets for slew
(9 buffers), closed setup to +5.3 ps (margin 5 ps) on run S8's wires with
14 cells swapped to a faster Vt and 2 buffers, and inserted 80 hold buffers and 12 more
by pin, leaving 20 hold pins under 5 ps whose setup had no room; 678
changed nets and 9,770 nets of neighbouring cells lost their wires, and
33,007 of 34,132 nets kept their global route. The router stopped twice
on DRT-1231, at the scan enable pins of
``u_gather.g_strip[1].g_group[1].samples[82]`` and of
``u_gather.out_data[324]``, and the stage cleared 45 and 47 nets around
them and called it again in the same session. The third call ran its 14
rounds but stood at 9,709 markers from its fourth round on (3,759
end-of-line keep-outs, 3,744 shorts, 1,094 spacing), against wires that
the stopped calls had left; no repair figure after routing was read. The
retry in the same session is taken out of the stage, which now stops on
DRT-1231 and lists the pins (``5_4_eco_no_access.txt``); a next try needs
the router in a new session from a database written before routing, and
the nets around every pin of a changed scan enable net cleared before
the first call.

Run S15 was not signed off, and ``SLICE_ECO`` stays 0.

11. Runs S16 and S17: routing in sessions of its own
====================================================

After run S15 the stage writes its database after the global route
(``5_4_eco_grt.odb``) and ends; each routing attempt is a session of its
own from that database (``flow/common/eco_route.tcl``). An attempt that
stops on DRT-1231 adds the pins to ``5_4_eco_no_access.txt``, and the
next one clears the signal nets of the cells within 1 um of each listed
pin's cell before it routes; the last attempt removes every wire but the
special and FIXED ones and lays the whole slice from the kept global
routes.

Run S16 (8 threads, on run S8's database) repaired as run S15 (678
changed nets and 9,770 neighbouring nets cleared). Its first attempt ran
pin access in full and stopped in the router's first round on DRT-1231
at the scan enable pin of ``u_gather.g_strip[1].g_group[1].samples[82]``,
as run S15 had. The second, with 45 nets cleared around that cell, went
past it and ran its rounds from 17,153 to 1,430 markers, then stopped in
the third round on DRT-1231 at the scan enable pin of
``u_gather.out_data[324]``, the second pin of run S15, where the router
had ripped up a kept net beside it. Neither cell nor its net had been
changed by the repair: the masters and locations of both cells are those
of run S8. The third attempt (92 nets cleared around both) and run S17
(the same database with every wire removed, 22,875 more wires cleared,
3 threads) were stopped in their first rounds by a shutdown of the
machine, which also removed their results. Neither run gave a figure
after routing.

12. Runs S18 to S20: the slice rebuilt, and the ECO stage routed
================================================================

Run S18 (8 threads, commit 2d4fc13) rebuilt the slice from synthesis to
GDS on a new machine, with the ECO stage off. The ECO stage's first
extraction of it read the figures of run S8 to the tenth of a picosecond
(setup -55.0 ps at SS, hold -43.1 ps at FF, 120 slew pins), and its
router ended at one marker at bank 2's SRAM pin edge, as run S8's did.

Runs S19 and S20 (4 threads each, side by side) ran the ECO stage on run
S18's routed database. Their repair is that of runs S15 and S16: 39 nets
repaired for slew (9 buffers), 14 cells swapped to a faster Vt and 2
buffers for setup, 80 hold buffers and 12 more by pin, 678 changed nets
and 9,770 nets of neighbouring cells cleared, 33,007 of 34,132 nets
keeping their global route.

- Run S19 (``ECO_CLEAR_ALL=1 ECO_ROUTE_ATTEMPTS=1``) removed every wire
  but the special ones (22,875 more wires) and laid the whole slice from
  the kept global routes: 12 rounds from 15,297 markers to 5, which the
  last five rounds did not move, all at the east edge of bank 2's two
  SRAMs (x = 73.312 um, the pin side of their mirrored views), where M4
  and M2 wires of passing nets (``net6708``, ``net4264``) met an SRAM pin,
  its obstruction or ``clktree_1_53_net`` (49 minutes). A session that
  cleared the five named nets on that database and routed again stopped
  on DRT-1231 at the scan enable pin of
  ``u_gather.g_strip[1].g_group[1].samples[82]``, the pin of run S15,
  with no marker near it: the pin finds no access point whenever the
  router starts on a database with its neighbours' wires in place. That
  session is not part of the flow.
- Run S20 is the committed stage (``make slice-eco SLICE_ECO=1``, four
  attempts). Attempt 1 stopped on DRT-1231 at that pin after pin access
  (8 minutes); attempt 2, with 45 nets cleared around its cell, stopped in
  its third round at the scan enable pin of ``u_gather.out_data[324]``
  (4 minutes after pin access), as run S16's second attempt had; attempt
  3, with 92 nets cleared around both cells, ran 9 rounds from 17,190
  markers to none (40 minutes). The fourth, which would lay every net
  again, was not needed.

=================================  ==================  ==================  ==================
Figure, the stage's extraction     Run S18 (routed)    Run S19 (every net  Run S20 (changed
                                                       laid again)         nets and their
                                                                           neighbours)
=================================  ==================  ==================  ==================
Setup at SS                        -55.0 ps            -4.6 ps             -5.4 ps
Hold at SS                         -11.4 ps            +16.7 ps            +18.2 ps
Hold at FF                         -43.1 ps            -9.0 ps             -9.9 ps
Slew pins                          120                 71                  73
Router markers                     1                   5                   0
=================================  ==================  ==================  ==================

Laying every net again from the kept global routes did not undo the
repair here, unlike run S14 (whose split clock leaves made its hold
miss): run S19's figures stand within 1 ps of run S20's, but its five
markers remain. Run S20 is the slice taken to sign-off.

``signoff run signoff/frw_slice.toml`` on run S20 (whole, 4 threads, in
the run's own build folder):

============  ==============================================================
Check         Run S20 (release run V1, run S8, in brackets)
============  ==============================================================
routing       no marker, open or short; the only failing item is the
              pending row ``frw_slice:routing``, which holds nothing now
              and is removed (1 M2 spacing marker at bank 2's SRAM)
slack         setup -1.9 ps at SS, ``u_gather.out_pending[2]`` to
              ``g_bank[2].u_merge.request_data[15]``, 2 of 17,220
              endpoints (-55.0 ps, 7 endpoints); hold -19.4 ps at FF on
              the input ``cfg_width[3]`` to
              ``u_scoreboard.frame_width[3]``, 191 endpoints (-43.1 ps,
              477 endpoints)
electrical    72 pins over 0.32 ns at SS, worst 0.591 ns at
              ``g_bank[2].u_merge.request_data[62]`` D (120 pins, 0.599 ns)
clocks        clock pin slew 218.7 ps at TT on 204 of 8,012 registers
              (217.2 ps, 201); port register skew and clock skew pass
ir            pass
lvs, drc      pass
record        fails until a run with ``--record`` writes these figures
============  ==============================================================

The verdict was SIGNOFF FAIL with 22 checks passed, failed routing (the
empty pending row) and record, open slack, clocks and electrical. With
the routing row removed, ``signoff run signoff/frw_slice.toml --record``
on run S20 (whole, 4 threads) said SIGNOFF OPEN with 23 checks passed,
open slack, clocks and electrical, and wrote its figures to
``runs/signoff.csv`` (cell area 5,445.5 um2, power 45.50 mW).

.. image:: images/slice_s20_routed.png
   :width: 40%

13. Runs S21 to S24: budgets at sign-off, the ECO stage's new steps
===================================================================

Three slice misses of run S20 were read for their cause before these runs.

- Hold at FF on ``cfg_`` inputs (-19.4 ps). The capture registers of the
  scoreboard's frame figures are clocked 66 ps after the budget's
  reference, so the input paths need about 90 ps at FF, and their setup
  slack at SS under the 0.70 ns budget was about 30 ps: the ECO stage's
  hold repair would not add the delay. Since run T18 each column's pending
  copy register stands under its slice's ``cfg_`` pins, and the flat run
  read the latest ``cfg_`` arrival at 248.1 ps at SS, so the budget became
  0.40 ns. ``scan_in`` comes from a top pin with its own 0.50 ns through
  the pin buffer and wire, so its budget became 0.62 ns (flat: up to
  586.3 ps). The 139 ``core_data``, 22 ``seam_in_data`` and 7 ``rel_req``
  endpoints between -4 and -5 ps had been repaired to 5 ps on the stage's
  own figures; their routed hold cells read up to 10 ps less.
- Slew (72 pins). The slow pins stand on nets that the router laid two to
  three times their half perimeter on M2 and M3 (``net6742``: 118 um of
  half perimeter, 232 um routed, 0.373 ns at the far pin behind a
  BUFx16f; ``_13465_``: 45 um, 161 um with 98 VIA23), which
  ``repair_design``, buffering by the Steiner length, did not see as long.
  The ECO stage now puts a buffer halfway between the driver and the slow
  loads of each such net; on run S18's routed slice that took the stage's
  count from 38 after ``repair_design`` to 0, and setup at SS from -55.0
  to -36.4 ps before the timing repair.
- Clock pin slew (218.7 ps at TT, 204 pins). The pins stand on leaves of
  clock gate copies of up to 32 registers within 40 um: copies with 20 to
  23 registers and their wire reach 62 to 66 ps at their own ICGx4 output,
  and the far pins of leaves that the router laid far longer than their
  spread read most (``gated_clk_copy_8`` of ``g_strip[2].g_group[2]``: 10
  registers, 175 um of wire, 113 um of it on M3, for a 23 by 13 um group,
  the global route detouring 28 um north around congestion).

Run S21 (8 threads, commit d1c7c1f) took the new budgets into the flow's
own constraints. Synthesis and the floorplan were run S18's, but the
timing-driven global placement moved, the route stage's first global route
took 463 s (run S18: 212 s), and after its timing repair the incremental
global route stopped on overflow (GRT-0232). The flow therefore keeps 0.70
and 0.50 ns, and only sign-off and the ECO stage take the new figures
(``constraints/frw_slice_budgets.sdc``).

Run S22 (3 threads, side branch ``s22``: the clock gate copies at most 16
registers within 24 um) is a trial from run S18's placement: 908 copies
(run S18: 430), 1,446 delay cells (734), the leaves within 15.1 ps of a
258.7 ps target (14.8 ps of 253.1 ps) and the link leaves within 15.9 ps
(3.7 ps) at the tree stage. It was stopped in its route stage's timing
repair (877 setup endpoints) to free the machine for the sign-off runs,
and is not judged.

Run S23 (8 threads, commit 274632f) is the ECO stage of that commit on run
S18's routed slice (the same database as run S20): the budgets of
sign-off, the split of slow nets, a hold margin of 10 ps and nets with
other pins laid again. Its repair split 31 nets, added 2 hold buffers in
the resizer and 27 by pin, and read +3.4 ps of setup at SS, -8.6 ps of
hold at FF (scan data inputs of gather flops under the flow's constraints) and no slew pin on its
own figures; 2,964 nets were changed (1 with other pins only; run S20:
1,487) and 16,027 nets of neighbouring cells cleared (9,770). Its router
met no pin without access point this time and routed on its first
attempt, from 19,506 markers to 3 in 14 rounds (47 minutes); after fill
its extraction read -96.0 ps of setup at SS, -7.3 ps of hold at FF and
97 slew pins. ``signoff run signoff/frw_slice.toml --only
ir,slack,clocks,electrical`` (8 threads, its own output folder):

============  ===========================================  ==========================
Check         Run S23                                      Run S20
============  ===========================================  ==========================
Setup, SS     -96.0 ps, ``u_reader.slot_freed[0]`` to      -1.9 ps, 2 endpoints
              ``u_ingress.head_data[153]``, 41 endpoints
Hold, FF      -16.4 ps, ``rel_req`` to                     -19.4 ps (``cfg_width[3]``),
              ``u_reader.read_enable[1]``, 5 endpoints     191 endpoints
Slew pins     88 at SS, worst 0.404 ns                     72, worst 0.591 ns
Clock slew    221.5 ps at TT, 206 pins                     218.7 ps, 204 pins
IR            pass                                         pass
============  ===========================================  ==========================

The ``cfg_`` hold misses are gone under the new budget, and the slow nets'
worst slew fell from 0.591 to 0.404 ns, but laying twice as many nets
again moved wires that the repair had timed, as in run S14: setup at SS
went from the repair's +3.4 ps to -96.0 ps. The slice's hold margin is back
at 5 ps (commit f2f2d31), which is run S24.

Run S24 (8 threads, commit f2f2d31) is that ECO stage on the same
database. Its repair read +4.2 ps of setup at SS, +2.3 ps of hold at FF
and no slew pin on its own figures, with 1,648 changed nets and 10,350
nets of neighbouring cells cleared (run S20: 1,487 and 9,770). Its router
stopped twice on the two pins of run S20 and routed on the third attempt,
but ended at 2 markers (run S20: none); after fill its extraction read
-77.0 ps of setup at SS, +3.7 ps of hold at FF and 17 slew pins.
``signoff run signoff/frw_slice.toml --only
ir,slack,clocks,electrical,routing`` (6 threads, its own output folder):

============  ===========================================  ==========================
Check         Run S24                                      Run S20
============  ===========================================  ==========================
Setup, SS     -59.0 ps, ``u_gather.out_pending[2]`` to     -1.9 ps, 2 endpoints
              ``g_bank[2].u_merge.request_data[9]``,
              3 endpoints
Hold, FF      -5.8 ps, ``rel_req`` to                      -19.4 ps (``cfg_width[3]``),
              ``u_reader.read_address[0]``, 159 endpoints  191 endpoints
Slew pins     16 at SS, worst 0.431 ns at the input of a   72, worst 0.591 ns
              halfway buffer (``eco_slew_design_169259``)
Clock slew    219.5 ps at TT, 190 pins                     218.7 ps, 204 pins
Routing       fails: 2 M3 spacing markers at bank 1's      passes
              narrow SRAM (``net3900``, ``net4284``)
IR            pass                                         pass
============  ===========================================  ==========================

The halfway buffers took the slew pins from 72 to 16 and the new budgets
the ``cfg_`` hold misses away, but setup at SS, 1.9 ps short in run S20,
is 59.0 ps short on a gather-to-merge path whose nets were laid again,
and the router left 2 markers. Neither run S23 nor run S24 is better than
run S20 as a whole, so run S20 stays the recorded slice, on whose views
run T21 was built. Whether the halfway buffers or the routing that they
bring cost the setup was not separated in this session.

14. Open
========

- Run S20: setup -1.9 ps at SS (2 endpoints), hold -19.4 ps at FF (191
  endpoints, the input ``cfg_width[3]`` to the scoreboard), 72 slew pins
  at SS and clock pin slew 218.7 ps at TT on 204 registers stand in
  ``signoff/pending``. The hold miss is on inputs, whose minimum budget
  the ECO stage's own figure (-9.9 ps) did not reach.
- The slice tree's budget of 260 ps is missed after four attempts (S5/S7,
  S8, S9, S12) at 401.2 ps routed. Each attempt found that the leaves'
  wires on M2 and M3 dominate the gap between estimate and layout, and run
  S12 that smaller leaves need their balance taken on routed parasitics.
- The scan enable pins of ``u_gather.g_strip[1].g_group[1].samples[82]``
  and ``u_gather.out_data[324]`` find no access point whenever the router
  starts among their neighbours' kept wires; the ECO stage clears around
  them on its second and third attempts. Why those two pins, of cells
  that the repair does not touch, was not found.
- Run S19's five markers at bank 2's SRAM pin edge, like the one marker
  of runs S8 and S18 there, show the router's weakness at that edge; run
  S20, which kept most of run S18's wires, ended with none. Its cause was
  not read further.

.. image:: images/slice_s8_routed.png
   :width: 40%

15. Run S25: the slice rebuilt, and a second ECO round
======================================================

Run S25 (8 threads, the flow of commit e9bfcf9 with the ECO stage in
rounds) rebuilt the slice from synthesis on a new machine. Its routed
database matched run S18's (one router marker at the end of detailed
routing, which took 41 minutes for the whole route stage), and its first
ECO round matched run S24 figure for figure:

=================================  ==================  ==================
Figure, the stage's extraction     Run S24             Run S25, round 1
=================================  ==================  ==================
Setup at SS before the repair      -55.0 ps            -55.0 ps
Hold at FF before the repair       -43.1 ps            -43.1 ps
Slew pins before the repair        120                 120
Repair's own setup / hold (FF)     +4.2 / +2.3 ps      +4.2 / +2.3 ps
Changed nets, neighbours cleared   1,648 / 10,350      1,648 / 10,350
Setup at SS after fill             -77.0 ps            -77.0 ps
Hold at FF after fill              +3.7 ps             +3.7 ps
Slew pins after fill               17                  17
=================================  ==================  ==================

Its router again stopped twice on the pins of run S20 (DRT-1231 at the
scan enable pins of ``u_gather.g_strip[1].g_group[1].samples[82]`` and
``u_gather.out_data[324]``) and routed on the third attempt, ending at 2
markers as run S24's did. The second round (``SLICE_ECO_ROUNDS = 2``, ``eco_again``
in the Makefile) loads the first round's filled database and repairs on
its extraction, so that what the first round's rerouting cost is repaired
on the routed wires with few changed nets. Under the sign-off budgets it
read -59.0 ps of setup at SS, +3.7 ps of hold at FF and 17 slew pins, as
sign-off had on run S24, and then stopped in ``repair_design`` right after
``remove_fillers``::

  [ERROR EST-0104] inconsistent parasitics state
  Error: eco.tcl, 129 EST-0104

A second try with the parasitics extracted in a session of their own, as
for the first round, stopped at the same line. The cause was not found in
this session, so the stage stays at one round, and run S25 was not taken
to sign-off. Run S20 remains the recorded slice, and the pending rows
keep its figures.

16. Run S26: stopped by a shutdown
==================================

Run S26 (8 threads, commit cc3108b with ``remove_fillers`` ahead of the
placement estimate in ``flow/common/eco.tcl``) rebuilt the slice and ran
the ECO stage with ``SLICE_ECO_ROUNDS = 2``. Its routed database ended at
one router marker, as runs S18 and S25, and its first ECO round matched
run S25's figure for figure; the machine was shut down during the first
round's detailed routing, which removed its results. Nothing of it was
signed off.

17. Run S27: the cause of the clock slew misses
===============================================

Run S27 (8 threads, commit cc3108b with the ECO change of run S26) rebuilt
the slice from synthesis; synthesis to the routed database took 47
minutes, and detailed routing ended at one marker, as in runs S18, S25 and
S26. Its routed database was read for the clock pin slew that sign-off has
reported since run S8.

The slice's extraction with the platform's layer and via resistances,
read at TT, gives 217.2 ps on ``u_gather.g_strip[2].g_group[2].samples[106]``
and 201 register clock pins over 60 ps on 37 leaf nets, the figures that
sign-off gave on run S20's slice (218.7 ps, 204 pins). The placement
estimate of the same tree reads at most 59.5 ps. Of the 37 leaf nets, 34
hold registers on both sides of a narrow SRAM (8.4 by 42 um, blocking M1
to M4) of bank 1 or 2: the gate copies were grouped by location alone,
and a group of 10 registers 23 um wide could have its gate on one side of
the SRAM and two registers on the other. The worst net,
``gated_clk_copy_8`` of ``g_strip[2].g_group[2]``, has its gate at x =
35.9 um and registers from x = 29.0 to 51.8 um around the SRAM of bank 1
(x = 39.9 to 48.2 um, y = 107.8 to 149.8 um); its route leaves the group,
climbs on M3 to the slice's north edge at y = 180 um, crosses on M2 and
comes down on M3, M5 and M3 again, 5.2 kohm from the gate to the far
register and 29.9 fF in all. The three other nets (60.2 to 61.4 ps) are
gates of 23 registers that the tree balance had slowed to LVT or RVT; the
SLVT gates with 20 or more registers that span no SRAM read at most
51.8 ps.

The ECO stage's own extraction gives the same figures as sign-off once
the parasitics are read back (``read_spef``, as the stage does). Timed
right after ``extract_parasitics`` without reading them back, the same
session times the nets without wire (28.9 ps at most).

18. Run S28: leaves kept off the SRAMs
======================================

Run S28 (4 threads, from run S27's placement) builds the tree with two
changes in ``flow/slice/cts_pre.tcl`` and ``flow/slice/post_cts.tcl``:

- a group of registers whose box overlaps an SRAM is first cut at the
  SRAM's middle, for the gate copies and for the link and free leaf
  buffers, so that no leaf spans an SRAM (a few groups that wrap round an
  SRAM's corner keep up to 4 um of overlap);
- the balance slows a branch's own cell to LVT or RVT only where it drives
  at most 16 pins, and otherwise adds delay cells.

=========================================  ==================  ==================
Figure                                     Run S27             Run S28
=========================================  ==================  ==================
Gate copies; link and free leaves          430; 22 and 68      373; 21 and 52
Delay cells                                734                 1,035
Leaves within the target (tree stage)      14.8 of 253.1 ps    15.0 of 259.4 ps
Latest register / skew at global route     447.2 / 166.0 ps    352.4 / 88.1 ps
(after repair, SS)
Setup endpoints at global route repair     733                 175
Hold at global route                       1,037 endpoints,    639 endpoints,
                                           stopped (RSZ-0066)  749 buffers
Router markers                             1                   5
Clock pin slew at TT (routed)              217.2 ps, 201 pins  70.3 ps, 72 pins
                                           on 37 leaves        on 6 leaves
Setup / hold on the ECO stage's            -55.0 / -43.1 ps    -35.2 / -10.9 ps
extraction, sign-off budgets (SS / FF)
=========================================  ==================  ==================

The leaves that spanned an SRAM were also most of the gap between the
tree stage's estimate and the routed tree: the latest register at global
route came 93 ps earlier and the skew halved. The six leaves left over the
clock slew limit are SLVT gates of 24 to 26 gather registers, whose wire
adds under 5 ps of Elmore delay to an edge that is already 50 to 52 ps at
the gate's output at TT; they read 81.4 to 87.7 ps at SS, and every other
leaf at most 79.2 ps, so the ECO stage now splits leaves over 80 ps at SS
(``SLICE_ECO_CLOCK_SLEW_PS``), which takes exactly these six.

Its ECO stage ran two rounds (``SLICE_ECO_ROUNDS = 2``, 8 threads, 85
minutes in all). The first round matched runs S24 and S25 (31 nets split
halfway, 12 hold buffers by pin, 1,648 changed nets and 10,350 nets of
neighbouring cells cleared, routed on the third attempt, 2 markers). With
the fillers removed ahead of the placement estimate, the second round ran
through: on the first round's routed wires and the sign-off budgets it
read -59.0 ps of setup at SS, +3.7 ps of hold at FF and 17 slew pins, split
8 nets halfway, changed 63 nets and cleared 1,097 neighbouring nets
(against 1,648 and 10,350 in the first round), and routed on its first
attempt with 2 markers. After its fill the stage's extraction read
-76.9 ps of setup at SS under the flow's own budgets (first round:
-77.0 ps), +4.9 ps of hold at FF and 5 slew pins (17). The second round
thus takes most of the slew pins that the first round's rerouting leaves,
and leaves the worst setup figure where the first round left it, though
its repair read +5.3 ps at SS on the changed nets' estimates; the worst
path after the round was not read. Run S27 was not taken to sign-off;
run S28 replaces it.

Its ECO stage (8 threads, two rounds, 63 minutes) split the six leaves
and repaired on the routed wires:

=================================  ==================  ==================
Figure, the stage's extraction     Round 1             Round 2
(sign-off budgets)
=================================  ==================  ==================
Setup at SS / hold at FF before    -35.2 / -10.9 ps    -27.3 / +1.3 ps
Slew pins before                   129                 13
Nets split halfway                 13                  4
Changed nets, neighbours cleared   749 / 8,162         88 / 1,485
Router attempts, markers           2, 4                1, 4
Setup / hold after fill            -27.3 / +1.3 ps     -10.2 / +4.4 ps
Slew pins after fill               13                  0
=================================  ==================  ==================

``signoff run signoff/frw_slice.toml --record`` (6 threads, on the final
database of run S28) said SIGNOFF FAIL, 21 passed:

- slack: open, setup -10.2 ps at SS on ``u_gather.out_bank[5]`` to
  ``g_bank[2].u_merge.request_data[62]`` (8 of 17,169 endpoints, -39.4 ps
  in all); hold passes at FF in both modes (run S20: -19.4 ps, 191
  endpoints);
- clocks: open, clock pin slew 60.04 ps at TT on one register,
  ``u_seam_rx.g_entry[5].stored[86]`` (run S20: 218.7 ps on 204); port
  register skew and clock skew pass;
- electrical: passes (run S20: 72 slew pins), so only its pending row
  fails, and the row is removed;
- routing: 4 markers at bank 2's SRAMs' east edge (x = 73.32 um: M2 and
  M4 spacing, one M4 end of line) and 6 open nets;
- lvs and parasitics: the same 6 nets open, ``clkpad_103_net`` and five
  others, each the clock input of a split gate: the split copy's clock pin
  (``u_gather.g_strip[0].g_group[0].u_gate.u_icg_copy_4_split/CLK``) was
  joined to the gate's input net, whose old wire was kept. The ECO stage
  takes the nets that change in its own session, and the split is made in
  the session before it, so these nets were never laid again. The leaf
  split now removes the wires of every input net that a copy joins
  (``flow/common/eco_leaves.tcl``), which run S29 takes;
- DRC, IR (static), power, bench, coverage, mutants, equivalence, scan and
  the rest pass.

The worst setup path is the clock's, not the logic's: the gather's output
register is clocked at 304.4 ps through ``clktree_3_1`` (107.6 ps for its
6 loads) and the merge's request register at 250.6 ps::

  ^ clktree_3_1/Y (BUFx16f_ASAP7_75t_SL)           0.1076    0.1595
  ^ u_gather.u_out_gate.u_icg_copy_28/GCLK           0.0396    0.3024
  ^ u_gather.out_bank[5]$_DFF_P_/CLK                           0.3044
  ...
  v g_bank[2].u_merge.request_data[62]$_DFF_P_/D                1.2092
  ^ clktree_3_0/Y (BUFx16f_ASAP7_75t_SL)           0.0593    1.1043
  ^ g_bank[2].u_merge.u_request_gate.u_icg_copy_2/GCLK 0.0275  1.2495
                                                 slack      -0.0102

.. image:: images/slice_s28_clocks.png
   :width: 40%

.. image:: images/slice_s28_routed.png
   :width: 40%

19. Run S29: the ECO stage with the split's input wires removed
===============================================================

Run S29 (4 threads) runs the ECO stage of commit ab37a95, in which the
leaf split removes the wires of every input net that a copy joins, on run
S28's routed database. Its first round split the same six leaves and
changed 746 nets (run S28: 749); its router stopped on a pin without
access point (DRT-1231) after 33 minutes and was in its second attempt at
the end of the session, so the run has no result yet. Run S28 stays the
recorded slice, with its six open nets in ``signoff/pending``.
