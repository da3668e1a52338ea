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

The block is not signed off. The views of this hand-off are those of
release 1.0, built by the release run V1 (``make signoff`` on a fresh
clone of commit 3bdf8f6), whose slice and top are runs S8 and T12 bit for
bit. Both levels still miss timing, clock, IR and routing targets, as
listed in section 12. Every figure below names the run that made it; a
figure of the first full pass (runs S7 and T8) is kept only beside the
release figure, for comparison.

Ports, formats, registers and ordering rules are given in the Nyasa-FRW
interface specification. The floorplan, clock and budget derivations are
given in the Nyasa-FRW specification.

2. Hand-off views
=================

``make handoff`` collects the views below from the routed databases into
``build/handoff`` and reads each one back. It rebuilds nothing, so the
databases and slice views must exist (``make top-final`` and
``make slice-abstract``). On the databases of the release run V1 it took
252 s with two tool sessions side by side, and all 29 read-back checks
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
- Driver pins without a net (174 in the top of run V1, none in its slice)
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
which release run V1 built.

===============================  =====================  =========================================
Item                             Run T8                 Run V1 (T12)                             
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
and that of run V1 lies within them. The channels between slices are
plain, with no rows, and must stay at 12 um or less.

4. Pins
=======

4.1 Top pins
------------

Every top pin is on M5, 0.024 um wide and 0.096 um deep, on the M5 track
grid of the north or south die edge. The groups are listed below with
their x extents on the die of run V1. The supply pins are the M9 straps,
154 of each net.

===================================  =====  ====  ====================================  ========================
Ports                                Edge   Pins  Placement                             x in run V1 (um)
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
views of run V1 (113.184 by 181.44 um). The link pins on the east and west
edges share their heights, so each link crosses the channel between two
slices in a straight line on M4.

=====  =====  =============================================  ====  ======================================
Edge   Layer  Ports                                          Pins  Placement in run V1 (um)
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

Each slice has M1 and M2 rails on every row and M5 straps 0.12 um wide at a
pitch of 5.4 um over its full height. The straps are the slice's VDD and
VSS pins (21 straps of each net in run V1) and join the M4 supply bars of
every SRAM that they cross. The top has M1 and M2 rails and M5 straps for
its own rows, and a mesh of 1.6 um straps with 1.0 um spacing on M8 (pitch
10.8 um) and M9 (pitch 6.4 um) over the whole core. The mesh reaches each
slice's M5 straps through via stacks wherever an M8 strap crosses them. M9
is the top's supply pin layer.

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
those of the release run V1, with the first full pass beside them.

=======================================  ===========================  ===========================  ======
Figure                                   Run V1 (S8, T12), sign-off   First full pass (S7, T8)     Limit
=======================================  ===========================  ===========================  ======
Slice power, workload                    45.49 mW, of which 38.66 mW  44.44 mW, of which 38.65 mW  none
                                         in the SRAMs                 in the SRAMs
Top power, workload, slices included     371.9 mW                     362.4 mW                     none
Slice static drop                        0.76% VDD, 0.67% VSS         0.69%                        1%
Top static drop                          3.06% VDD, 4.26% VSS         6.98% VDD, 7.51% VSS         2%
=======================================  ===========================  ===========================  ======

The top's worst drop in run V1 lies at the middle of each slice (21.4 mV
on VDD and 29.8 mV on VSS in ``u_slice_0``, alike in all eight). The
sign-off analysis draws each slice's power at the middle of each of its
M5 supply straps (the nodes of every slice lie at y = 108.0 um, the slice's
mid-height), so the via stacks beside that point carry each strap's whole
share (1.7 to 1.8 mA on the M5 segments beside it), where the slice's
cells draw it along the strap's 177 um. The figure is therefore an upper
bound on the drop of the real current pattern. The top's own cells drop
at most 15.6 mV (2.2%) with the slices' power left out, all of it in the
first row of the north band above slice 0, whose VSS rail reaches the
grid only in the channels, an open item of release 1.0.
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

=============================  ================  =========  =========
Branch                         Length            Run T7     Run V1
=============================  ================  =========  =========
Root to half                   2 x pitch         234.1 um   249.7 um
Half to pair                   pitch             117.1 um   124.8 um
Pair to tap                    pitch / 2         58.5 um    62.4 um
=============================  ================  =========  =========

The per-tap arrival report of run V1 (``reports/.../htree_arrivals.rpt``),
from ``clk`` to each tap without derates on the extracted drawn wires, is
given below.

