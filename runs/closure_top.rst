.. ==========================================================================
.. closure_top.rst  Top closure runs T10 to T12 on the routed slice
.. ==========================================================================

=====================
Top closure runs
=====================

1. Slice views
==============

The top is built on the views of the routed slice of run S8, written for
each mode and corner in a session of its own. Two faults of the views were
found on the way and fixed in ``flow/slice/abstract.tcl``.

The first top run on them read a slice latency of 107.5 ps at SS, against
a register mean of 312.9 ps on the extracted slice. ``extract_parasitics``
had filled the extraction database but left the timer without parasitics,
so every arc of the view left out the wires (clock tree path 76.4 to
138.5 ps). The views now write the extraction as SPEF and read it back
before the model is written, and the clock tree path became 195.0 to
346.7 ps.

The model takes its clock tree path from the earliest and the latest
clock sink. The earliest are the clock gates' inputs and the SRAMs, which
launch and capture nothing at the pins, so the top read the slice's
outputs about 80 ps early for hold: run T10 needed 4,058 hold buffers at
the spine's ``pair_data_q`` registers and stopped at the resizer's buffer
limit (RSZ-0060). The path is now set to the span of the registers at the
ports, 215.6 to 309.3 ps at SS and 157.4 to 242.0 ps at FF.

2. Runs T10 and T11
===================

Run T10 used the H-tree drawn as routed wiring. Detailed routing ripped
the tree up from its fourth round and stopped on every tree net::

    Error: clk_htree_l0_0 1 pin not visited #guides = 15
    Error: checkConnectivity break, net clk_htree_l0_0

The tap report had extracted the drawn wires, and extraction rewrites them
as routed paths. Run T9 had found the same and went back to fixed wiring,
with the report on an extracted copy of each wire; T12 uses that version.

Run T11 held the configuration decoder's strobe registers
(``u_config.*_write_q``) in the north band above slice 0, by a placement
region, to shorten the configuration path of review finding C3. Placement
left ``u_config.value_q``, the value register of the same stage, 80.4 ps
short at SS, against 22.8 ps without the region, because the value
register stayed in the south band. The detailed placer's improvement step
stopped on the region (DPL-0400), and once the region was given up after
global placement the tree builder stopped on the tap net of column 0
(ODB-0373). The region is not in the flow; the configuration path stands
as measured in run T12.

3. Run T12
==========

Run T12 (10 threads) is the top at the fixed outline on the routed views
of run S8, with the H-tree, branches, grid and slice mesh of run T9. Its
database passed every stage: placement with setup -16.4 ps at SS on ideal
clocks (the configuration path), 1,336 hold buffers after the tree and 785
more at global route, no overflow, and detailed routing from 9,334 markers
to none in five rounds. The H-tree's tap report at the tree stage::

    measure                             SS         FF      limit
    tap window                         1.1        0.8       20.0
    insertion, clk to tap            193.6      134.4      240.0

The whole sign-off run of the top (``signoff run signoff/frw_top.toml
--record``) and the flat run (``make flat``) on runs S8 and T12 gave the
figures below.

======================================  ===========================  ===========================
Check                                   Run T8                       Run T12
======================================  ===========================  ===========================
Die                                     927.504 x 204.12 um          989.712 x 204.12 um
Setup at SS, ``func``                   -147.9 ps (scan arc)         -40.0 ps, 47 endpoints
Hold at FF, ``func``                    -71.5 ps                     -35.1 ps, 411 endpoints
Slew over 0.32 ns at SS                 16 pins                      14 pins, worst 0.76 ns
Clocks                                  pass                         pass
Static IR, VDD and VSS                  6.98% and 7.51%              3.06% and 4.26%
LVS                                     5 shorts                     1 short, VSS to net7824
DRC, sampled windows                    1,385 markers (grid pads)    2,908 M6.AUX.3, 2 M4.AUX.3
Flat setup at SS, release, config       -140.7, -176.8 ps            -38.4, -34.1 ps
Flat hold at FF, spine                  -32.9 ps                     -20.1 ps
Flat clocks at SS: insertion, skew,     not measured                 685.6, 164.2, 18.0 ps
tap window
======================================  ===========================  ===========================

The scan arc of run T8's worst path is gone from the functional view. The
top's worst setup path runs from ``u_config.value_q[5]`` to the height
copies of the eight columns, 877 um apart, and its worst hold paths are
scan links inside the output FIFO.

The flat release path from slice 6's ``sb_ready`` to the sequencer's
``granted_q`` has 923 ps from clock to data, which fits the cycle with
36 ps to spare, but it is launched 74 ps after the sequencer's clock: the
register sits 311 ps after slice 6's clock pin, while the top's branch was
balanced to the views' 262.5 ps (the middle of the port registers' span).
The flat configuration path from ``u_config.cfg_right[6]`` to slice 6's
scoreboard is short for the opposite reason: that slice register is
clocked 231 ps after its pin. Both come from the slice tree's spread of
151 ps at SS, not from logic, so no stage was added; the halfway register
of review finding C1 is not needed by the release leg's own delay.

On the routed top the H-tree reaches the taps at about 332 ps at SS with
derates in the flat run (182 ps on the first level alone), against the
193.6 ps that the tree stage extracted from the drawn wires alone. Signal
wires routed beside the M6 trunk after the tree stage add their coupling,
so the 240 ps allocation is not met on the layout.

The IR drop is worst at the centre of each slice, alike in all eight, and
the top's own cells drop at most a third of it, so the rest of the drop
lies in the connection into the slices' straps.

