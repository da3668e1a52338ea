.. ==========================================================================
.. integration.rst  Nyasa-FRW integration notes for chip integration
.. ==========================================================================

===============================
Nyasa-FRW integration notes
===============================

1. Design
=========

Nyasa-FRW is the frame reassembly buffer of an 8K AV1/HEVC decoder on ASAP7
at 1.0 GHz. It is delivered as one hard block, ``frw_top``, which holds
eight copies of the hardened slice partition ``frw_slice`` in a row against
its north edge and the top's own units in a band along its south edge. Each
core of the decoder connects to the slice above its own part of the north
edge, and the frame-store compressor connects to the middle of the south
edge. The block has one clock, ``clk``, and one synchronous reset,
``rst_n``.

``make`` on the current commit builds slice run S38 and top run T33 on its
views; its RTL gives the seam receive FIFO and the seam credits 32 entries
(commit 3cbb817). Both levels pass sign-off: the slice with +18.4 ps of
setup at SS and +4.6 ps of hold at FF, and the top with +10.1 and +3.7 ps
on the slice's views. Read flat, the design meets setup and hold at SS
and FF in the functional and the scan shift mode, and misses the clock
skew limit across both levels (127.5 ps at SS against 100 ps). The README
and ``signoff/pending`` list each miss with its figure. Where a section
below gives figures of runs S34 and T31 (commit 4fbfac2, the last layouts
of this logic before runs S38 and T33 to pass both sign-offs), they were
not measured again on runs S38 and T33. The earlier RTL, with 16 seam
credits, was signed off by the release run V2 (slice run S33, top runs
T29 and T30). Release 1.0 was built by the release run V1 (``make
signoff`` on a fresh clone of commit 3bdf8f6), whose slice and top are
runs S8 and T12 bit for bit. Every figure below names the run that made
it.

Ports, formats, registers and ordering rules are given in the Nyasa-FRW
interface specification. The floorplan, clock and budget derivations are
given in the Nyasa-FRW specification.

2. Hand-off views
=================

``make handoff`` collects the views below from the routed databases into
``build/handoff`` and reads each one back. It rebuilds nothing, so the
databases and slice views must exist (``make top-final`` and
``make slice-abstract``). On the databases of runs S34 and T31 it took
272 s with two tool sessions side by side, and all 29 read-back checks
passed.

==========================================  ===========================================================
File                                        Content
==========================================  ===========================================================
``gds/frw_top.gds``                         top layout with the slice layout merged in
``gds/frw_slice.gds``                       slice layout
``lef/frw_slice.lef``                       slice abstract
``lib/frw_slice_{ss,tt,ff}.lib``            slice timing model in ``func``, ``scan_en`` held at 0
``lib/frw_slice_shift_{ss,tt,ff}.lib``      slice timing model in ``shift``
``netlist/frw_top.v``, ``frw_slice.v``      final netlists, physical-only cells left out
``spef/frw_{top,slice}_{ss,tt,ff}.spef``    parasitics of each level
``sdc/frw_{top,slice}_{func,shift}.sdc``    constraints of each level and mode
``manifest.txt``                            size and SHA-256 of every view, the commit, the state of
                                            the checkout and the flow stamps of the databases
``readback.txt``                            result of the read-back
==========================================  ===========================================================

Each view is read back once before the manifest is written, and a fault
fails the make. The checks are listed below.

==================  ===========  ==================================================================
View                Tool         Check
==================  ===========  ==================================================================
LEF                 OpenROAD     macro ``frw_slice`` of class BLOCK, every pin with a shape,
                                 supplies VDD and VSS
LEF                 KLayout      one cell of the same outline, pin labels equal to OpenROAD's pins
Liberty, each       OpenROAD     library named as its file, cell ``frw_slice`` with the LEF's pins
                                 and directions, timing arcs present
Liberty, each       Yosys        the top netlist binds its eight slices to the cell, pin by pin
Netlist, each       OpenROAD     linked with the kit's LEF and Liberty (and the slice views for
                                 the top) at SS, TT and FF, ``u_slice_0`` to ``u_slice_7`` present
Slice netlist       Yosys        every cell bound to the kit's Liberty and the SRAMs
SPEF, each          OpenROAD     read against its netlist without a warning, no net from a driver
                                 to a load left unannotated
SDC, each           OpenROAD     read against its netlist without a warning, ``clk`` alone at
                                 1,000 ps (``func``) or 10,000 ps (``shift``)
GDS, each           KLayout      one top cell, every cell defined with layout except the SRAMs,
                                 every netlist master present, the slice cell at the LEF's
                                 outline, eight slice instances in the top
