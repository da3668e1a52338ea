.. ==========================================================================
.. trial_netlist.rst  Record of the trial netlist runs
.. ==========================================================================

=================================
Trial netlist: both levels placed
=================================

1. Scope
========

The full-size RTL of both levels was synthesized and placed at 1.0 GHz:
the slice first, then the top on the placed slice's abstract and Liberty
views. Scan flops are not yet swapped in and there is no clock tree, so
clocks are ideal. Slack is read at SS with 5% OCV and 30 ps uncertainty.
No run went beyond detailed placement.

2. Synthesis
============

Synthesis used the flow's Yosys with the slang front end, no adder map,
RVT first and LVT and SLVT allowed, and ``DFFHQx4`` excluded because it
has no scan twin. The counts below are from the synthesis statistics.

=========  =======  ==========  ===========  ===========  ==========================
Level      Cells    Flip-flops  Clock gates  SRAMs        Vt mix (RVT / LVT / SLVT)
=========  =======  ==========  ===========  ===========  ==========================
frw_slice  27,152   8,304       46           4 + 4        85.9% / 1.5% / 12.6%
frw_top    14,676   4,459       16           8 slices     67.0% / 33.0% / 0%
=========  =======  ==========  ===========  ===========  ==========================

The slice is 23% above the planned 22,000 cells, inside the ceiling of
44,000. The plan assumed about 4,000 registers a slice. The gather strips
(2,560), the merge registers (2,180) and the seam receive FIFO hold most
of the 8,304. ``BANKS`` stays at 4, because it gives the 64 SRAMs of the
specification; 3 banks would give 48.

3. Slice
========

3.1 Floorplan
-------------

The first floorplan (S1) kept the plan's 8 um gap between the two SRAM
pairs. The placer filled the gap with merge logic, which then sat on the
wrong side of its SRAM, and the global route overflowed by 11,066. The
pairs now stand back to back and the gap's width went to the two pin
channels, which grew from 14 to 17.9 um. The south band was 4.3 um and
overflowed as well; the die grew from 164.16 to 168.48 um so that the band
is 8.6 um.

.. image:: images/slice_placed.png

3.2 Timing
----------

After placement (S3) the worst setup path is the release request into the
reader's address register, through the bank map of the first word:

::

  Startpoint: rel_req (input port clocked by clk)
  Endpoint: u_reader.read_address[6]$_DFFE_PP_
                          600.00  600.00 v input external delay
       1    6.27   39.20   19.56  619.56 v rel_req (in)
      19   16.05   51.85   45.75  700.17 v place4076/Y (BUFx3_ASAP7_75t_L)
       6    4.20   39.76   51.11  784.80 ^ _25706_/Y (OA21x2_ASAP7_75t_R)
       1    0.60   15.91   35.71  921.62 ^ _41578_/Y (OA21x2_ASAP7_75t_R)
                                  941.05   data required time
                                   19.40   slack (MET)

The path goes through seven gates after the 0.60 ns input budget. It lost
19 ps from S2 to S3 with the new netlist and placement. Hold at FF is -68.1 ps only on the 98 link inputs, whose
budget of -70 ps puts the link's hold margin inside the slice; it is
repaired after the clock tree. The SRAM inputs miss hold at FF by about
11 ps for the same reason.

3.3 Congestion
--------------

The global route after placement (S3) reads:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              282323        111181           39.38%             4 /  0 / 2360
  M3              368355        216806           58.86%             0 /  3 / 50
  M4              284231         67325           23.69%             2 /  0 / 753
  M5              269294         94354           35.04%             0 /  1 /  4
  Total          1204203        489666           40.66%             6 /  4 / 3167

Most of the overflow lies in gcells of zero capacity at the SRAM pin edges
and over the middle SRAM pair. About 22 nets of one bank's merge were
placed in the other pair's channel and cross the middle pair, where the
slice has no horizontal layer above the SRAMs (M5 is vertical). This is
open: the next run confines each merge to its own channel before the
clock tree, and the global route must show no overflow before detailed
routing starts.

4. Top
======

The top was placed five times on the slice views (T1 to T5). The repair
order decided the result.

=====  ================================================  ============
Run    Change                                            WNS / TNS
=====  ================================================  ============
T1     setup repair only                                 -29.1 / -159.7
T2     slew repair, then setup repair                    +5.9 / 0
T3     the same on new slice views                       -32.4 / -174.4
T4     a second slew repair after the setup repair       -62.1 / -470.9
T5     20% slew margin, no buffer removal                -30.9 / -117.5
=====  ================================================  ============

The second slew repair of T4 undid setup buffering, so T5 repairs slew
once with margin and keeps the setup buffers. The worst path of T5 is
core 0's configuration beat, decoded at the north pins and carried about
170 um down to the decoder's write strobes in the south band:

::

  Startpoint: core0_valid (input port clocked by clk)
  Endpoint: u_config.height_write_q$_SDFF_PN0_
                      450.0  450.0 ^ input external delay
     1    4.0   51.1   65.9  627.1 v _16295_/Y (OR5x1_ASAP7_75t_L)
     1   32.4   24.5   25.6  792.5 ^ wire7819/Y (BUFx12f_ASAP7_75t_L)
               227.8   75.1  867.6 ^ wire7755/A (BUFx12f_ASAP7_75t_L)
                                    slack -30.9

Placement estimates that wire with the mean layer resistance; the plan
routes it on M7, whose resistance is about a third of that. The path from
a slice's ``sb_ready`` to the sequencer's grant register, which the
release latency fixes as one cycle, has +54.7 ps. The global route of T5
has no overflow.

.. image:: images/top_congestion.png

5. What was not run or is open
==============================

- Scan insertion, clock trees, routing, GDS and the whole sign-off run of
  either level.
- The slice's overflow over the middle SRAM pair (section 3.3).
- The top's configuration path (-30.9 ps), to be met by the M7 layer
  assignment or by registering core 0's beat at the port.
- The slice views used by the top carry the placed slice's unbuffered
  clock net as their clock tree path; the top's flow reads a copy without
  it until the slice has its tree.