The scan shift simulation passed on the final netlists of runs S8 and
T12 (34 chains, 68,555 flops), and the four-state simulation found all 57
control signals known after reset on the RTL and on the final netlists.

The top's sign-off verdict is FAIL with 21 checks passed; open are routing
and lvs (the one M4 short between VSS and net7824 at 471.45, 10.27 um),
ir, drc (2,908 markers of M6.AUX.3, M6 may not bend, at the M6 pads of the
mesh's via stacks over the slices, first at 980.31, 175.05 um), slack,
electrical and levels (the slice's own run does not say PASS). The outline
goals pass.

4. Run T14: mesh stacks, north band and the ECO stage
=====================================================

Run T14 (4 threads) rebuilt the top from synthesis on the release run
V1's slice views (run S8's) with three changes, each aimed at a miss of
run T12:

- The mesh's via stacks over the slices (``flow/top/slice_mesh.tcl``) get
  one M6 rectangle over both vias' M6 boxes (0.054 by 0.288 um), as
  pdngen draws at its own stacks. Run T12's 2,908 markers of M6.AUX.3 (M6
  may not bend) stood at the inner corners of the cross that the two boxes
  formed, 4 to a stack, only at the stacks that this script added. The
  floorplan stage wrote 272 M8 straps and 5,544 stacks with the patch.
- The first row of the north band is removed (``flow/top/band_rows.tcl``,
  3 rows with the two that the tap step cuts anyway). Its VSS rail, 0.54
  um above the slices, reaches the grid only in the channels, because
  pdngen starts the band's VSS M5 straps above it over the slices; with
  the slices' power left out of run T12's own IR analysis, its cells over
  slice 0 dropped 15.6 mV (2.2%) along the rail from the channel to the
  die edge.
- The ECO stage of the slice, for the top (``make top-eco``,
  ``TOP_ECO=1``), keeping the drawn H-tree's wiring.

The top placed, built its tree and routed to no marker. Before the ECO,
the stage's extraction read -87.4 ps of setup and -18.3 ps of hold at SS,
-48.8 ps of hold at FF and 35 slew pins (run T12 at sign-off: -40.0 ps,
-35.1 ps at FF, 14 pins; the thread count and the removed row changed the
placement). The ECO's repair closed setup to +6.7 ps on those wires with
23 buffers for slew and one for hold, and its first reroute stopped on
DRT-0255 at the tap net ``clk_tap_4``: the stage had kept the wires of
every do-not-touch net, and the tap nets and slice links are do-not-touch
but routed by the router. The stage now keeps only wiring of status FIXED
(the 7 nets of the drawn tree, found by their wire type). Its second try
was stopped unfinished, after run S13 showed that the whole reroute undoes
the repair. Run T14 was not signed off, so the effect of the M6 patch on
the DRC count and of the row removal on the top's drop are not measured.

5. ECO stage on run T14
=======================

The ECO stage was run again on run T14's routed database (4 threads, on
the release run V1's slice views), each try changing one thing that the
one before it had shown. Figures are the stage's own extraction after its
routing and fill. Before the stage the same extraction read -87.4 ps of
setup and -18.3 ps of hold at SS, -48.8 ps of hold at FF and 35 slew pins;
the repair closed setup to +6.7 ps (margin 5 ps) on those wires in every
try.

=====  ==========================================  ==========  ==========  ==========  =====  =======
Try    Change                                      Setup, SS   Hold, SS    Hold, FF    Slew   Markers
=====  ==========================================  ==========  ==========  ==========  =====  =======
1      every wire laid again from the old global   -158.8 ps   +23.7 ps    -8.3 ps     14     0
       routes (as slice run S14)
2      extraction in a session of its own, so      -152.7 ps   +25.3 ps    +1.5 ps     14     0
       that the drawn H-tree stays FIXED
3      only the changed nets and the signal nets   -157.4 ps   +24.9 ps    +3.2 ps     10     0
       of the cells around them laid again
4      placement estimates for the nets that the   -103.2 ps   +26.6 ps    +3.9 ps     9      0
       repair creates (run T15)
=====  ==========================================  ==========  ==========  ==========  =====  =======

- Try 1 kept no wire of the drawn H-tree: the extractor, run in the ECO's
  own session, writes every net's wiring back with status ROUTED, so the
  stage found none of status FIXED and the router laid the tree's seven
  nets again. The extraction now runs in a session of its own
  (``flow/common/eco_parasitics.tcl``) and the ECO's session reads its
  parasitics; the fill session writes its database before it extracts.
- Try 2 kept the tree (7 nets of FIXED wiring), and 23,549 of 25,708 nets
  kept their global route, but its worst path, ``core0_data[8]`` to
  ``u_config.value_q[8]`` at -152.7 ps, ran through ``wire11065``, a
  BUFx2 that the repair had put halfway along a 184 um net from the north
  band to the south band, driving 40.9 fF with 263 ps of slew and 351 ps
  of wire delay.
- Try 3 kept the wires of every net but the 1,443 changed ones and the
  12,289 signal nets of the cells within 1 um of a changed cell, and the
  router reached no marker in 5 rounds from 7,744. The same path stayed
  worst: it was not the reroute. With extracted parasitics read and no
  estimate set, the repair took the nets that it creates as wire-load
  models (EST-0027), about free, and so judged its own long new nets
  good. Try 4 sets placement estimates first and reads the extracted
  parasitics over them, so that only the repair's own nets are
  estimated; the stage's first figures were unchanged by it (-87.4 ps).