==================  ===========  ==================================================================

The following properties of the views are expected, and the read-back
accepts them.

- The GDS refers to ``fakeram_256x128`` and ``fakeram7_256x32`` without
  defining them, because the kit's SRAM models have LEF and Liberty but no
  layout. The read-back lists them. DRC and LVS treat them as black boxes.
- The kit has one extraction rule set, with one process corner, so the SS,
  TT and FF SPEF of a level are the same extraction (equal checksums in the
  manifest). The flow's own extraction is taken; where it is missing, the
  views are extracted from the final database with the kit's rules, which
  gave the same parasitics on the databases of runs S7 and T8.
- Driver pins without a net (189 in the top of run T31, none in its slice)
  and nets without a load (the unused outer links,
  ``u_slice_0/seam_out_data`` and ``u_slice_7/stat_out_data``, 96 nets)
  have no wire and no parasitics.
- The SDC of each mode is the project's constraint file read on the routed
  database and written out again. Each port budget then names its
  reference register (``-reference_pin``), the register whose clock
  arrival is nearest the mean at SS and FF, and the file needs no helper
  procedure. Those pins change with every layout.
- The Liberty models list VDD and VSS as plain input pins without timing.

3. Outline and slice placement
==============================

The top is a strip between the core array on its north side and the
compressor on its south side. The slices stand in a row, all in orientation
``R0``, with their lower left corners at ``x = 1.296 + k * pitch`` and
``y = 17.28`` um for slice ``k`` from 0 (west) to 7 (east). The outline is
fixed from 52% flat utilization, and the closure runs widen the slice to
113.184 um. The table below gives the outline of the first full pass and
the one that ``scripts/floorplan_top.py`` derived for the wider slice,
which release run V1 and run T31 built.

===============================  =====================  =========================================
Item                             Run T8                 Runs V1 (T12) and T31
===============================  =====================  =========================================
Die                              927.504 x 204.12 um    989.712 x 204.12 um
Die area, aspect                 189,322 um2, 4.54      202,020 um2, 4.85
Core                             1.296, 1.08 to         1.296, 1.08 to 988.416, 203.04
                                 926.208, 203.04
Slice outline                    105.408 x 181.44 um    113.184 x 181.44 um
Slice pitch, channel             117.072, 11.664 um     124.848, 11.664 um
Slice row, y                     17.28 to 198.72 um     17.28 to 198.72 um
South band, y                    1.08 to 17.28 um       1.08 to 17.28 um
North band, y                    198.72 to 203.04 um    198.72 to 203.04 um
===============================  =====================  =========================================

The top's sign-off goals hold the die area between 200,000 and 203,000 um2
and the aspect between 4.5 and 5.5, so the outline of run T8 is too small
and that of runs V1 and T31 lies within them. The channels between slices
are plain, with no rows, and must stay at 12 um or less.

4. Pins
=======

4.1 Top pins
------------

Every top pin is on M5, 0.024 um wide and 0.096 um deep, on the M5 track
grid of the north or south die edge. The groups are listed below with
their x extents on the die of run T31, which are those of run V1. The
supply pins are the M9 straps, 154 of each net in run V1.

===================================  =====  ====  ====================================  ========================
Ports                                Edge   Pins  Placement                             x in run T31 (um)
===================================  =====  ====  ====================================  ========================
``core<k>_valid``, ``core<k>_tag``,  north  178   above slice ``k``, in core order,     3.612 to 105.564 for core
``core<k>_data``, ``core<k>_ready``               over the slice's own core pins        0, then +124.848 a core
``clk``, ``rst_n``                   south  2     middle of the edge                    494.844, 495.324
``out_data``, ``out_tag``,           south  178   both sides of ``clk``, 0.48 um apart  452.124 to 538.044
``out_valid``, ``out_ready``
``scan_en``, ``scan_in[33:32]``,     south  5     east of the ``out_`` group            539.484 to 541.404
``scan_out[33:32]``
``scan_in[4k+3:4k]``,                south  8     below slice ``k``, beside its own     63.708 to 941.004
``scan_out[4k+3:4k]``                             scan pins                             (63.708 to 67.068 for
                                                                                        slice 0, +124.848 a slice)
===================================  =====  ====  ====================================  ========================

4.2 Slice pins
--------------

The slice abstract's pins are listed below by edge and layer, from the
views of run S34 (113.184 by 181.44 um), which place them as those of
run V1. The link pins on the east and west edges share their heights, so
each link crosses the channel between two slices in a straight line on
M4.