===========  ===========  ========  ========
Tap          Slice        SS (ps)   FF (ps)
===========  ===========  ========  ========
0            u_slice_0    193.1     134.2
1            u_slice_1    193.0     134.1
2            u_slice_2    193.0     134.0
3            u_slice_3    192.8     133.9
4            u_slice_4    193.6     134.4
5            u_slice_5    192.7     133.8
6            u_slice_6    192.6     133.7
7            u_slice_7    192.5     133.6
Window                    1.1       0.8
===========  ===========  ========  ========

6.2 Latencies
-------------

The latencies of each level are listed below with their runs. The slice
figures count from the slice's clock pin, the top's from ``clk``.

=================================================  ================  ================  ======  ==================
Figure                                             SS (ps)           FF (ps)           Limit   Run
=================================================  ================  ================  ======  ==================
H-tree, ``clk`` to tap                             193.6             134.4             240     V1, tree stage
Tap window                                         1.1               0.8               20      V1, tree stage
Slice registers, mean and latest, derated          312.9, 401.2      not run           260     S8 (V1), extracted
Slice port registers in the views, span            215.6 to 309.3    157.4 to 242.0    none    views of run V1
=================================================  ================  ================  ======  ==================

The specification allows at most 600 ps from ``clk`` to any register and
100 ps of skew across both levels, and the flat run (``make flat``) judges
both on the extracted layout of both levels. The Liberty views are written
with the clock propagated and a source latency of 0. Their clock tree path
is the span of the slice registers at the ports, so an integrator times
the slice from the arrival at its ``clk`` pin plus that span.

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

One set of slice budgets holds in all eight placements. The budgets count
from the mean clock arrival at the slice's registers and are those of the
slice's sign-off configuration from commit 4e0834e on. The first full pass
used 0.60 ns at both ends of the links, so the views of run S7 were timed
with that split. From run S21 on, sign-off gives ``cfg_*`` 0.40 ns (0.70
before) and ``scan_in`` 0.62 ns (0.50 before), for the reasons given in
section 8.2 of the specification, where the slice's own flow keeps the
earlier figures; the flat tables below are of earlier runs.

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
between the levels, over the eight copies, was as below in the release run
V1 (figures in ps, positive where met), with the first full pass beside it.

=======================================  ==========  =========  ==================
Paths                                    Setup, SS   Hold, FF   First full pass
                                                                (S7, T8)
=======================================  ==========  =========  ==================
Seam links, slice to slice               +411.4      +100.5     +358.5, +88.3
Status links, slice to slice             +469.6      +79.6      +443.5, +53.4
Spine, ``ret_`` to the pair stations     +157.4      -20.1      +35.8, -32.9
Release, ``sb_`` and ``rel_``            -38.4       +50.0      -140.7, -112.5
Configuration, decoder to ``cfg_``       -34.1       +28.9      -176.8, -61.2
=======================================  ==========  =========  ==================

The slice's boundary arrivals in each copy against the budgets above, the
worst over the eight copies for each group (ps, with the copy), from the
same flat run (``scripts/budget_table.py``):

================  ==========  ===  =========  =========  ===============  ===============  ===============  ===============
Ports             Side        Dir  Max (ns)   Min (ns)   SS max, copy     SS min, copy     FF max, copy     FF min, copy
================  ==========  ===  =========  =========  ===============  ===============  ===============  ===============
``cfg_*``         south, M5   in   0.70       -0.02      -6.7, 6          +130.5, 1        +306.2, 6        +54.3, 1
``core_data*``    north, M5   in   0.55       -0.02      -2.3, 0          +53.0, 0         +56.9, 0         +32.6, 0
``core_ready``    north, M5   out  0.55       0.00       +285.4, 0        +126.8, 1        +362.6, 0        +69.5, 1
``core_tag*``     north, M5   in   0.55       -0.02      +6.9, 0          +62.3, 4         +61.8, 0         +36.3, 1
``core_valid``    north, M5   in   0.55       -0.02      +13.4, 0         +68.4, 4         +59.0, 7         +39.0, 1
``rel_*``         south, M5   in   0.60       -0.02      -7.0, 7          +152.9, 7        +210.7, 7        +69.2, 5
``ret_*``         south, M5   out  0.70       0.00       -9.4, 4          +101.5, 6        +131.8, 4        +41.9, 6
``rst_n``         south, M5   in   0.40       -0.02      +31.0, 7         +174.7, 6        +216.9, 7        +76.3, 6
``sb_*``          south, M5   out  0.70       0.00       +91.4, 5         +141.0, 0        +179.7, 5        +85.1, 0
``scan_in*``      south, M5   in   0.50       -0.02      -85.3, 3         +70.4, 0         -39.2, 7         +38.9, 1
``scan_out*``     south, M5   out  0.50       0.00       +191.3, 3        +160.7, 0        +344.4, 3        +68.8, 0
``seam_in_*``     east, M4    in   0.45       -0.07      +268.5, 3        +176.6, 5        +352.1, 3        +121.7, 5
``seam_out_*``    west, M4    out  0.75       0.00       +82.7, 1         +118.3, 1        +162.6, 1        +62.4, 1
``stat_in_*``     west, M4    in   0.45       -0.07      +280.0, 6        +175.9, 4        +363.4, 6        +118.1, 4
``stat_out_*``    east, M4    out  0.75       0.00       +92.8, 0         +118.8, 0        +175.3, 0        +57.7, 0
================  ==========  ===  =========  =========  ===============  ===============  ===============  ===============