Try 4 is run T15, and the committed stage: ``TOP_ECO`` is now 1 by
default. Run T15 was made while the stage still called the router again
in the same session after DRT-1231; its first call finished, so that
path never ran, and it has since been taken out (slice run S15,
``runs/closure_slice.rst``). The stage was not run again after that
change. Its repair inserted 24 buffers for slew, resized 25 cells for
setup and inserted 318 hold buffers (try 3: one), now that the nets that
it creates carry estimates; 1,431 changed nets and 12,358 nets of
neighbouring cells were cleared, 23,553 of 25,689 nets kept their global
route, and the router reached no marker in 5 rounds from 7,566 (1,611 s
for the whole stage). The setup miss that stays is the same configuration
input path: the repair sized its buffer up to BUFx16f, but the 184 um net
after it was routed on M3 along the west edge, from (2.3, 200.6) to
(2.2, 16.2) um, and reads 302.8 ps of wire delay; the estimate for it,
from the platform's per-layer average, was far shorter. The input
``core0_data`` enters at the north edge (``core0_data[12]`` at x = 20.9
um) and ``u_config.value_q`` lies in the south band, as in run T12
(between y = 8 and 16 um); run T12 met that leg and missed by -40.0 ps on
another.

6. Run T15 at sign-off
======================

``signoff run signoff/frw_top.toml`` on run T15 (whole, own output
folder, on the release run V1's slice views and GDS):

============  ==============================================================
Check         Run T15
============  ==============================================================
routing       no open, no short, no marker: run T12's M4 short between VSS
              and net7824 is gone, and the pending row is removed
lvs           clean trace, the same short gone; pending row removed
slack         setup -85.1 ps at SS, ``core0_data[12]`` to
              ``u_config.value_q[12]``, 8 of 11,274 endpoints, 205.7 ps in
              all; hold -3.2 ps at FF, ``out_ready`` to
              ``u_output.fifo_count_q[2]``, 5 endpoints (run T12: -40.0 and
              -35.1 ps)
electrical    9 pins over 0.32 ns at SS, worst 0.539 ns at ``place8758/A``,
              the end of the configuration input net (run T12: 14 pins)
ir            3.06% on VDD and 4.26% on VSS, as in run T12: the north
              band's row was not where the worst drop lies
drc           no marker in a judged rule on the 416 sampled windows of
              2,079 (109,285 markers in 16 rules that stock blocks break
              too are not judged): run T12's 2,908 markers of M6.AUX.3 at
              the mesh stacks and 2 of M4.AUX.3 at the short are gone, and
              the pending row is removed
levels        open: this build held no sign-off run of the slice, whose
              own run (run S8, release run V1) does not say PASS
record        the figures differ from ``runs/signoff.csv``, which holds
              the release run V1's (cell area 3,292.5 against 3,176.4
              um2, setup and hold as above); the run was not recorded
============  ==============================================================

The verdict is SIGNOFF FAIL with 21 checks passed: routing, lvs and drc
fail only because their pending rows now hold nothing (the rows are
removed), record because the run is not the recorded one; ir, slack,
electrical and levels stay open. Lock reads N/A in a work tree outside
the project's usual place. Every other check passes.

``make flat`` on run T15 with run S8's slice (4 threads):

=========================  ==================  ==================
Figure                     SS                  FF
=========================  ==================  ==================
Setup, whole design        -55.1 ps (slices)   +109.3 ps
Hold, whole design         -11.5 ps            -43.1 ps (slices)
Seam / status links        +395.3 / +464.7     +96.4 / +64.6 hold
                           setup
Spine                      +135.8 setup        +5.8 hold
Release                    +1.4 setup          +52.8 hold
Configuration              -46.5 setup         +30.0 hold
Clock insertion            713.6 ps            552.8 ps
Clock skew                 171.8 ps            144.0 ps
Tap window                 26.3 ps             22.7 ps
=========================  ==================  ==================

Against the release run V1 (runs S8 and T12), the release path (-38.4
ps) and the spine's hold (-20.1 ps at FF) now meet; the configuration
miss is the top's own input leg (``core0_data[12]`` to
``u_config.value_q[12]``); insertion and skew grew by 28 and 8 ps at SS,
and the tap window from 18.0 to 26.3 ps, whose cause was not read. The
slice budgets per copy miss only ``scan_in`` (-85.1 ps at SS, -42.6 ps at
FF, copy 3) and ``ret_`` (-5.7 ps at SS, copy 4).

``make targets`` on runs S8 and T15 (the top's sign-off folder of run
T15, the slice's of the release run V1, whose slice is run S8): 8 of 14
pass. Hold buffers 7.93% of the top's cell area (10%), SLVT 10.79%, flat
utilization 51.89%, channels 11.664 um, links flop to flop, release
latency 7 cycles, the floorplan check and insertion at FF pass; the IR sum
(4.933%), the tap window at SS and FF, insertion at SS and skew at both
corners fail (the release run V1: 10 of 14, the tap window passing).

.. image:: images/top_t15_routed.png
   :width: 100%

7. Run T16: the configuration decode beside core 0's port
=========================================================

Run T15's setup miss was the top's own input leg from the north edge to
the south band, where the placer had put the configuration write decode
(``core0_data[12]`` to ``u_config.value_q[12]``). The plan puts that
register beside core 0's port and adds no stage (core rule 6 relies on a
beat accepted in cycle t being in the pending copy from t+2). Run T16 (4
threads, on the release run V1's slice views, run S8's) places it there:

- ``flow/top/config_place.tcl`` (before global placement) puts the 13
  bits of ``u_config.value_q`` under their port bits in the north band's
  top row (y = 202.77 um) and the 10 write strobes
  (``enable_write_q``, ``height_write_q``, ``width_write_q``) in the row
  below from ``core0_data[16]``, held FIRM through global and detailed
  placement; ``flow/top/place_repair.tcl`` releases them so that repair
  may size them.