=====  =====  =============================================  ====  ======================================
Edge   Layer  Ports                                          Pins  Placement in run S34 (um)
=====  =====  =============================================  ====  ======================================
North  M5     ``core_valid``, ``core_ready``, ``core_tag``,  178   x 2.316 to 104.268
              ``core_data``
East   M4     ``seam_in_*`` (93), ``stat_out_*`` (5)         98    y 151.788 to 170.412
West   M4     ``seam_out_*`` (93), ``stat_in_*`` (5)         98    y 151.788 to 170.412
South  M5     ``clk``                                        1     x 56.556, 2 um clear on each side
South  M5     ``rst_n``, ``cfg_*``, ``rel_*``, ``sb_*``,     220   x 2.316 to 110.892, ``ret_data`` split
              ``ret_*``, ``scan_*``                                over both halves
=====  =====  =============================================  ====  ======================================

The abstract obstructs M1 to M5 and the threshold-voltage layers over the
whole slice outline, so the top may route over a slice on M6 and M7 only.
Its supply pins are the M5 straps of section 5.

5. Power
========

5.1 Grid and connection
-----------------------

Each slice has M1 and M2 rails on every row and M5 straps 0.12 um wide at
a pitch of 5.4 um over its full height. The straps are the slice's VDD and
VSS pins (21 straps of each net in runs V1 and S34) and join the M4 supply
bars of every SRAM that they cross. The top has M1 and M2 rails and M5
straps for its own rows, and a mesh of 1.6 um straps with 1.0 um spacing
on M8 (pitch 10.8 um) and M9 (pitch 6.4 um) over the whole core. The mesh
reaches each slice's M5 straps through via stacks wherever an M8 strap
crosses them. M9 is the top's supply pin layer.

5.2 Bumps
---------

The supply bumps stand on a 50 um array for each rail: VDD at
``x = 25 + 50i`` and ``y = 25 + 50j`` um from the die's south-west corner,
and VSS 25 um further east and north. Each feeds the M9 straps of its own
net under it, at five heights (``scripts/bump_sources.py``), and these
feed points, 1,120 for VDD and 1,040 for VSS on the die of run V1, are the
sources of the top's sign-off IR analysis (``signoff/frw_top.toml``).

5.3 Power and IR drop
---------------------

The static IR-drop limit of 3% per rail is shared as 1% inside a slice and
2% on the top grid, at the typical supply of 0.70 V. The figures below are
those of the sign-off runs S34 and T31, with the release run V1 beside
them.

=======================================  =============================  ===========================  ======
Figure                                   Runs S34 and T31, sign-off     Run V1 (S8, T12), sign-off   Limit
=======================================  =============================  ===========================  ======
Slice power, workload                    47.2 mW (S34), SRAM share not  45.49 mW, of which 38.66 mW  none
                                         read (38.66 of 45.40 mW in     in the SRAMs
                                         run S33)
Top power, workload, slices included     372.2 mW (T31)                 371.9 mW                     none
Slice static drop                        0.711% VDD, 0.966% VSS (S34)   0.76% VDD, 0.67% VSS         1%
Top static drop                          0.722% VDD, 1.185% VSS (T31)   3.06% VDD, 4.26% VSS         2%
Slice and top together                   1.433% VDD, 2.150% VSS         3.83% VDD, 4.93% VSS         3%
                                         (``make targets``)             (``make targets``)
=======================================  =============================  ===========================  ======

The top's worst drop in run T31 lies in the south band, at buffers of its
clock trees: 8.29 mV on VSS at a leaf buffer of the top's own tree
(``clkbuf_leaf_5_clk_top_2`` at x = 328.2 um) and 5.05 mV on VDD at the
H-tree buffer ``htree_l0_0`` (x = 494.8 um). The slice's worst in run S34
lies at two of its clock tree's buffers (4.98 mV on VDD at
``clktree_2_5``, x = 19.8 um and y = 145.0 um, and 6.76 mV on VSS at
``clktree_4_0``, x = 75.1 um and y = 51.8 um). The top's analysis draws
each slice's current at the centre of each of its supply pin shapes, and
the slice abstract of run S34 gives each M5 strap as 32 abutting pieces of
about 5.5 um, so the current enters the top grid along the strap, as
section 9 of the specification describes. The abstract of run V1 gave
each strap whole, so its share was drawn at the strap's middle, and the
figures of run V1 are upper bounds.
Both levels take each SRAM at its model power plus the specification's
3.0 mW (256x128) or 1.0 mW (256x32), so the SRAM power in these figures
exceeds the specification's assumption of 16 mW a slice, and the drops are
conservative.