Every group meets its budgets at FF but ``scan_in``, and at SS ``scan_in``
misses in all copies and ``core_data``, ``ret_``, ``cfg_`` and ``rel_``
miss by under 10 ps in one copy each (section 8.5 of the specification).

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
0 to 31        ``scan_in[c]``,    2,003        2,835 to 3,366 um a chain         S4
               ``scan_out[c]``
32             ``scan_in[32]``,   2,229        4,442 um                          T6
               ``scan_out[32]``
33             ``scan_in[33]``,   2,230        3,885 um                          T6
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
20 us to load at 100 MHz and a top chain about 22 us. The shift simulation
(``scripts/scan_shift_sim.sh``) passed all 34 chains (68,555 flops) on the
final netlists of runs S8 and T12, which are the release run V1's
netlists byte for byte.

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
pending copy, and each column loads the pending copy two cycles after its
ingress accepts the first pixel block of its own next frame. The chip must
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
                                                    out the paths inside them, and the views of run
                                                    T8 were those of the slice with its tree, before
                                                    routing. The flat run reads both netlists.
Top routing over the slices                         The abstract blocks M1 to M5 over the whole
                                                    outline, so congestion at the slice edges is not
                                                    seen from the top.
Power and IR drop of both levels                    SRAM power is the model's plus 3.0 or 1.0 mW; the
                                                    top takes each slice at the 44.44 mW of its own
                                                    run (S7), not a power map.
DRC and LVS inside the SRAMs                        The SRAMs have no layout and are black boxes.
==================================================  ===============================================

12. State at hand-off
=====================

The misses of release 1.0 that affect integration are listed below, with
the first full pass beside them. Each stands in ``signoff/pending`` with
its figure and cause.

=======================================  ==========================================  ==============================
Item                                     Release run V1 (S8, T12)                    First full pass (S7, T8)
=======================================  ==========================================  ==============================
Slice setup at SS, hold at FF            -55.0 ps (7 endpoints), -43.1 ps (477)      -409.6 ps, -371.6 ps
Slice slew at SS, clock slew at TT       120 pins, worst 0.599 ns; 217.2 ps on 201   886 pins; 273 ps
                                         register clock pins against 60 ps
Slice routing and LVS                    1 router marker at bank 2's 256x128 SRAM    17 markers, 2 shorts
                                         pin edge; LVS clean
Top setup at SS, hold at FF              -40.0 ps (47 endpoints), -35.1 ps (411)     -147.9 ps, -71.5 ps
Top slew at SS                           14 pins, worst 0.76 ns                      16 pins
Top routing, LVS and DRC                 1 M4 short, VSS to net7824, near the        47 M6 shorts, 5 LVS shorts,
                                         clock root; 2,908 M6.AUX.3 markers at the   1,385 DRC markers
                                         mesh's via stacks over the slices
Top IR drop                              3.06% VDD, 4.26% VSS against 2% (upper      6.98% VDD, 7.51% VSS
                                         bound, section 5.3)
Slice tree at SS                         401.2 ps latest, 312.9 ps mean, against     554 ps routed mean
                                         260 ps
H-tree insertion at SS                   193.6 ps at the tree stage; about 332 ps    290.8 ps (T7)
                                         with derates on the routed top
Clock insertion and skew, both levels    685.6 ps and 164.2 ps at SS against 600     not measured
                                         and 100 ps
Flat paths between the levels            release -38.4 ps and configuration          -140.7 and -176.8 ps
                                         -34.1 ps setup at SS; spine -20.1 ps
                                         hold at FF
Hold buffers at the top                  4.87% of the top's cell area                11.00%
Outline                                  989.712 x 204.12 um, within the goals       927.504 x 204.12 um
=======================================  ==========================================  ==============================