- The H-tree script gives registers above the slices' top edge a branch
  buffer of their own (``htree_branch_north_<column>``). The first try
  left them on one branch with the column's south band registers, and the
  tree builder stopped with ODB-0373 (an attempt to connect to the
  do-not-touch tap net ``clk_tap_0``); with the north branch apart it
  built. Switching the builder's obstruction awareness or insertion delay
  off did not change the stop.
- Scan: the first try left the 23 north registers in the serpentine lanes
  of chain 32, which then ended in the north band, and the clock tree
  stage read -116.8 ps on ``scan_out[32]``. The stitch script now leaves
  registers above the slices' top edge out of the lanes and threads them,
  sorted by x, behind the chain flop nearest their mean x (23 flops behind
  position 1,554 of chain 32).

==============================  ==================  ==================
Figure (flow's own)             Run T14             Run T16
==============================  ==================  ==================
Setup at SS after placement     -22.3 ps            +14.7 ps
Setup at SS after the tree      -37.2 ps            +0.4 ps
stage's repair                  (``u_config.width_
                                write_q[3]``)
North branch, SS / FF           --                  263.3 / 206.5 ps
Slice clock pins' view, SS/FF   262.5 / 199.7 ps    262.5 / 199.7 ps
Hold buffers of the tree stage  --                  1,685
Tap window at the tree stage    --                  1.4 ps
==============================  ==================  ==================

Detailed routing ended at no marker. The run was stopped at the start of
its ECO stage by a shutdown of the machine, which also removed its
results, so it has no sign-off figure.

8. Runs T17 and T18: the decode in the north band, the copies by their slices
=============================================================================

Run T17 (4 threads, commit 2d4fc13) is run T16 again from synthesis on the
views of run S18 (the slice rebuilt from the committed files, which read
run S8's figures), through the ECO stage and GDS. Its placement and tree
stage repeated run T16's lines (23 decode registers fixed, 23 flops
threaded into chain 32, the north branch). The ECO stage's extraction read
-76.8 ps of setup at SS and -43.9 ps of hold at FF after routing, and its
repair left -17.7 ps on ``u_config.width_write_q[5]`` (9 endpoints) with
1,409 hold buffers, mostly on the scan inputs of the output stage's
entries. Sign-off (whole, the run's own build folder):

- setup -64.3 ps at SS on ``u_config.cfg_height[99]`` to
  ``u_slice_7/cfg_height[8]`` (19 endpoints): the placer had pulled column
  7's pending copy under column 3, between the decode at core 0's port and
  slice 7, and its 184 ps wire to slice 7's pin (0.552 ns of slew at
  ``place9015/A``) made up most of the miss;
- hold -6.4 ps at FF (``rst_n`` to ``reset_pin_q``, 6 endpoints) and
  -6.8 ps in ``shift`` (``scan_en``, 10 endpoints);