6. Clock
========

6.1 Root and taps
-----------------

``clk`` enters at the middle of the south edge, next to the root buffer of
a scripted H-tree in the south band (``flow/top/htree.tcl``). The tree has
three binary levels of ``BUFx16f`` (SLVT, the slice tree's own cell) with
equal wire on every branch, M6 horizontal and M7 vertical, drawn as fixed
wiring, and ends in one tap under each slice's clock pin. Each slice builds
its own tree from its clock pin. The top's own registers and clock gates
hang on the tap of the slice column above them, through branch buffers
delayed to the slice's latency at SS and FF. The branch lengths follow from
the slice pitch as below.

=============================  ================  =========  ================
Branch                         Length            Run T7     Runs V1 and T31
=============================  ================  =========  ================
Root to half                   2 x pitch         234.1 um   249.7 um
Half to pair                   pitch             117.1 um   124.8 um
Pair to tap                    pitch / 2         58.5 um    62.4 um
=============================  ================  =========  ================

The per-tap arrivals are given below. The first pair of columns is the
per-tap arrival report of run T31 (``reports/.../htree_arrivals.rpt``),
from ``clk`` to each tap on the extracted drawn wires of the tree stage.
The second pair is read at each slice's clock pin on the routed layout of
both levels by the flat run (``make flat``) of run T31 with run S34's
slice. Both are without derates.

===========  ===========  ==========  ==========  ==========  ==========
Tap          Slice        T31 SS      T31 FF      Flat SS     Flat FF
                          (ps)        (ps)        (ps)        (ps)
===========  ===========  ==========  ==========  ==========  ==========
0            u_slice_0    195.5       132.3       252.0       175.8
1            u_slice_1    194.6       131.7       246.8       172.4
2            u_slice_2    194.6       131.6       250.1       175.2
3            u_slice_3    194.5       131.5       249.3       174.7
4            u_slice_4    195.1       131.9       255.4       179.3
5            u_slice_5    194.2       131.3       251.6       176.9
6            u_slice_6    194.1       131.2       246.7       172.5
7            u_slice_7    194.0       131.1       246.4       172.5
Window                    1.5         1.2         9.0         6.9
===========  ===========  ==========  ==========  ==========  ==========

On the routed top the taps arrive 52 to 60 ps later at SS than on the
drawn wires alone, because of the coupling to the signal wires and the
load on the level repeaters.

6.2 Latencies
-------------

The latencies of both levels are listed below. They were read by the flat
run (``make flat``) of run T31 with run S34's slice on the routed layout
of both levels, without derates, unless another run is named. The slice
tree counts from the slice's clock pin and the other figures from
``clk``. A range gives the eight slice copies.

====================================================  ================  ================  ========  ======================
Figure                                                SS (ps)           FF (ps)           Limit     Run
====================================================  ================  ================  ========  ======================
H-tree, ``clk`` to the slice clock pin, latest        255.4             179.3             240       S34 and T31, flat
H-tree, ``clk`` to tap, drawn wires                   195.5             132.3             240       T31, tree stage
Tap window                                            9.0               6.9               20        S34 and T31, flat
Slice registers after the clock pin, mean             273.6 to 275.9    197.9 to 198.8    none      S34 and T31, flat
Slice registers after the clock pin, latest           299.3 to 301.6    222.6 to 223.5    260       S34 and T31, flat
Slice registers, mean, slice alone                    298.7             193.6 (S33)       none      S34, sign-off
SRAM clock pins before the slice's register mean      38.7              23.7 to 23.8      about 40  S34 and T31, flat
Slice, earliest SRAM pin to latest register           68.6 to 68.7      60.7 to 60.8      none      S34 and T31, flat
Mean arrival, top registers                           527.9             353.3             none      S34 and T31, flat
Mean arrival, slice registers                         524.1             373.1             none      S34 and T31, flat
Insertion, ``clk`` to the latest register             557.6             402.7             600       S34 and T31, flat
Skew across both levels, SRAM clock pins in           80.5              68.4              100       S34 and T31, flat
Slice port registers in the views, span               219.1 to 301.0    154.0 to 228.6    none      views of run S34
====================================================  ================  ================  ========  ======================

The latest clock at SS is a pending copy of the configuration
(``u_config.cfg_height[91]``) and the earliest is the clock pin of a
256x128 SRAM in ``u_slice_7``. At FF the latest is a register of
``u_slice_4``. The SRAM lead at SS is the 40 ps of section 7.4 of the
specification, which the slice's ECO stage sets on the routed wires. With
the 5% derates the latest late arrival is 585.5 ps at SS and 422.8 ps at
FF. The H-tree and the latest slice register miss their allocations of
240 and 260 ps (section 12), while insertion and skew across both levels
meet the specification's limits at both corners.

The Liberty views are written with the clock propagated and a source
latency of 0. Their clock tree path is the span of the slice registers at
the ports, so an integrator times the slice from the arrival at its
``clk`` pin plus that span.

7. Port budgets
===============

7.1 Top ports
-------------

The top's budgets are the specification's and count from the mean clock
arrival at the top's registers. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, and the uncertainty is 30 ps
for setup and 10 ps for hold, with 5% OCV.

=============  =====  ========================  =========================
Ports          Mode   Input delay, min and max  Output delay, min and max
=============  =====  ========================  =========================
``core<k>_*``  func   0 and 0.45 ns             0 and 0.45 ns
``out_*``      func   0 and 0.40 ns             0 and 0.40 ns
all others     func   0 and 0.50 ns             0 and 0.50 ns
all            shift  0 and 2.0 ns              0 and 2.0 ns
=============  =====  ========================  =========================

7.2 Slice ports
---------------

One set of slice budgets holds in all eight placements. The budgets below
count from the mean clock arrival at the slice's registers and are those
of the slice's sign-off configuration, which its ECO stage also repairs
against (``constraints/frw_slice_budgets.sdc``). The slice's flow places,
builds its tree and routes with 0.70 ns on ``cfg_*`` and 0.50 ns on
``scan_in`` instead of the 0.40 and 0.62 ns below, for the reasons given
in section 8.2 of the specification. The first full pass used 0.60 ns at
both ends of the links, so the views of run S7 were timed with that
split.

====================================  =====  ========  ========  ======================
Ports                                 Dir    Max (ns)  Min (ns)  Mode
====================================  =====  ========  ========  ======================
``core_valid``, ``core_data``,        in     0.55      -0.02     func
``core_tag``
``core_ready``                        out    0.55      0         func
``seam_in_*``, ``stat_in_*``          in     0.45      -0.07     func
``seam_out_*``, ``stat_out_*``        out    0.75      0         func
``rel_*``                             in     0.60      -0.02     func
``sb_*``, ``ret_*``                   out    0.70      0         func
``cfg_*``                             in     0.40      -0.02     func
``rst_n``                             in     0.40      -0.02     func
``scan_in``                           in     0.62      -0.02     func
``scan_out``                          out    0.50      0         func
``scan_en``                           in     2.0       0         func, case analysis 0
every port                            both   2.0       0         shift
====================================  =====  ========  ========  ======================

The flat run (``make flat``) times both final netlists with the
parasitics of every slice copy. Its worst slack for each group of paths
between the levels, over the eight copies, is given below for run T31
with run S34's slice, in ps and positive where met, with the release run
V1 beside it.

=======================================  ==========  =========  ==================
Paths                                    Setup, SS   Hold, FF   Run V1 (S8, T12)
=======================================  ==========  =========  ==================
Seam links, slice to slice               +399.5      +124.7     +411.4, +100.5
Status links, slice to slice             +409.2      +118.7     +469.6, +79.6
Spine, ``ret_`` to the pair stations     +167.6      +5.1       +157.4, -20.1
Release, ``sb_`` and ``rel_``            +23.2       +29.6      -38.4, +50.0
Configuration, decoder to ``cfg_``       +86.2       +35.1      -34.1, +28.9
=======================================  ==========  =========  ==================

Over the whole design the same flat run reads +0.1 ps of setup at SS,
+13.8 ps of hold at SS, +211.5 ps of setup at FF and +3.4 ps of hold at
FF. The worst setup path at SS is slice 4's copy of the slice's own worst
path (``u_reader.read_enable[0]`` to
``u_gather.u_out_gate.u_icg_copy_2``), at the +0.1 ps of the slice's
sign-off. The worst release path runs from
``u_slice_6/u_scoreboard.sb_ready`` to ``u_sequencer.rel_req[7]``.

The slice's boundary arrivals in each copy against its sign-off budgets,
the worst over the eight copies for each group (ps, with the copy), were
printed by ``scripts/budget_table.py`` from the same flat run.

================  ==========  ===  =========  =========  ===============  ===============  ===============  ===============
Ports             Side        Dir  Max (ns)   Min (ns)   SS max, copy     SS min, copy     FF max, copy     FF min, copy
================  ==========  ===  =========  =========  ===============  ===============  ===============  ===============
``cfg_*``         south, M5   in   0.40       -0.02      +173.8, 7        +110.1, 0        +309.8, 7        +46.3, 0
``core_data*``    north, M5   in   0.55       -0.02      +28.9, 7         +55.8, 0         +68.8, 1         +37.8, 0
``core_ready``    north, M5   out  0.55       0.00       +267.1, 0        +146.0, 2        +349.1, 0        +82.8, 2
``core_tag*``     north, M5   in   0.55       -0.02      +33.8, 7         +63.2, 4         +71.1, 1         +37.9, 4
``core_valid``    north, M5   in   0.55       -0.02      +29.4, 7         +67.4, 4         +68.9, 7         +39.8, 4
``rel_*``         south, M5   in   0.60       -0.02      +71.7, 0         +86.5, 7         +281.8, 0        +40.1, 7
``ret_*``         south, M5   out  0.70       0.00       +63.0, 4         +81.2, 6         +188.2, 4        +27.6, 6
``rst_n``         south, M5   in   0.40       -0.02      +115.1, 7        +141.3, 6        +270.6, 0        +62.6, 6
``sb_*``          south, M5   out  0.70       0.00       +129.2, 5        +97.0, 0         +223.5, 5        +38.4, 0
``scan_in*``      south, M5   in   0.62       -0.02      +46.0, 3         +71.2, 0         +88.3, 1         +42.0, 4
``scan_out*``     south, M5   out  0.50       0.00       +300.6, 2        +133.4, 7        +420.3, 2        +48.9, 7
``seam_in_*``     east, M4    in   0.45       -0.07      +266.0, 3        +189.6, 0        +348.3, 3        +136.5, 5
``seam_out_*``    west, M4    out  0.75       0.00       +74.6, 1         +126.5, 1        +153.9, 2        +70.6, 1
``stat_in_*``     west, M4    in   0.45       -0.07      +261.6, 1        +198.7, 4        +353.4, 6        +135.3, 4
``stat_out_*``    east, M4    out  0.75       0.00       +69.2, 1         +136.6, 0        +158.0, 0        +70.4, 0
================  ==========  ===  =========  =========  ===============  ===============  ===============  ===============

Every group meets its budgets in all eight copies at both corners. The
worst figures are +28.9 ps at SS (``core_data`` in copy 7, setup) and
+27.6 ps at FF (``ret_*`` in copy 6, hold). In the flat run of V1,
``scan_in`` missed in every copy (-85.3 ps at SS) under its earlier
0.50 ns budget, and four other groups missed by under 10 ps at SS.

8. Scan
=======

Full scan has 34 chains, all shifted with ``scan_en`` high at up to
100 MHz. Chains ``4k`` to ``4k+3`` run through slice ``k`` from
``scan_in[4k+j]`` to ``scan_out[4k+j]``, and chains 32 and 33 run through
the top's own registers. Every flop is a ``SDFH`` cell, whose only output
is ``QN``, so every link runs from ``QN`` to ``SI`` and the data inverts at
every stage. A pattern must be loaded with that inversion. All registers
share one clock edge, so the chains have no lockup latch. The chain
lengths are listed below.

=============  =================  ===========  ================================  =====
Chains         Ports              Flops each   Links                             Run
=============  =================  ===========  ================================  =====
0 to 31        ``scan_in[c]``,    2,371 or     3,190 to 3,802 um a chain         S34
               ``scan_out[c]``    2,372
32             ``scan_in[32]``,   2,241        4,351 um                          T31
               ``scan_out[32]``
33             ``scan_in[33]``,   2,218        3,883 um                          T31
               ``scan_out[33]``
=============  =================  ===========  ================================  =====

The flops of each level are split into equal groups from west to east, one
group a chain, after global placement, and each group is ordered as a
serpentine in lanes about 3 um wide that begins and ends next to its scan
pins. No chain ends on the first stage of a reset synchronizer, and that
stage is followed in its chain by a flop that it feeds. A buffer stands at
each scan port. The order changes with every placement, so a pattern set
must be made from the final netlist, and the flow reports the order of
every chain in each level's ``scan_chains.rpt``. A slice chain takes about
24 us to load at 100 MHz and a top chain about 22 us. The shift simulation
(``scripts/scan_shift_sim.sh``) passed all 34 chains (80,355 flops) on the
final netlists of runs S34 and T31.

9. Reset
========

``rst_n`` is synchronous to ``clk`` and active low, and it is timed as an
input with the budget of section 7.1, so it must come from a register on
``clk``. The top registers it next to its pin and passes it through two
more register stages to every slice and top unit, so the whole block
enters and leaves reset on one edge. ``rst_n`` must stay low for at least
two cycles, because the capturing registers of the seam and status links
have no reset and are cleared by the launching side. The first transfer
can take place in the fourth cycle after ``rst_n`` rises at the pin.
``core<k>_ready`` and ``out_valid`` are low from the cycle after the
internal reset takes effect until the cycle after it ends. The SRAM
contents are not cleared, and no word of them is returned before it has
been written again. The behaviour of every port through reset is given in
section 3 of the interface specification.

10. Configuration window
========================

Configuration arrives in-band on core 0's port as configuration beats,
each writing one register: ``COLUMN_ENABLE`` (0x00), ``FRAME_HEIGHT``
(0x01) and ``TILE_WIDTH_k`` (0x08 + k). Configuration beats on other cores'
ports are accepted and ignored. The decoder writes each beat into a
pending copy, and each column reads the pending copy in the second cycle
after the cycle in which its ingress accepts the first pixel block of its
own next frame. The chip must
keep the rules below, which the interface specification gives as rules 6
and 7 of section 4.5.

=====  ==========================================================================
Rule   Requirement
=====  ==========================================================================
1      Core 0 sends the configuration of frame ``N+1`` only after every enabled
       core has had its first block of frame ``N`` accepted.
2      Core 0 sends it before any core sends a block of frame ``N+1``.
3      A column is enabled or disabled only between frames, within this window.
4      A disabled column's core sends nothing. Core 0 still sends configuration
       beats while column 0 is disabled.
5      A beat accepted in cycle ``t`` is in the pending copy from cycle ``t+2``.
=====  ==========================================================================

With fewer than 7(W-1) superblocks a column in a frame, rules 1 and 2 meet
the schedule rule of the cores: core 0 then waits before it sends the next
frame's configuration and is stalled, as section 8.4 of the interface
specification describes.

11. Estimates
=============

The figures below rest on an abstract or on the SRAM models' single view,
and are estimates.

==================================================  ===============================================
Figure                                              Reason
==================================================  ===============================================
Every timing figure of the slice, and the slice's   The SRAM Liberty has a typical view only. It
Liberty views at every corner                       serves SS, TT and FF with a derate of 10% (twice
                                                    the cells' 5% OCV), and its 50 ps hold does not
                                                    scale with the corner.
Top timing of the top's own run                     The slices are their Liberty views, which leave
                                                    out the paths inside them and rest on the SRAM
                                                    model. The flat run reads both netlists, and its
                                                    slice paths rest on the same model.
Top routing over the slices                         The abstract blocks M1 to M5 over the whole
                                                    outline, so congestion at the slice edges is not
                                                    seen from the top.
Power and IR drop of both levels                    SRAM power is the model's plus 3.0 or 1.0 mW. The
                                                    top takes each slice at the 45.49 mW of run S8's
                                                    sign-off (47.2 mW in that of run S34), drawn
                                                    along its supply straps, not from a power map.
DRC and LVS inside the SRAMs                        The SRAMs have no layout and are black boxes.
==================================================  ===============================================

12. State at hand-off
=====================

Run S34 signs off the slice (SIGNOFF PASS, 27 checks) and run T31 the top
on run S34's views (SIGNOFF PASS, 29 checks, the slice's level included),
both with ``--record``. Read flat (``make flat`` on run T31 with run S34's
slice), the design meets setup and hold at SS and FF in the functional and
the scan shift mode. The worst figures are given below.

=====  ============  ============  ============  ============
Mode   Setup at SS   Setup at FF   Hold at SS    Hold at FF
=====  ============  ============  ============  ============
func   +0.1 ps       +211.5 ps     +13.8 ps      +3.4 ps
shift  +5,542.1 ps   +6,387.8 ps   +13.8 ps      +3.4 ps
=====  ============  ============  ============  ============

The release paths read +23.2 ps of setup at SS. The three items below
stay open. Each stands in ``signoff/pending`` with its figure and cause,
and is listed here with release 1.0's figure (release run V1, runs S8 and
T12) beside it.

