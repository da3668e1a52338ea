.. ==========================================================================
.. slice_route.rst  Record of the first slice routing attempts
.. ==========================================================================

=====================================
Slice routing attempts: runs R1 to R6
=====================================

1. Purpose
==========

These runs started from the placed slice of run S3 and tried to bring the
global route to no overflow before the clock tree and detailed routing.
None succeeded. The flow changes they used are not in the committed flow,
which still gives run S3, because every one of them made the overflow
worse. They ran at 6 threads.

2. Cause of the overflow in S3
==============================

Sorting the S3 congestion report by place put 2,730 of its 3,167 overflow
in gcells of zero capacity over the middle SRAM pair, 250 over the outer
256x32 SRAMs, 105 on the SRAM pin edges and 76 in the south band. The
SRAMs close M1 to M4 and the slice's only layer above them, M5, is
vertical, so a net that crosses an SRAM column horizontally has no track
at all and must go round through the north or south band. The placer sees
wire length only. It put bank 1's merge registers in the pocket between
the middle SRAMs and in the east channel, and left gather output registers
deep in one channel with loads in both.

3. Runs
=======

=====  ===========================================  =========================  ========  ==========
Run    Change                                       Stage reached              WNS (SS)  Overflow
=====  ===========================================  =========================  ========  ==========
R1     exclusive fence for each merge over the      detailed placement failed  --        --
       half channel in front of its pins, released  (taps under the blockage)
       after global placement; the middle pocket
       blocked; density 0.68
R2     rows under the blockage removed              detailed placement failed  --        15,221
                                                    on one edge row
R3     one buffer per channel on every net whose    placed; clock tree built   +32.3     13,597
       loads lie in a channel that its driver
       does not stand over (1,010 nets)
R4     clock tree trial on R3, no repair            clock tree only            --        --
R5     split after repair, buffers at the north     placed; global route       -50.8     crashed
       end                                          stopped (GRT-0228)
R6     R3 settings again                            placed                     +32.3     13,597
=====  ===========================================  =========================  ========  ==========

The fences did what they were meant to do: every merge register stood in
its own half channel. That exposed the larger cause. Every gather and seam
data bit feeds the merges of all four banks, whose input registers stand
at the height of their SRAM pins in both channels, so the router draws a
trunk straight across the middle pair. With the merges spread in S3 part
of this was hidden. After the split buffers the rest of the overflow came
from repair buffers placed back in the channels and from the south band,
8.6 um tall, which has about 260 usable horizontal tracks at its middle
against about 320 read-data bits on their way to the reader.

The clock tree of R4 had 657 to 730 ps of insertion and 360 to 460 ps of
skew at SS, against 260 ps. The 46 clock gates sat on the tree builder's
macro net and their gated trees were not balanced against the free
registers. A first hookup of the SRAM clock pins put some behind gather
clock gates, which would stop an SRAM's clock with its gate; the SRAMs
must hang on the free-running tree.

.. image:: images/slice_r6_placed.png

4. Whole sign-off run
=====================

``signoff run signoff/frw_slice.toml`` ran whole on the R3 placement. It
passed lock, design, size (26,806 synthesized cells), bench, coverage and
mutants. Every layout, deck and timing check, and equiv, rtl, structure
and crossings, stopped because no ``6_final.odb`` exists. gatesim failed
all 12 runs on the synthesized netlist at the first clock edge:

::

  [1000] %Error: frw_output.sv:129: Assertion failed in frw_tb.dut.u_output.one_half_at_a_time

The assertion is disabled only by the internal reset, which in gate
simulation starts at a random value like the spine registers it checks.
Each of these misses stands in ``signoff/pending``.

5. Next
=======

- Give the four merges' shared inputs one driver for each channel before
  placement, fenced at the channel ends, or move the gather's output
  registers so that each channel is fed from the north band.
- Make the south band about 12 um tall, which changes the slice outline.
- Balance the clock gates' trees against the free registers, and hang the
  SRAM clock pins on the free tree about 40 ps early.
- Guard the output stage's assertions until the internal reset has acted.