- 15 slew pins at SS, worst the same wire;
- a new failure in clocks: the port register skew, 118.6 ps at SS, 85.7
  ps at TT and 68.1 ps at FF against 50 ps, from the 23 decode registers
  in the north band (``u_config.value_q[5]`` at 516.4 ps against the
  port registers' mean of 635.1 ps at SS). The branch script balanced the
  north branch on placement estimates, where the 190 um of the tap net
  from ``htree_tap_0`` (57.2, 14.6 um) up to the branch's first delay
  cell in the north band (24.6, 202.0 um) read 145.7 ps, and gave it 6
  delay cells; routed, that wire is far faster, and the branch arrives
  early.
- IR 3.06% and 4.26% as before; routing, LVS and DRC pass (no marker in
  a judged rule on 416 sampled windows); levels open; record fails, the
  figures not being the recorded ones.

Run T18 (4 threads, commit 10e53e4) holds each column's pending copy under
its slice's ``cfg_`` pins in the south band's top rows
(``flow/top/config_place.tcl``, 150 registers), released after placement
like the decode. It started from run T17's floorplan. Placement read
-28.8 ps of setup at SS, and the tree stage's repair left -34.1 ps on
``u_config.cfg_left[7]``: with the copies by their slices, the decode to
copy leg crosses the die in its cycle (``u_config.enable_write_q`` to
``u_config.cfg_left[7]``: 850 ps of buffered wire), and on placement
estimates the north branch reads about 90 ps later than column 7's. The
ECO stage's extraction read -43.8 ps and -42.1 ps (FF hold) after
routing; its repair closed to -11.2 ps on ``u_config.width_write_q[3]``
(3 endpoints) with 1,514 hold buffers, and after its routing (no marker
in 3 rounds from 6,533) and fill its extraction read -7.6 ps of setup at
SS, -0.1 ps of hold at FF and 2 slew pins.

``signoff run signoff/frw_top.toml`` on run T18 (whole, 4 threads, the
run's own build folder, on run S18's slice views and GDS):

============  ==============================================================
Check         Run T18 (run T17, then run T15, in brackets)
============  ==============================================================
slack         setup -0.7 ps at SS, ``sequencer_reset_q`` to
              ``u_sequencer.rel_line[46]``, 1 of 11,274 endpoints (-64.3
              ps, 19 endpoints; -85.1 ps); hold -3.7 ps at FF,
              ``out_ready`` to ``u_output.port_q[172]``, 11 endpoints, and
              12 in ``shift`` (-6.4 and -6.8 ps; -3.2 ps)
electrical    2 pins over 0.32 ns at SS, the H-tree's level-1 buffer inputs
              ``htree_l1_1/A`` (0.427 ns) and ``htree_l1_0/A`` (0.412 ns),
              at the ends of the drawn M6 trunk from the root (15 pins; 9)
clocks        fails: port register skew 111.4 ps at SS, 80.2 ps at TT and
              63.5 ps at FF against 50 ps, the 23 decode registers in the
              north band early (``u_config.width_write_q[3]`` at 519.3 ps
              against a mean of 630.7 ps at SS; run T17: 118.6 ps), and
              clock pin slew 62.6 ps at TT against 60 ps on 4 of 4,459
              registers of the output stage; run T15 passed both
ir            3.06% on VDD as before; 5.07% on VSS (35.5 mV) along the VSS
              rail at y = 16.74 um, the top edge of the south band's top
              row, every node of which reads alike from x = 2 to 15 um
              over slice 0 (run T17: 4.26%, at the middle of slice 0)
routing, lvs  pass
drc           no marker in a judged rule on 416 sampled windows of 2,079
levels        open: the slice's run does not say PASS
============  ==============================================================

The verdict was SIGNOFF FAIL with 23 checks passed: clocks failed, its
misses not yet on the pending list, and record failed. With the
``frw_top:clocks`` row added, ``signoff run signoff/frw_top.toml --record``
on run T18 (whole, 4 threads, its own output folder) said SIGNOFF OPEN
with 23 checks passed, open ir, slack, clocks, electrical and levels, and
wrote its figures to ``runs/signoff.csv`` (cell area 3,325.1 um2, power
372.3 mW).

The copies under their slices took the configuration paths from -64.3 ps
to meeting (flat, below: +47.1 ps at SS), and the remaining setup miss is
0.7 ps on one release path. Two misses are new with the decode in the
north band and the copies in the south band's top rows:

- Port register skew. The branch script balances each branch on placement
  estimates; the north branch's unit includes 190 um of the tap net from
  ``htree_tap_0`` up to the north band, which the estimate read at about
  146 ps, and the script added 6 delay cells. On the routed top that
  wire is far faster, and the 23 north registers arrive 111 ps before the
  port registers' mean at SS. The branch needs its long wire judged as it
  will be routed (drawn with the tree, or estimated on the router's clock
  layers), which was not done in this session.
- VSS drop. The band's VSS M5 straps end at y = 16.223 um, where the
  slices' halo stops them, and the VSS rail of the south band's top row
  at 16.74 um reached the grid only in the channels; the VDD straps reach
  16.684 um, over the VDD rail at 16.47 um. With the copies of column 0 and
  their buffers drawing current there, the rail read 35.5 mV over slice 0,
  which has no channel on its west side. ``flow/top/band_rows.tcl`` now
  removes that row (run T19), as it removed the north band's first row
  for the same cause.

``make flat`` on run T18 with run S20's slice (4 threads; the top was built
on run S18's views, and run S20 is the ECO stage on run S18):

=========================  ==================  ==================
Figure                     SS                  FF
=========================  ==================  ==================
Setup, whole design        -1.9 ps (slices)    +229.4 ps
Hold, whole design         +18.2 ps            -13.8 ps (core
                                               inputs into slices)
Seam / status links        +396.8 / +457.4     +102.6 / +75.9 hold
                           setup
Spine                      +132.3 setup        +4.7 hold
Release                    +10.9 setup         +58.1 hold
Configuration              +47.1 setup         +28.9 hold
Clock insertion            706.3 ps            545.7 ps
Clock skew                 181.3 ps            155.1 ps
Tap window                 22.6 ps             19.7 ps
=========================  ==================  ==================

The hold miss at FF is the core inputs into the slices' ingress skid
registers (``core4_data[14]`` to ``u_slice_4/u_ingress.skid_data[14]``).
Per copy, the slice budgets miss ``scan_in`` in all eight copies (-86.3 ps
at SS, -40.4 ps at FF), ``core_data`` in copy 0 at SS (-46.8 ps at
``u_slice_0/core_data[19]``, an address bit that the decode in the north
band now also takes), ``ret_`` in copy 3 (-9.6 ps) and ``rel_`` in copy 0
(-1.3 ps).

``make targets`` on runs T18 and S20 (their sign-off folders): 9 of 14
pass. Hold buffers 7.98% of the top's cell area (10%), SLVT 10.57%, flat
utilization 52.15%, channels 11.664 um, links flop to flop, release
latency 7 cycles, the floorplan check, and the tap window (19.7 ps) and
insertion (545.7 ps) at FF pass; the IR sum (5.743% on VSS: the slice
0.670% and the top 5.073%), the tap window, insertion and skew at SS and
the skew at FF fail (run T15: 8 of 14).

``scripts/scan_shift_sim.sh`` on the final netlists of runs T18 and S20
shifted all 34 chains (68,555 flops), and ``scripts/sim_four_state.sh
all`` found all 57 control signals known after reset on the RTL and on
those netlists.

Run T19 (4 threads, commit 0994569) is the top from synthesis on run S20's
slice views (the slice's ECO stage now on), with the south band's top row
removed. Placement read -25.4 ps of setup at SS; the ECO stage's
extraction read -44.3 ps and -49.3 ps (FF hold) after routing, its repair
closed to -0.02 ps with 835 hold buffers, its router reached no marker in
6 rounds from 9,223, and after fill its extraction read -9.1 ps of setup
at SS, -0.5 ps of hold at FF and 3 slew pins. Only
``signoff run signoff/frw_top.toml --only ir,slack,clocks,electrical``
(8 threads, its own output folder) was run on it before the session's
end, so it is not recorded and its routing, LVS and DRC are not judged:

- ir: VSS 4.26% (29.8 mV, at the middle of slice 0, as in run T15): the
  south band's row of run T18 (5.07%) is gone; VDD 3.06% as before;
- slack: setup -3.0 ps at SS on ``u_sequencer.rel_plane[13]`` to
  ``u_sequencer.rel_req[6]`` (3 endpoints), hold -5.1 ps at FF on
  ``out_ready`` to ``u_output.fifo_count_q[0]`` (5 endpoints);
- clocks: port register skew 110.2 ps at SS (the north band's decode
  registers, as in run T18); the clock pin slew of run T18's 4 output
  stage registers passes;
- electrical: 3 pins at SS, the H-tree's level-1 inputs.

.. image:: images/top_t18_routed.png
   :width: 100%


9. Runs T20 and T21: the north branch balanced, the H-tree repeated, the slice straps in pieces
===============================================================================================

Three causes were read on run T19's routed database before these runs.

- North branch. The placement estimate timed the nets below the taps with
  the platform's signal wire figures, whatever ``set_wire_rc -clock``
  gave: on run T19's tree database, the 190 um of ``clk_tap_0`` from
  ``htree_tap_0`` to the north band's first delay cell read 145.5 ps on
  the estimate and the same with any ``-clock`` setting, 74.1 ps with the
  M6 signal figures, and 64.0 ps routed. With the M6 figures every branch
  unit read within 21 ps of its routed arrival after its tap (north:
  207.9 ps estimated, 195.8 ps routed with the sign-off derates; the
  others 2 to 36 ps apart). ``flow/top/post_cts.tcl`` now balances on
  them and restores the platform's figures before the repair (commit
  9256365).
- Level-1 slew. The root's wire runs about 250 um to each level-1 buffer;
  routed, it took 164.0 to 171.4 ps at SS where the tree stage read
  111 ps, and left 0.41 to 0.43 ns of slew at the level-1 inputs. A wider
  trunk (0.16 um, the M6 width table's second width) was drawn and
  extracted on the tree database: the extraction gave the same
  resistance as at the default width (6,281.9 against 6,278.9 ohm summed
  over the root net), so it was dropped. ``flow/top/htree.tcl`` now puts a
  repeater halfway along each level-1 branch (commit 7f4593f): at the
  tree stage the level-1 input slew fell from 122.8 to 39.9 ps, with the
  taps at 195.5 ps and within 1.5 ps.
- IR drop. The top's analysis draws a hardened block's current at the
  centre of each of its supply pin shapes, so each slice strap took its
  share of 45.49 mW at its middle (y = 108 um), where run T19 read
  29.8 mV on VSS against about 8 mV at the top's cells. Run T19's database
  was rebuilt from its DEF with the slice's LEF giving each strap as
  abutting 5.4 um pieces, and ``signoff run signoff/frw_top.toml --only
  ir`` on it (its own output folder) read 0.97% on VDD and 1.12% on VSS.
  Rebuilt through the floorplan, the pieces first cost 1,344 of the 5,544
  via stacks that ``flow/top/slice_mesh.tcl`` lays (it took each piece as
  a strap); joining them again there restored all 5,544, and pdngen's
  own M5 vias (6,317 on VDD, 5,963 on VSS) were the same in both (commit
  8b1c488).

Run T20 (4 threads, commit 9256365) is run T19 again from the tree stage
with the north branch balanced on M6 figures (187 delay cells, run T19:
162). On its routed database before the ECO stage (the stage's
extraction, no derates), the north unit's registers read 266.3 ps after
their tap against 269.0 to 285.4 ps for the other top units (run T19:
about 90 ps early). Its ECO stage stopped in its first routing attempt
(DRT-0206): ``net9041`` was left open. The repair had removed a buffer of
a chain, so the net before it took the next buffer's input 44 um away;
both of its cells being unchanged, it kept its old wires and global
route, and the router left the driver unconnected. The stage now lays
again every net whose pins the repair changed (commit 274632f), and an
attempt that leaves a net open lists its pins for the next one (commit
027f17d). Run T20 was not taken further.

Run T20b is a trial on a side branch (commit 6d4d9d4: run T20's commit
with commits 8b1c488 and 7f4593f applied, 3 threads), from synthesis on
run S20's slice views rewritten with the straps in pieces. On its routed
database before the ECO stage (the stage's extraction, the flow's
derates, SS):

=============================  ==================  ==================
Figure                         Run T20             Run T20b
=============================  ==================  ==================
Level-1 input slew             370.5, 431.8 ps     75.0, 82.0 ps
Repeater input slew            none                129.0, 120.6 ps
Tap input arrival, slices 0/4  318.2, 342.5 ps     275.9, 277.3 ps
Slice 0 and 4 clock pins       346.0, 370.4 ps     305.8, 306.2 ps
Setup at SS, hold at FF        -60.4, -61.6 ps     -33.4, -35.9 ps
=============================  ==================  ==================

Its ECO stage stopped on the same kind of open net (``net9032``), and its
setup repair ended at -83.6 ps although it had reached -14.1 ps: the
repair's last phase took the worst path from -14.1 to -83.6 ps on
``u_config.cfg_height[96]`` and kept it. The top's ECO stage now leaves
that phase out (``TOP_ECO_SKIP_LAST_GASP``, commit 274632f).

Run T21 (4 threads, commit 274632f) is the top of commit 274632f on run
S20's slice views with the straps in pieces. Its stages up to routing
have the same inputs, by content, as run T20b's, and were taken from run
T20b's build folder unchanged (``make -o slice-abstract top-final``, so
that the slice's own stages were not run again: at commit 274632f the
slice's ECO stage differs from run S20's; that stage is run S23 in runs/closure_slice.rst, section 13). Its
ECO stage repaired on the routed wires to -14.1 ps of setup at SS and
+10.0 ps of hold at FF on its own figures (1 slew split, 2,409 hold
buffers at the top's 10 ps margin, 5,111 changed nets of which 26 with
other pins), routed in its first attempt from 9,649 markers to none in 7
rounds (25 minutes), and after fill
read -59.5 ps of setup at SS, +8.3 ps of hold at FF and 1 slew pin. The
tree stage's tap report (``htree_arrivals.rpt``, no derates, drawn wires
extracted):