======================================  ====================================  =========  ================================
Item (row of ``signoff/pending``)       Runs S34 and T31                      Limit      Release run V1 (S8, T12)
======================================  ====================================  =========  ================================
H-tree, ``clk`` to the slice clock      255.4 ps at SS and 179.3 ps at FF     240 ps     193.6 ps at the tree stage,
pin (``htree_insertion``)               read flat, 195.5 ps at SS on the                 about 332 ps with derates on
                                        drawn wires (tree stage of T31)                  the routed top
Latest slice register after its         301.6 ps at SS (copy 0, mean          260 ps     401.2 ps latest and 312.9 ps
clock pin (``slice_clock_insertion``)   275.9 ps), read flat                             mean, derated, slice alone
Flat utilization at the fixed           55.76% (``make targets``)             51 to 53%  51.83%
outline (``flat_utilization``)
======================================  ====================================  =========  ================================

The H-tree reaches its taps at 195.5 ps on its drawn wires alone. The
rest is the coupling to the signal wires and the load on the level
repeaters across the die at SS. Blocking the tracks beside the tree's M6
and M7 wires for signals brought it from 306.2 ps (run T27) to 250.9 ps
(run T29 with run S33's slice).

The slice tree misses because of its depth and its register count. The
trunk buffer at the slice root (from run S30) alone takes the mean
register arrival of the slice's sign-off from 273.0 to 288.0 ps, and the
registers of run S34's 32-entry receive FIFO take it to 298.7 ps.

The 240 and 260 ps figures are the specification's allocations within the
insertion limit (section 7.2 of the specification). Clock insertion and
skew across both levels meet their limits at both corners in the flat run
of runs S34 and T31 (section 6.2).

The flat utilization was 51.50% with the earlier RTL (run S33 in run
T30). The 32-entry receive FIFO, which keeps the cores free of
back-pressure on the schedule of the interface specification, grew the
routed cells of each slice copy to 6,456.4 um2 (run S34 in run T31). At
the largest die area that the top's limits allow (203,000 um2) the same
cells and SRAMs would still fill 55.5%, so no outline within the limits
reaches 53% with this RTL.

The items below pass in runs S34 and T31, again with release 1.0's figure
beside them. The project's own target scripts (``make targets``) pass 13
of their 14 targets on these runs, and the one that fails is the flat
utilization above.

=======================================  ==========================================  ==============================
Item                                     Runs S34 and T31                            Release run V1 (S8, T12)
=======================================  ==========================================  ==============================
Slice setup at SS, hold at FF            +0.1 ps, +3.6 ps (S34)                      -55.0 ps (7 endpoints),
                                                                                     -43.1 ps (477)
Slice slew at SS, clock slew at TT       0 pins over 0.32 ns (worst 0.3165 ns),      120 pins, worst 0.599 ns,
                                         clock pins 54.9 ps against 60 ps (S34)      217.2 ps on 201 pins
Slice clock skew, port register skew     58.0 ps, 33.9 ps at SS (S34)
Slice routing and LVS                    0 router markers, LVS clean (S34)           1 router marker at bank 2's
                                                                                     256x128 SRAM pin edge
Slice static drop                        0.711% VDD, 0.966% VSS against 1% (S34)     0.76% VDD, 0.67% VSS
Top setup at SS, hold at FF              +15.1 ps, +2.8 ps (T31)                     -40.0 ps (47 endpoints),
                                                                                     -35.1 ps (411)
Top slew, routing, LVS and DRC           0 pins over 0.32 ns (worst 0.3194 ns),      14 pins over 0.32 ns, 1 M4
                                         0 router markers, LVS and DRC pass (T31)    short, 2,908 M6.AUX.3 markers
Top clock slew at TT, port register      31.1 ps against 60 ps, 24.3 ps against
skew at SS                               50 ps (T31)
Top static drop                          0.722% VDD, 1.185% VSS against 2% (T31)     3.06% VDD, 4.26% VSS
Flat hold at SS and FF                   +13.8 ps, +3.4 ps (S34 and T31)             -43.1 ps at FF
Slice budgets, eight placements          worst +28.9 ps at SS, +27.6 ps at FF        ``scan_in`` -85.3 ps at SS
                                         (S34 and T31)
Tap window, read flat, SS and FF         9.0 ps, 6.9 ps (S34 and T31)                18.0 ps, 15.9 ps
Clock insertion, both levels, SS, FF     557.6 ps, 402.7 ps (S34 and T31)            685.6 ps, 528.1 ps
Clock skew, both levels, SS, FF          80.5 ps, 68.4 ps (S34 and T31)              164.2 ps, 136.6 ps
Hold buffers at the top                  6.95% of the top's cell area against 10%    4.87%
                                         (T31, ``make targets``)
SLVT share of cells                      10.61% against 32% (S34 and T31,            10.79%
                                         ``make targets``)
Outline                                  989.712 x 204.12 um, within the goals       989.712 x 204.12 um
                                         (T31)
=======================================  ==========================================  ==============================