=============================  ==========  ==========  ==========
Measure                        SS          FF          Limit
=============================  ==========  ==========  ==========
Taps, earliest to latest       193.2-      131.1-
                               195.5 ps    132.3 ps
Tap window                     1.5 ps      1.2 ps      20 ps
Insertion, ``clk`` to tap      195.5 ps    132.3 ps    240 ps
=============================  ==========  ==========  ==========

``signoff run signoff/frw_top.toml --only ir,slack,clocks,electrical`` on
run T21 (4 threads, its own output folder):

- ir: passes, 0.91% on VDD (6.34 mV at ``clkpad_62`` in the south band)
  and 1.08% on VSS (7.59 mV), against 3.06% and 4.26% in run T19;
- clocks: passes, port register skew 37.1 ps at SS (run T18: 111.4 ps),
  26.7 ps at TT and 22.5 ps at FF, clock pin slew 44.0 ps at TT;
- electrical: 1 pin over 0.32 ns at SS, ``u_spine.half_data[159]`` D at
  0.3213 ns; the level-1 inputs are no longer over;
- slack: setup -59.5 ps at SS on ``u_config.value_q[5]`` to
  ``u_config.cfg_height[96]`` (13 endpoints; ``u_sequencer.rel_req`` at
  -14.3 ps), hold -4.1 ps at FF on ``out_ready`` to
  ``u_output.port_q[172]`` (1 endpoint, and 1 in ``shift``).

The setup miss is the configuration write from the decode register in the
north band beside core 0's port to column 7's pending copy under slice 7:
about 1 mm of buffered wire, whose BUFx12f stages take 80 to 107 ps each,
and an AOI211 with 56.6 ps of slew at the copy's input (46.7 ps of setup
time). Runs T18 and T19 met it only because their north branch launched
it about 110 ps early; with the branch balanced, the path needs a later
clock at the copies (they clock nothing but the slice's ``cfg_`` pins,
where 0.40 ns leaves 150 ps) or faster wire.

With the rows ``frw_top:ir`` and ``frw_top:clocks`` removed from the
pending list and the slack and electrical rows holding run T21's figures
(commit df3e441), ``signoff run signoff/frw_top.toml --record`` on run T21
(whole, 4 threads, its own build folder, the lock compared) said SIGNOFF
OPEN with 26 checks passed (run T18: 23), open slack, electrical and
levels, and wrote its figures to ``runs/signoff.csv`` (cell area 3,458.1
um2, wire 368,580 um, power 372.6 mW). Routing, LVS and DRC pass; the
mutation check passed with one survivor noted, ``launch & final_beat``
stuck at 0 in ``rtl/frw_seam_tx.sv`` line 53 (``block_ready`` of the seam
sender), which no test has yet been written to kill.

``make flat`` on run T21 with run S20's slice (the slice that its views
come from; 3 threads):

=========================  ==================  ==================
Figure                     SS                  FF
=========================  ==================  ==================
Setup, whole design        -59.8 ps (decode    +155.3 ps
                           to column 7 copy)
Hold, whole design         -1.1 ps             -12.2 ps
                           (``out_ready``)     (``out_ready``)
Seam / status links        +413.1 / +461.3     +105.9 / +91.4 hold
                           setup
Spine                      +118.2 setup        +10.3 hold
Release                    -18.9 setup         +56.5 hold
Configuration to ``cfg_``  +85.5 setup         +30.3 hold
Clock insertion            644.9 ps            486.3 ps
Clock skew                 162.1 ps            134.7 ps
Tap window                 15.8 ps             12.8 ps
H-tree, ``clk`` to taps    293.2 ps            212.2 ps
=========================  ==================  ==================

The core inputs into the slices' skid registers (run T18: -13.8 ps at FF)
now meet. Per copy, every group meets its slice budgets at both corners,
``scan_in`` at its new 0.62 ns included, but ``core_data`` in copy 0 at SS
(-109.2 ps at ``u_slice_0/core_data[6]``, 659.2 ps against 550 ps): the
address bits that the decode in the north band also takes carry its hold
buffers ahead of slice 0's pin, and more of them now that the decode's
branch arrives with the other port registers.

``make targets`` on runs T21 and S20 (their sign-off folders): 10 of 14
pass (run T18: 9). The IR sum (1.67% on VDD, 1.75% on VSS: the slice
0.765% and 0.670%, the top 0.906% and 1.084%) and the tap window at SS
(15.8 ps) now pass, with SLVT 10.57%, flat utilization 52.21%, channels
11.664 um, links flop to flop, release latency 7 cycles, the floorplan
check and, at FF, the tap window and insertion. Insertion at SS (644.9
ps) and skew at both corners fail as before, and hold buffers now fail at
the top: 11.07% of its cell area (5,247 cells), against 7.98% in run T18,
from the 2,409 that the ECO stage added at its 10 ps margin while the
one hold miss on ``out_ready`` stayed (-4.1 ps). The top's margin is back
at 5 ps (commit 8f3f65f).

.. image:: images/top_t21_routed.png
   :width: 100%

10. Trial TP1: the pending copies clocked late
==============================================

Run T21's setup miss (-59.5 ps at SS on ``u_config.value_q[5]`` to
``u_config.cfg_height[96]``) is the decoded write's 1 mm leg to the east
columns' pending copies, which drive nothing but their slice's ``cfg_``
pins with about 150 ps to spare against the 0.40 ns budget. The tree
stage (``flow/top/post_cts.tcl``) can now give each column's copies a
clock of their own, delayed by whole BUFx12f SLVT cells towards the middle
of their input and output slack, at most to 100 ps of input slack, at
most ``TOP_COPY_SKEW_PS`` at SS, and never below 20 ps of hold slack on
the decode's paths into them.

Trial TP1 (6 threads) ran the top through the tree stage on run S25's
tree-stage slice views (``SLICE_VIEW_STAGE=cts``) with a limit of 80 ps.
A first version took the hold limit from the copies' D pins, where the
copy's own enable loop (about 45 ps at FF) held every group to two cells;
the step now reads hold only on paths from ``u_config.value_q`` and the
write registers (191 to 579 ps). Its log, for the east columns:

::

  post_cts: BUFx12f_ASAP7_75t_SL adds 13.6 ps at SS, 9.1 ps at FF
  post_cts: copies of column 7 on clknet_2_1__leaf_clk_top_7, 10 registers,
    setup -181.1 in and 598.0 out, hold 579.1 in, 5 delay cells
  post_cts: copies of column 6 on clknet_3_7__leaf_clk_top_6, 4 registers,
    setup -176.6 in and -59.3 out, hold 549.4 in, 4 delay cells
  post_cts: 16 pending copy groups clocked late

With 54 to 68 ps of delay on 16 of the 20 groups, the setup repair that
follows still ended at -100.2 ps at SS on ``u_config.cfg_width[30]`` (column 7's
width copy, TNS -612.5 ps), and the hold repair added
2,151 buffers, among them on the copies' scan inputs, whose chain
neighbours keep the column's clock. The trial's views carry the tree
stage's latency, about 40 ps over the routed slice's, so its figures are
not comparable with run T21's tree stage, and the trial was not routed.
The step is committed off (``TOP_COPY_SKEW_PS = 0``), so that the flow
still builds run T21's top, until a routed run judges it.

11. Trial TP2: the pending copies clocked late, routed
======================================================

Trial TP2 (4 threads, commit cc3108b with ``TOP_COPY_SKEW_PS = 80`` and
the ECO change of slice run S26) built the top through its ECO stage and
GDS on the views of slice run S27's routed slice without its ECO stage
(``SLICE_ECO=0``). Its tree stage put 5 delay cells on column 7's copies
(input setup -180.5 to -182.7 ps before the delay, input hold over 560 ps)
and clocked 14 copy groups late; the flow's detailed routing ended at no
marker. ``signoff run signoff/frw_top.toml --only slack,clocks`` (3
threads, its own output folder):

=========================  ====================================  =====================================
Check                      Trial TP2                             Run T21
=========================  ====================================  =====================================
Setup, SS                  -16.9 ps, ``u_config.value_q[9]`` to  -59.5 ps, ``u_config.value_q[5]`` to
                           ``u_config.cfg_height[100]``, 2       ``u_config.cfg_height[96]``, 13
                           endpoints                             endpoints
Hold, FF                   -4.5 ps, ``out_ready`` to             -4.1 ps, ``out_ready`` to
                           ``u_output.fifo_count_q[0]``; 3       ``u_output.port_q[172]``
                           endpoints (-9.3 ps in all)
Port register skew, SS     fails: 60.5 ps against 50 ps,         37.1 ps
                           ``u_config.width_write_q[4]`` at
                           543.3 ps against the mean 603.8 ps,
                           23 of 223 port registers
Port register skew, TT/FF  42.3 / 32.0 ps                        26.7 / 22.5 ps
Clock pin slew, TT         45.9 ps                               44.0 ps
=========================  ====================================  =====================================

The configuration write's capture clock now arrives 9 ps after its launch
(588.3 against 578.8 ps at SS, the four delay cells and the copy's buffer
adding 64 ps) over a data path of 955 ps, so the setup miss falls from
-59.5 to -16.9 ps; ``TOP_COPY_SKEW_PS`` is now 100 ps, about one more
delay cell. The tree stage's balance of the top's units ended 27.7 ps
from its target after its second round, and the north band's decode
registers, port registers of core 0's inputs, arrive up to 60 ps before
the registers' mean at SS; this was not traced further in this session.

The hold misses are on inputs. The ECO stage loads SS and FF together, so
its input budgets count from the register nearest the mean clock arrival
at both corners (``at_mean_arrival``), while sign-off, one corner a
session, counts them at FF from the register nearest the FF mean
(``u_output.port_q[100]``). On TP2's final database the stage's view read
+8.0 ps on ``out_ready`` to ``u_output.fifo_count_q[0]``, and with every
minimum input delay given again from the FF reference
(``flow/common/eco_fast_hold.tcl``) -4.5, -3.5 (``rst_n``) and -1.3 ps
(``scan_in[32]``), sign-off's three endpoints and their sum of -9.3 ps.
The top's ECO stage now sources it, so that its hold repair sees these
paths; the slice's stage does not, since on slice run S28's routed
database the same step moved the worst input hold by 0.2 ps.
