.. ==========================================================================
.. plan.rst  Nyasa-FRW specification, floorplan and clocking
.. ==========================================================================

=========================
Nyasa-FRW specification
=========================

1. Design
=========

Nyasa-FRW is the frame reassembly buffer of an 8K AV1/HEVC decoder on ASAP7
at 1.0 GHz. Eight reconstruction cores, one for each tile column, write 4x4
blocks of 10-bit samples into eight identical slice partitions. Each slice
gathers its core's blocks into line words of 16 samples and merges them into
four banks that hold the core's two newest 64x64 superblocks with their
4:2:0 chroma. The core to the right of a tile seam deblocks that seam and
writes the corrected samples into its left neighbour's slice over a
one-cycle seam link, and a one-cycle status link returns a completion for
every beat. When a superblock is complete on its own core and on both seams,
a release sequencer at the top lets it out as line bursts. The bursts come
back over an OR spine to one output stage that feeds the frame-store
compressor.

Ports, tag and beat formats, registers, reset behaviour and ordering rules
are given in the interface specification. This document gives the levels
and units, the memories and pipelines behind those ports, and the
floorplan, clocking, budgets and checks from which the design is built,
with the derivation of each main size and margin.

The design is sized by the rate at which the cores write. With each core
writing one pixel block every 10 cycles, the eight cores produce 0.8 words
a cycle, and the output must carry that rate on average without
back-pressure on any core. 8K 4:2:0 at 120 frames a second needs
7680 x 4320 x 1.5 x 120 / 16 = 373 million words a second, or 0.37 words a
cycle, so the block has more than twice the rate that the video needs.

2. Levels and names
===================

The design has two levels, each signed off by its own configuration.

=========  =============  ==============================  ==========================================================
Level      Module         Instances                       Sign-off configuration
=========  =============  ==============================  ==========================================================
Partition  ``frw_slice``  ``u_slice_0`` to ``u_slice_7``  ``signoff/frw_slice.toml`` with ``designs/frw_slice.json``
Top        ``frw_top``    one                             ``signoff/frw_top.toml`` with ``design.json``
=========  =============  ==============================  ==========================================================

The slice instances are written out one by one in ``frw_top``, west to
east, so that no netlist or SDC name carries an escaped generate index.
The slice has one parameter, ``BANKS``, whose default is the chosen value
of 4, because the top instantiates the slice without an override. Values
from 3 to 6 are accepted (section 3.1), and section 6.4 gives the reason
for the choice.

There is one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Two timing modes are defined.

=========  =======  =============================================================
Mode       Period   ``scan_en``
=========  =======  =============================================================
``func``   1.0 ns   held at 0 by case analysis
``shift``  10.0 ns  free, an input with the shift budget, so that the scan enable
                    tree and every clock gate are timed
=========  =======  =============================================================

Capture at speed is timed by ``func``. Both modes are timed at SS (0.63 V,
100 C) and at FF, each with 5% OCV on cells and nets, 30 ps setup
uncertainty and 10 ps hold uncertainty. The SRAM models have a typical view
only and take a 10% derate, so every figure that rests on them is an
estimate.

3. Slice
========

A slice takes its core's blocks, gathers them into line words and merges
them into its banks. It forwards its core's seam blocks to the left
neighbour, merges the right neighbour's seam beats and reads released
superblocks out on request. The units are listed below in data-flow order,
one module a file.

==============  ==================  =================================================================
Unit            Module              Function
==============  ==================  =================================================================
Ingress         ``frw_ingress``     registered ``core_ready``, two-entry skid buffer, splits pixel,
                                    seam and configuration beats, drops configuration beats
Gather buffer   ``frw_gather``      four open 16x4 strips of four line words with a sample mask each,
                                    plain writes for full strips, masked writes for evicted ones,
                                    flush on the last block of a superblock
Seam forwarder  ``frw_seam_tx``     cuts a seam block into two or four 92-bit beats, holds one
                                    credit for each entry of the neighbour's receive FIFO
Seam receiver   ``frw_seam_rx``     32-entry receive FIFO of 92-bit beats (64 at ``BANKS`` of 3, 5
                                    and 6), passes a beat to the merge only once its superblock's
                                    core writes are all merged, issues the last beat of a seam
                                    alone, returns completions
Merge           ``frw_merge``       one for each bank, read, merge by mask and write back for gather
                                    and seam writes in the cycles that the reader leaves free
Bank            ``frw_bank``        one ``frw_sram_256x128`` and one ``frw_sram_256x32``
Scoreboard      ``frw_scoreboard``  for each slot, core done, left seam done, right seam done,
                                    released, and the values latched at slot open, raises
                                    ``sb_ready`` in decode order
Reader          ``frw_reader``      reads the granted line one word a cycle into the ``ret_``
                                    register, frees the slot after its last word
==============  ==================  =================================================================

3.1 Bank words and bank map
---------------------------

A bank word is 160 bits, 128 in the 256x128 SRAM and 32 in the 256x32 SRAM
at the same address. A superblock holds 6144 samples, which is 384 words
(256 luma, 64 Cb and 64 Cr), and the two slots hold 768 words. Each word of
a superblock is numbered from its plane, its line ``y`` and its word column
``c`` as given below.

=====  =========================================  ====================  ==========
Plane  Word number ``n'``                         Lines and columns     Range
=====  =========================================  ====================  ==========
Y      ``4y + ((y+c) mod 4)``                     y 0 to 63, c 0 to 3   0 to 255
Cb     ``256 + 8(y div 4) + 4c + ((y+c) mod 4)``  y 0 to 31, c 0 and 1  256 to 319
Cr     ``320 + 8(y div 4) + 4c + ((y+c) mod 4)``  y 0 to 31, c 0 and 1  320 to 383
=====  =========================================  ====================  ==========

The word is stored in bank ``n' mod BANKS`` at address
``slot*D + n' div BANKS``, where ``D = ceil(384/BANKS)``.

Every word gets exactly one number. For a luma line, ``(y+c) mod 4`` takes
each value from 0 to 3 once as ``c`` runs from 0 to 3, so the line fills
``4y`` to ``4y+3``. For chroma, the eight words of a group of four lines
fall on ``8(y div 4)`` plus 0 to 3 for ``c = 0`` and plus 4 to 7 for
``c = 1``. The three ranges meet without overlap, so ``n'`` runs over 0 to
383 once.

Every number gets exactly one place in each slot, because ``n'`` is
recovered from the bank and the address as
``BANKS*(address - slot*D) + bank``. Since ``384 <= BANKS*D``, the largest
quotient ``383 div BANKS`` is at most ``D-1``, so slot 0 uses addresses 0
to ``D-1`` and slot 1 uses ``D`` to ``2D-1``. Both slots fit in 256
addresses while ``2D <= 256``, which holds for ``BANKS`` of 3 or more. The
fill for each accepted value is given below.

=====  ===  ===================  ================  =================
BANKS  D    Words a bank a slot  Addresses in use  Free words a bank
=====  ===  ===================  ================  =================
3      128  128                  0 to 255          0
4      96   96                   0 to 191          64
5      77   77, bank 4 76        0 to 153          102
6      64   64                   0 to 127          128
=====  ===  ===================  ================  =================

With ``BANKS`` at 4 the bank is ``(y+c) mod 4`` in every plane, because
every other term of ``n'`` is a multiple of 4. The four words of a strip
(lines ``4m`` to ``4m+3`` of one word column) therefore fall in four
different banks, and so do the four words of a luma line and the two words
of a chroma line. A luma line sits at address ``slot*96 + y`` in all four
banks. Cb sits at ``slot*96 + 64 + 2(y div 4) + c`` and Cr 16 addresses
higher. At 5 and 6 banks the luma lines still spread over four banks but
some strips do not, and at 3 banks neither does. The reader takes one word
a cycle from any bank, so bursts are not affected. A strip leaves one word
a bank a cycle, so each further word of a strip in one bank adds a cycle to
its writes, which can delay ``sb_ready`` (the interface specification,
section 8.2).

3.2 Gather strips
-----------------

A strip is one word column of four lines, 16 samples by 4 lines, held as
four line words with a 16-bit sample mask each. A pixel block belongs to
the strip of its plane, its block row ``by`` and word column ``bx div 4``,
and fills samples ``4(bx mod 4)`` to ``4(bx mod 4)+3`` of each of its four
lines. Four blocks fill a strip, which then leaves as four plain writes.

Four open strips hold every luma coding unit of 16x16 and smaller without
an eviction. An aligned 16x16 luma region is one word column wide and four
block rows tall, so any order of its 16 blocks touches exactly four strips.
Smaller coding units lie inside such a region, and the quadtree order
finishes each 16x16 region before the next one starts. A larger coding unit
sent in raster order completes each strip within one block row, and in Z
order it completes each 16x16 region in turn.

Chroma breaks this when the core sends it with each coding unit. The 8x8
Cb and Cr of a 16x16 coding unit each cover half of two strips, because a
chroma strip spans 32 luma samples, so a coding unit wants up to eight
strips. A strip that is needed while four are open evicts the least
recently opened one, which leaves as masked writes (a read, a merge and a
write for each word with a mask bit set). The other half arrives with the
next coding unit and is evicted or flushed as masked writes in turn. The
data is correct, and the cost is at most one evicted strip for each block.

Because such half strips may never fill, the last block of a superblock
flushes every open strip. All open strips belong to that superblock at this
point, since the previous superblock's last block flushed its own. Core done
is set for the slot only once the flush is merged.

At ``BANKS`` = 4 the flush of four masked strips takes 8 bank cycles in each
bank and ends within the 10-cycle block period, so the gather holds the next
superblock's first block until it ends. At 3, 5 and 6 banks the words of a
strip can share a bank, and the flush can outlast the period (at 3 banks the
16 words of four strips put at least 6 in one bank, which is 12 bank
cycles), so the ingress would hold the core. With ``BANKS`` other than 4 the
gather therefore marks the flushed strips, takes the next superblock's
blocks into the other strips meanwhile, and writes each leaving strip with
its own slot.

3.3 Merge and bank occupancy
----------------------------

The reader has every bank first and is never stalled, because the spine
merges the slices by OR and the cycles of each burst are fixed from its
grant. Gather and seam writes take the remaining cycles. A masked write
reads the word, merges by mask and writes it back. A write-back that meets a
reader cycle waits in its register, and a read of a word still held there
is bypassed from it. The outcome of each such meeting is given in the
interface specification, section 8.3.

The worst share of one bank's cycles with ``BANKS`` at 4, with all three
kinds of access at their peak together, is given below.

======  =============================================================================  ==========
Access  Peak rate                                                                      Bank share
======  =============================================================================  ==========
Reader  one word a cycle during a burst, each bank once in 4 cycles                    25%
Seam    one chroma seam block in 4 cycles, 4 beats in 4 banks, two bank cycles a beat  50%
Gather  one evicted strip a block, 4 words in 4 banks, two bank cycles a word          20%
Total                                                                                  95%
======  =============================================================================  ==========

The seam peak lasts only while a chroma seam runs. The seam receive FIFO
absorbs the cycles that the merge loses to the reader (section 3.4).

3.4 Ingress and seam FIFOs
--------------------------

The ingress has a skid buffer of two entries. Its ready is a register, so
it falls one cycle after the ingress decides to stop, and the second entry
holds the block accepted in that cycle. Two entries keep one block a cycle
moving behind a registered ready. Seam blocks pass through the same buffer.
The pacing rule (section 5.3) allows one seam block in four cycles, and the
forwarder sends the four beats of a chroma seam block in four cycles, so,
with the credits below, a seam block never waits at the head of the skid
buffer and never holds a pixel block back.

The seam forwarder sends a beat only while it holds a credit, and a credit
comes back with each completion. The loop that a credit travels at one beat
a cycle, with nothing waiting, is counted below.

=====  ==========================================  ===========
Cycle  Register or step                            Slice
=====  ==========================================  ===========
0      ``seam_out`` link register, credit taken    k+1, sender
1      ``seam_in`` link register                   k, receiver
2      receive FIFO entry written                  k
3      issue register, FIFO head to the merge      k
4      merge request register, SRAM read           k
5      read-back register, merge by mask           k
6      write-back register, SRAM write             k
7      write counted for its completion            k
8      ``stat_out`` completion register            k
9      ``stat_in`` link register                   k+1
10     credit counter updated                      k+1
11     next beat in ``seam_out`` with that credit  k+1
=====  ==========================================  ===========

The loop is 11 cycles long, so 11 credits keep one beat a cycle moving when
nothing waits. A beat waits at the head of the FIFO while the core writes
of its superblock, flush included, are not all in the banks. Rule 4 of the
interface specification, section 4.5, holds the first seam block until
both last pixel blocks have been sent, so the first beat reaches the head
about 7 cycles after the left slice's last pixel block. The flush takes 8
cycles plus up to 3 for each masked strip, of which there are at most five
at ``BANKS`` = 4, so the head waits up to about 16 cycles. A beat also waits
when the merge loses a bank cycle to the reader. Once behind, a forwarder
fed at exactly one beat a cycle (a chroma seam at the pacing limit) does
not catch up until the luma blocks, so every credit that the wait takes
must be held in the FIFO. At ``BANKS`` = 4 the sender holds 32 credits, one
for each FIFO entry, so the FIFO never overflows, and they cover the
11-cycle loop and 21 cycles of waiting at one beat a cycle. The
testbench's seam order run (``+test=seam_orders``) measures at most
21 credits out at once. At ``BANKS`` of 3, 5 and 6 the strips
share banks and the flush is longer, and the FIFO and the credits have 64
entries. The testbench runs those values with ``BENCH_BANKS`` (section
11.1).

The last beat of a seam is issued alone, once every other beat of the seam
has been written and its completion sent. Its completion is then the last
of the seam on the status link, as section 5.2 of the interface
specification requires, and every completion in flight carries one row
tag. This costs one pass of the loop above once a seam, well inside the
seam deadline of section 5.3.

4. Top
======

The top holds the eight slices and four units of its own.

=====================  =================  =================================================================
Unit                   Module             Function
=====================  =================  =================================================================
Release sequencer      ``frw_sequencer``  for each column, a count of ready superblocks, the visible line
                                          count and the next plane and line, skips lines below the frame,
                                          grants bursts in decode order within a column and in strict
                                          round-robin across the columns, waiting for room rather than
                                          skipping a column
Return spine           ``frw_spine``      registered stations that gate each word with its valid and OR
                                          them, one for each pair of slices and one for each half, so every
                                          slice has the same latency
Output stage           ``frw_output``     16-entry FIFO of words and tags behind a registered valid/ready
                                          port, bypassed into the port register when empty
Configuration decoder  ``frw_config``     decodes register writes from core 0's accepted beats into a
                                          pending copy that drives the ``cfg_`` inputs of every slice
=====================  =================  =================================================================

The top adds the column number to each return word and drives the
``cfg_left`` and ``cfg_right`` bits of each slice from the slice position
and the pending column enables (the interface specification, section 7).

4.1 Release pipeline
--------------------

The release latency counts from the cycle in which a slice's ``sb_ready``
register is high (cycle 0), as the interface specification gives in
section 8.2. Each stage is a register, listed below with the longest wire
into it on the floorplan of section 6.

=====  ====================  =======================  ============================================================
Cycle  Register              Place                    Path into it
=====  ====================  =======================  ============================================================
0      ``sb_ready``          slice scoreboard         slot completion logic
1      grant                 sequencer, south middle  ``sb_ready`` over up to 410 um, round-robin and credit
                                                      check
2      ``rel_`` registers    slice south band         grant over up to 410 um
3      SRAM clock edge       SRAM pins in a channel   address from plane, line and word, up to 100 um, hold
                                                      delay cells
4      ``ret_``              slice south band         SRAM read (218 ps), bank select
5      pair station          south band, under the    ``ret_`` over up to 65 um, gated by ``ret_valid``, OR of two
                             pair's channel
6      half station          south band, middle of    pair station over 117 um, OR of two
                             the half
7      output port register  south band, middle       half station over 234 um, OR of two, empty-FIFO bypass
=====  ====================  =======================  ============================================================

The first word leaves in cycle 7 with ``out_ready`` high, one cycle inside
the specification's limit of 8. The grant is registered straight from
``sb_ready`` and the SRAM word goes straight into ``ret_``, because either
extra register would use up the spare cycle. Another station on the spine
or on the grant wire is added only for a reason shown by timing, and the
count is held by an assertion in ``frw_top`` and by the latency run
(section 11). The other words of a burst follow one a cycle. The latency
run (``+test=latency``) measures 15 cycles from the acceptance of a
superblock's last pixel block to its first output word, of which 8 are
taken to reach ``sb_ready`` and 7 follow it, as the interface
specification gives in section 8.2.

The longest single-cycle paths of the pipeline are estimated below at SS,
with repeated wire at about 45 ps for 100 um.

======  ====================================================================  ======
Path    Terms (ps)                                                            Total
======  ====================================================================  ======
0 to 1  clock to Q 90, wire 190, arbitration 250, setup 30, uncertainty 30,   670 ps
        clock offset 80
3 to 4  SRAM clock 40 early, SRAM 240 with derate, wire 50, select 40,        350 ps
        setup 30, uncertainty 30
6 to 7  clock to Q 90, wire 110, OR and bypass 60, setup 30, uncertainty 30,  400 ps
        clock offset 80
======  ====================================================================  ======

The top placement run, with ideal clocks, does not bear out the estimate
for the path from 0 to 1. Its worst setup path at SS runs from
``sb_ready`` of ``u_slice_0``, over about 400 um of buffered wire, to the
grant register and fails by 29.1 ps. This path is the next work on the top.

4.2 Output stage and credits
----------------------------

The sequencer starts with 17 credits, one for each FIFO entry and one for
the port register. It takes the whole burst's credit at the grant and gets
one back for each word that leaves the port, so every granted word has a
place and no word is lost while ``out_ready`` is low. At full rate a credit
is taken at the grant in cycle 1, its word leaves in cycle 7, and the credit
is registered back in cycle 8 for the grant registered in cycle 9. One word
a cycle therefore needs 8 credits. A 4-word burst needs its whole credit at
the grant, so back-to-back luma bursts need 11, and 6 are spare.

The round-robin is strict. When the next column in turn has a burst ready
that does not fit the free room, the sequencer waits for that room and
does not pass the grant to a column with a shorter burst. The order within
each column is fixed, but the order between columns can depend on
``out_ready``, because a column that becomes ready while the grants wait
for room is served at a different place in the round-robin. Skipping would
gain nothing in the drain of section 5.4, where the room never runs short.

The 16 FIFO entries also keep the port busy when ``out_ready`` returns
after a stall. The FIFO and the port register then hold 17 words, and the
first newly granted word arrives about 11 cycles later, once four credits
have come back and the grant has passed the pipeline.

4.3 Configuration and reset
---------------------------

The decoder writes each register into a pending copy. Each column reads the
pending copy in the second cycle after the cycle in which its ingress
accepts the first pixel block of its own next frame, and each slot latches
its visible line count and seam-needed flags when it opens. A per-column
copy is needed because the columns run up to 7(W-1) superblocks apart, which
is 98 superblocks at W = 15 (section 5.2). The load is made at acceptance
and not when the slot opens, because that first block can wait in the
ingress for a busy slot while core 0 already sends the following frame's
configuration within the window of rule 6 (the interface specification,
sections 4.5 and 7).

``rst_n`` is registered next to its pin in the middle of the south edge and
passes two more register stages to every slice and every top unit. The
third stage is one register for each slice, placed under it, and one for
each top unit, so every register of both levels leaves reset on the same
edge (the interface specification, section 3). The capturing registers of
the seam and status links have no reset, because a reset on them would put
logic between the two link registers. They are cleared by the launching
register, which is reset, so the internal reset must last at least two
cycles: one to clear the launching register and one for the capturing
register to take its value. This sets the minimum of two cycles at the
``rst_n`` pin.

5. Throughput, schedule and seams
=================================

5.1 Rates
---------

A superblock is 384 pixel blocks, so a core that writes one block every 10
cycles fills a slot in 3840 cycles. Superblock ``n`` uses slot ``n mod 2``,
so its slot must be released and freed within 3840 cycles of its last pixel
block, or the first block of superblock ``n+2`` waits. The eight cores
together write 0.8 words a cycle, and the output carries one word a cycle
at most.

5.2 Schedule
------------

Let W be the tile width in superblocks, the same in every column. The
superblock on the right edge of core k's tile row r waits for the seam that
core k+1 deblocks, and core k+1 can deblock it only after finishing its own
first superblock of row r. Core k finishes its right-edge superblock of
row r after ``(r+1)W`` superblocks, and core k+1 finishes its left-edge
superblock of row r after ``rW + 1`` superblocks of its own. For both to
finish together, core k+1 must start ``W-1`` superblock times after core k.
This is rule 2 of the interface specification, section 4.5. Core k+1 runs
W-1 superblocks behind core k, and core 7 runs 7(W-1) behind core 0.

On this schedule, with one block every 10 cycles and ``out_ready`` always
high, both superblocks beside a seam complete together, the seam is merged
within its deadline (section 5.3) and every slot is free in time, so no
core sees ``ready`` low. The workload run uses W = 1. Every superblock then
waits for both seams and all eight columns complete together, which is the
heaviest case for the output (section 5.4).

5.3 Seam pacing and deadline
----------------------------

A core sends at most one seam block in any four consecutive cycles (the
interface specification, section 4.5, rule 3). At that rate the forwarder
is free again when the next seam block arrives, and at ``BANKS`` = 4 the
seam credits cover the credit loop and the head wait of section 3.4, so
seam blocks never hold back the pixel blocks behind them. A seam is 48
blocks, which take at least 192 cycles at the pacing limit.

The seam deadline follows from the slot reuse time. Let T be the cycle in
which the later of the two last pixel blocks beside a seam of row r is
accepted, one of core k's right-edge superblock and one of core k+1's
left-edge superblock. With W = 1 all eight columns reach T together, and
their eight slots hold 3072 words in 1024 bursts. The bursts of the columns
interleave, so the slots all become free only near the end of the drain.
The time that the drain and its overheads need is taken from the reuse time
below.

===========================================================================  ======
Term                                                                         Cycles
===========================================================================  ======
Slot reuse time                                                              3840
Drain of 3072 words at one word a cycle                                      -3072
Release latency, ``sb_ready`` to the first word                              -7
Last seam block accepted to its completion on the right slice's ``stat_in``  -20
Flush of the last pixel block, slot turnaround and spare                     -41
Seam deadline after T                                                        700
===========================================================================  ======

The seam term is the longest at any accepted ``BANKS`` value. Where the
last seam block is a chroma block, its completion is on the right slice's
``stat_in`` at most 19 cycles after it is accepted at ``BANKS`` = 4 and at
most 20 at ``BANKS`` = 3, 5 and 6; a luma last block takes at most 18, and
at most 19 at ``BANKS`` = 3.

The last seam block of row r must therefore be accepted on the right core's
port within 700 cycles after T. The testbench's core model obeys and checks
this deadline together with the pacing rule.

5.4 Output drain
----------------

With all eight slots complete together, the drain gets exactly the 3072
cycles that its words need (section 5.3), so the output must carry one word
in every cycle while it drains. One idle cycle between bursts would add 1024
cycles, and the drain would take 4096, more than the whole reuse time.
Grants must therefore follow each other exactly one burst length apart (4
cycles for luma, 2 for chroma), with no idle cycle while a column is ready
and credit remains. The sequencer keeps each column's next plane and line
for this, because a count of ready superblocks alone cannot tell a luma
burst from a chroma burst. Over a whole run the output then carries the 0.8
words a cycle that the cores write.

5.5 Off the schedule
--------------------

A core that runs ahead of the schedule finishes its left-edge superblock
before its left neighbour's seam can be deblocked. That slot waits, the core
moves on to the other slot, and its next pixel block finds both slots
waiting and is held in the ingress with ``ready`` low. A core that runs
behind holds back its left neighbour in the same way, through the right
seam of the neighbour's right-edge superblock. Either way the cores stall
until the seam arrives, and no data is lost. Rule 5 of the interface
specification, section 4.5, keeps such a stall from becoming a deadlock,
because the seam blocks that free a slot are sent before the pixel block
that needs it.

Where the tile columns differ in width, the columns take different times
for a tile row and the narrower ones stall against their neighbours, so the
frame runs at the pace of the widest column. Where rule 6 of the interface
specification holds core 0 back (a frame of fewer than 7(W-1) superblocks
a column), core 0 leaves the schedule and the cores behind it stall in the
same way.

6. Floorplan
============

6.1 Die
-------

The die is a strip of 989.712 by 204.12 um (4.85 to 1, 202,020 um2)
between the core array on its north side and the compressor on its south
side. It was fixed after the RTL freeze from 52% flat utilization, counting
every standard cell of both levels and every SRAM over the core area, and
the outline goals hold it between 200,000 and 203,000 um2 and between 4.5
and 5.5 to 1. The extra width over the first full pass went into the
slices, which are 113.184 um wide, the widest whole number of sites and M5
tracks within 113.6 um. The slices stand in a row on a pitch of 124.848 um,
which is the slice width plus the channel of 11.664 um. The regions are
listed below, with x from the west edge and y from the south edge.

==========  ==========================  ================  ===========================================================
Region      x (um)                      y (um)            Content
==========  ==========================  ================  ===========================================================
South band  1.296 to 988.416            1.08 to 17.28     top units, spine, H-tree, scan pins, output and clock pins
                                                          in the middle
Slice k     1.296+124.848k to           17.28 to 198.72   ``u_slice_k``, 113.184 by 181.44 um
            114.48+124.848k
Channel k   114.48+124.848k to          17.28 to 198.72   11.664 um plain channel between slices k and k+1, k from
            126.144+124.848k                              0 to 6
North band  1.296 to 988.416            198.72 to 203.04  pin buffers for the core ports, core pins on the edge, the
                                                          configuration write decode registers
==========  ==========================  ================  ===========================================================

The top units are placed in the south band as listed below, except the
configuration decoder's write decode registers (the 13-bit value and the
ten write strobes), which stand in the north band's two top rows under the
core 0 port bits that they take (``flow/top/config_place.tcl``, held fixed
through placement). Their clock comes from the tap of slice 0 through a
branch buffer of their own in the south band, and they are threaded into
top scan chain 32 or 33 behind the south band register nearest to them.
The decoded write then runs to the pending copies in the next cycle with no
logic on the way. Each column's pending copy (its ``cfg_width``,
``cfg_height``, ``cfg_left`` and ``cfg_right`` registers) stands in the
south band's top rows under the slice pins that it drives, within 10 um of
each pin, held fixed through placement by the same script; left to the
placer, the copies of the east columns were drawn towards the die's
middle, away from their slices.

=======================  ===========================  ====================================================
Unit                     x (um)                       Reason
=======================  ===========================  ====================================================
Clock root               463.8                        middle of the south edge, next to the ``clk`` pin
Output stage, sequencer  about 417 to 511             equal spine depth from both halves, next to the
                                                      ``out_`` pins
Pair stations            112.5, 346.7, 580.8, 815.0   under the channel between the two slices of a pair
Half stations            229.6, 697.9                 middle of each half
Configuration decoder    under slice 0                pending copies under their slices' pins; the write
                                                      decode registers in the north band next to core
                                                      0's data (above)
Third reset stage        under each slice             short reset path into each slice
=======================  ===========================  ====================================================

The RTL is frozen at commit 5ebf023. The outline was derived from the flat
utilization of the routed cell area of both levels in the first full pass
(runs S7 and T8), without fill, as below.

=============================================  ==========
Item                                           Area (um2)
=============================================  ==========
Core area of the first full pass, 924.912 x    186,795
201.96
32 ``fakeram_256x128``, 16.72 x 84.0 um        44,943
32 ``fakeram7_256x32``, 8.36 x 42.0 um         11,236
Slice standard cells, 8 x 5,571.2              44,570
Top standard cells, taps included              3,403
Utilization                                    55.8%
=============================================  ==========

At 52% the same cells and SRAMs need a core of 200,292 um2. As a 5:1 strip
that core is 1,000.7 by 200.1 um, which is lower than the 201.96 um that
the slice row (181.44 um) and the two bands need, so the outline keeps the
core height. The width goes into the slices rather than the ends of the
row, because the slice is where routing was short (the corridor and the
corners of the middle pocket) and where the clock has to climb. The pitch
grows from 117.072 to 124.848 um, which lengthens the H-tree branches, the
configuration reach and the spine by 6.6%. The core of 987.12 by 201.96 um
(199,359 um2) holds the first pass's cells and SRAMs at 52.2%. At ``BANKS``
other than 4 the slice width follows its column count, and the die is
derived again in the same way.

6.2 Slice
---------

The slice die is 113.184 by 181.44 um, a whole number of M5 tracks and
sites across and of rows and M4 tracks up. Its core runs from 1.296 to
111.888 um in x and from 2.16 to 179.28 um in y, inset so that the rows and
the M4 tracks share their origin. Its SRAMs stand upright in four columns,
each a 256x32 SRAM above a 256x128 SRAM with a corridor of 8.64 um between
them. Columns 0 and 2 are mirrored (``MY``) with their pins east, and
columns 1 and 3 are not (``R0``) with their pins west, so each pair faces a
shared channel. The two pairs stand back to back, and every SRAM has a
keep-out of 1 um in which no row is cut. The 256x32 SRAM is placed against
the channel side of its column, which leaves a pocket beside it. The
regions are listed below, with x from the slice's west edge and y from its
south edge.

==================  ==================  ===============  ===========================================================
Region              x (um)              y (um)           Content
==================  ==================  ===============  ===========================================================
South band          1.296 to 111.888    2.16 to 15.12    reader, ``ret_`` and ``rel_`` registers, south pins, clock
                                                         pin at the middle
Column 0, ``MY``    1.296 to 18.016     15.12 to 149.76  bank 0, pins east
West channel        18.016 to 39.852    15.12 to 149.76  merges of banks 0 and 1
Column 1, ``R0``    39.852 to 56.572    15.12 to 149.76  bank 1, pins west
Column 2, ``MY``    56.592 to 73.312    15.12 to 149.76  bank 2, pins east
East channel        73.312 to 95.148    15.12 to 149.76  merges of banks 2 and 3
Column 3, ``R0``    95.148 to 111.868   15.12 to 149.76  bank 3, pins west
Corridor            1.296 to 111.888    99.12 to 107.76  east-west wiring between the channels, merge logic
West pocket         1.296 to 9.656      107.76 to        spare placement area
                                        149.76
Middle pocket       48.212 to 64.952    107.76 to        seam receive FIFO, scoreboard
                                        149.76
East pocket         103.508 to 111.868  107.76 to        spare placement area
                                        149.76
North band          1.296 to 111.888    149.76 to        ingress, gather, seam forwarder, link registers, core,
                                        179.28           seam and status pins
==================  ==================  ===============  ===========================================================

The channels are 21.816 um wide as the script computes them (21.836 um once
the SRAMs are snapped to the site grid), and the north band is 31.68 um
from the top of the columns to the die edge. The floorplan differs from
the first plan in three points, each for a reason found in placement.

====================  =====================  ============================  ==============================================
Item                  First plan             As built                      Reason
====================  =====================  ============================  ==============================================
South band            about 4.3 um, slice    12.96 um                      The reader, ``ret_`` and ``rel_`` registers
                      164 um tall                                          overflowed a band of 4.3 um, and a band of
                                                                           8.64 um has about 260 usable horizontal tracks
                                                                           at its middle against some 320 read-data bits.
Space between pairs   gap of about 6 um,     pairs back to back,           The gap is closed on M1 to M4 by SRAMs on both
                      channels of 14 um      channels of 21.82 um          sides, and merge logic placed in it sat on the
                                                                           side of its SRAM away from the pins. All the
                                                                           spare width now goes into the channels.
Corridor              none, narrow SRAM on   8.64 um between the two       Every gather and seam bit feeds the merges of
                      the wide one           SRAMs of a column             all four banks, and with the columns closed
                                                                           from south band to north band the trunks
                                                                           across the channels had only M5. Global
                                                                           routing overflow fell from 3,167 to 4.
====================  =====================  ============================  ==============================================

The SRAMs block M1 to M4, so only M5 crosses them. All east-west wiring
inside the slice runs in the north band, and words go down to the merges in
the channels, which no SRAM blocks. The seam receive FIFO (32 x 92 bits at
``BANKS`` = 4) and the scoreboard sit in the middle pocket, between the
256x32 SRAMs of columns 1 and 2, so the north band keeps its area for the
units where data enters.

6.3 North band load
-------------------

The north band holds the logic where data enters, together with the
east-west wiring. Its registers, from the slice synthesis run, are counted
below at about 0.36 um2 for a scan flop.

==============================================  =====  ==========
Content                                         Flops  Area (um2)
==============================================  =====  ==========
Ingress skid buffer and ready                   359    129
Gather strips, 4 strips x 4 words x 160         2,560  922
Gather masks, strip tags, ages and flush        732    264
Seam forwarder, link registers included         279    100
Total                                           3,930  1,415
==============================================  =====  ==========

The band's rows cover about 102.8 by 29.5 um (3,035 um2), so the registers
take 47% of them before any logic. With that run's 16-entry receive FIFO
and the scoreboard also there they would take about 70%, which is why those
two units are placed in the middle pocket. The busiest vertical cut of the band carries
about 375 east-west wires against 615 M4 tracks: one seam link of 93, one status link
of 5, half of the core port's 177 on their way to the ingress and one merge
request bus of 188. The slice placement run gives 47.7% utilization over
all rows of the slice. The band's own utilization and its overflow wait
for the slice's global route, which has not yet been run.

6.4 Slice size and ``BANKS``
----------------------------

The slice registers from the slice synthesis run are listed below. That run
was made with a beat of 103 bits, before the beat lost its window and mask
fields, so its receive FIFO had 1,648 registers where the 92-bit beat needs
1,472. Both figures are for 16 entries, and the FIFO now has 32.

============================================  ================
Unit                                          Flops
============================================  ================
Gather strips                                 2,560
Gather masks, tags, ages and flush            732
Merges, 4 banks                               2,180
Seam receive FIFO, 16 x 103 (16 x 92)         1,648 (1,472)
Seam receiver link capture and completions    237
Ingress                                       359
Seam forwarder                                279
Reader                                        219
Scoreboard                                    90
Total                                         8,304
============================================  ================

The slice has 27,152 cells after synthesis (8 SRAMs, 8,304 flops and 46
clock gates), against the statement of work's estimate of 22,000. The
estimate rested on about 4,000 registers a slice. The build holds twice as
many, because the gather strips, the merges and the receive FIFO each hold
whole line words. ``BANKS`` of 4 is chosen. It gives the 64 SRAMs of the
statement of work (two in each bank, four banks in each of eight slices).
A smaller ``BANKS`` would remove one merge of about 545 registers and give
48 SRAMs, and a larger one would add both merges and SRAMs, so no other
value gives 64.

6.5 South band and spine
------------------------

The spine stations are 174 bits wide (word, tag and valid). The busiest
horizontal cut of the south band carries one slice's ``ret_`` bus, one
pair-to-half bus and about 120 ``sb_``, ``rel_`` and ``cfg_`` wires, about
470 in all, against 580 tracks on M4 and M6 in 16 um. The long ``sb_``,
``rel_`` and ``cfg_`` wires may also run on M6 over the slices, which use
no layer above M5.

6.6 Layers and pins
-------------------

The layers are assigned as below.

========  ==========================================================================
Layers    Use
========  ==========================================================================
M1 to M5  slice signals, M1 and M2 rails, M5 straps, SRAM supply pins on M4
M4 to M6  top signals in the south band and the spine
M6, M7    H-tree (M6 horizontal, M7 vertical), top signals over the slices, core 0's
          configuration bits down to the decoder on M7
M8, M9    top power mesh, with via stacks to the M5 straps of each slice
========  ==========================================================================

Each group of top pins lies on one edge. The core ports of core k lie on
the north edge above slice k in core order, 178 pins in 105 um. ``out_``,
``clk`` and ``rst_n`` lie in the middle of the south edge. Bits ``4k`` to
``4k+3`` of ``scan_in`` and ``scan_out`` lie on the south edge below slice
k, and ``scan_en`` and bits 32 and 33 in the middle.

The slice pins are placed by the floorplan script on the track grid, as
listed below.

=====  =====  ====================================  ==========================================================
Edge   Layer  Ports                                 Placement
=====  =====  ====================================  ==========================================================
North  M5     ``core_``, 178 pins                   spread over the width, 1 um in from each end of the core
East   M4     ``seam_in_``, ``stat_out_``, 98 pins  from y 138.8 um up at 0.192 um (four M4 tracks), to
                                                    157.5 um
West   M4     ``seam_out_``, ``stat_in_``, 98 pins  at the same heights as the east pins
South  M5     ``clk`` and 220 others                ``clk`` at x 52.668 um with 2 um clear on each side,
                                                    control pins beside it, ``ret_data`` split over the two
                                                    halves
=====  =====  ====================================  ==========================================================

The east and west pins share their heights, so each link crosses the
channel between two slices in a straight line. The placed run of section
12 still had the 103-bit beat and 109 pins on each side, which reached
159.6 um.

7. Clock
========

7.1 Structure
-------------

The clock is built in two levels. At the top, a scripted H-tree on M6 and
M7 runs from a root buffer at the middle of the south edge to one tap under
each slice's clock pin, in three binary levels with equal wire and equal
buffers on every branch. Each slice builds its own tree from its clock pin.
The top's own registers hang on the tap of the slice column above them,
through a branch delayed to that slice's mean register latency. The branch
lengths follow from the slice positions. After global routing, a unit
below a tap that holds registers on port paths and reads more than 15 ps
ahead of the mean register arrival at SS takes further delay cells, while
it stays within 15 ps of the mean at FF, since the specification holds the
port registers within 5% of the period of that mean and the placement
estimate of the tree stage under-reads the north band's lead. A cell in
front of the configuration decode's unit also goes in front of the clock
of each group of pending copies, so that the decoded write keeps the
offset that the tree stage gave it.

=====  ==============================================  ===========
Level  Branch                                          Length (um)
=====  ==============================================  ===========
1      root (x 494.9) to half (x 245.2, 744.6)         249.7
2      half to pair (x 120.3, 370.0, 619.7, 869.4)     124.8
3      pair to tap (x 57.9 + 124.848k)                 62.4
Drop   tap to the slice clock pin, on M7               about 8
=====  ==============================================  ===========

Each level-1 branch has a repeater (the same buffer) at its middle, in the
root's row, which drives the rest of the branch on a wire of its own six
M6 tracks above the root's. Drawn as one wire, each 250 um branch of run
T19 took 164.0 to 171.4 ps at SS once routed, with the signal wires laid
beside it, and left 0.41 to 0.43 ns of slew at the level-1 inputs against
the 0.32 ns limit. At the tree stage, the repeaters take that slew from
122.8 to 39.9 ps, and the taps stay within 1.5 ps of each other.

7.2 Budget
----------

The clock budget below holds at SS unless stated. The specification's
limits are requirements, and the others are allocations within them.

===========================================  =============================  ======================================
Item                                         Budget                         Source
===========================================  =============================  ======================================
H-tree, ``clk`` pin to tap                   240 ps max                     allocation
Slice tree, clock pin to register            260 ps max                     allocation
Insertion, ``clk`` to any register           600 ps max, 500 ps target      the specification's limit, section 7.3
Tap window, at SS and at FF                  20 ps                          the specification's limit
Skew across both levels, SRAM clock pins in  100 ps max                     the specification's limit
SRAM clock pins                              about 40 ps early              section 7.4
Link registers                               within 5 ps of the slice mean  section 7.3
===========================================  =============================  ======================================

7.3 Slices 3 and 4
------------------

The worst pair of link registers lies between slices 3 and 4, whose clock
paths share only the root, so OCV acts on the whole H-tree and on both
slice trees. The clock offset between the two sides at SS is built up
below, for the target insertion with the link registers placed as planned
and for the full 600 ps with registers spread as usual.

====================================  ======================  ====================
Term                                  500 ps, link registers  600 ps, usual spread
====================================  ======================  ====================
OCV, 5% of both paths below the root  50 ps                   60 ps
Tap window                            20 ps                   20 ps
Register spread                       10 ps                   30 ps
Total                                 80 ps                   110 ps
====================================  ======================  ====================

At 600 ps the pair would take 110 ps against the 100 ps limit. The
insertion is therefore held near 500 ps (240 ps for the H-tree and 260 ps
for the slice tree), and the link registers sit on leaf clusters within
5 ps of the slice mean, which leaves 20 ps. At FF the insertion is about
0.6 of that at SS and the pair takes about 60 ps. Other neighbours share
more of the tree and see less. Neither the H-tree nor the slice clock tree
has been built yet, so the arrivals are not yet measured. The slice
budgets of section 8 are derived for this pair, and the hold margin is put
into the slice at its link input registers.

7.4 SRAM clock branch
---------------------

The SRAM clock pins hang on a branch of the slice tree 40 ps before the
register mean at SS and count in the skew. The early edge was first meant
for the read path, whose SRAM clock-to-output is 218 ps. Measured on the
routed slice, that path does not need it: with the pins 51.6 ps early, run
S33's route stage read 284.7 ps of setup slack at SS on the SRAM reads
(bank 0's 256x32 to ``u_reader.ret_data[155]``) and 135.0 ps on the writes
(``addr_in[1]`` of bank 1's 256x128). Hold at the SRAM inputs is what the
lead serves. At FF the offset shrinks to about 24 ps while the SRAM's
50 ps hold does not, so hold at the SRAM inputs is derived at FF as below.

=========================================  ===
Term at FF                                 ps
=========================================  ===
SRAM hold                                  50
Hold uncertainty                           10
Launching register up to 20 ps early, OCV  30
SRAM clock about 24 ps early               -24
Clock to Q of the launching register       -35
Delay still needed                         31
=========================================  ===

The writeback data reach the 256x32 SRAMs through a single inverter and
read 8.3 ps of hold at FF with the pins 51.6 ps early (run S33, route
stage). Each ps by which the pins come later at SS takes about 0.6 ps of
that, so at 40 ps only a few of the 720 inputs need hold cells, which the
ECO stage adds. A smaller lead would trade hold cells at the SRAM pin
edges for skew that the 100 ps limit does not need, and a branch 60 to
100 ps early would take most of that limit.

The tree stage sets the lead on placement estimates, and the routed tree
drifts from it (run S32: 51.5 ps on average, 72 ps at the earliest, read
flat). The slice's ECO stage therefore sets each SRAM branch again, 40 ps
before the routed register mean within 3 ps, before each of its rounds
(section 7.5).

7.5 Slice tree as built
-----------------------

The slice tree is built in three steps. Before the tree builder runs, a
buffer is placed at the clock pin, the SRAM clock pins are taken off the
clock, each clock gate is sized up to ``ICGx4`` in SLVT and moved to the
centre of its registers, and the 196 link registers are given leaf buffers
of their own. The tree builder then builds the tree with SLVT ``BUFx12f``
and ``BUFx16f`` buffers, balanced levels and no non-default rule, with
clock wires estimated at M5's resistance. Last, the post-tree script delays
every leaf to the latest one with ``BUFx2`` delay cells, sets the link
leaves to the register mean, and hangs each SRAM on a free-running net,
never behind a clock gate, 40 ps ahead of the register mean. The arrivals
of the full pass at SS, before repair and without derates, are given below
(slice clock tree of the full pass).

======================  =====  =========  ==========  ==========
Group                   Pins   Mean (ps)  Min (ps)    Max (ps)
======================  =====  =========  ==========  ==========
Registers               8,012  347.9      338.1       367.8
Registers behind gates  6,856  348.2      338.1       367.8
Link registers          196    346.7      341.7       351.2
SRAM clock pins         8      308.6      302.0       322.2
======================  =====  =========  ==========  ==========

At the fixed outline (run S8) the tree is built by script instead. Each
clock gate is copied until each copy clocks at most 32 registers within
40 um and stands at their centre, the other registers get leaf buffers of
at most 24 within 30 um, the link registers keep their own leaves, and
three upper levels of SLVT buffers are built by location up to the root.
The nets between tree cells are routed on M4 and M5 with double spacing.
The late arrivals of run S8 at SS with the SDC's derates are given below,
at the tree stage and on the extracted layout.

======================  =====  ====================  ====================
Group                   Pins   Tree stage mean/max   Extracted mean/max
======================  =====  ====================  ====================
Registers               8,012  266.9 / 283.7         312.9 / 401.2
Registers behind gates  6,856  266.8 / 283.7         312.3 / 401.2
Link registers          196    269.7 / 272.8         313.6 / 325.3
SRAM clock pins         8      225.4 / 227.7         258.3 / 274.6
======================  =====  ====================  ====================

The slice tree misses its 260 ps allocation on the layout. The leaf nets,
routed on M2 and M3, carry most of the clock wire and are slower than the
M5 values of the estimate; the runs are recorded in the slice closure
record.

The insertion is 367.8 ps against the 260 ps allocation, and the skew with
the SRAM pins is 65.8 ps. The gated paths set it: the clock climbs 160 um
on M5 from the south pin, passes two or three levels to each gate, the gate
and three or four levels below it, and the free registers are then delayed
to match.

From run S30 the root at the clock pin drives a single trunk buffer, placed
between the buffers of the slice's south and north halves, so that both
hang on wires of about the same length. The root at the south edge had
driven them directly, over 47 and 141 um in run S28, whose routed north
half then read 48 ps later than the estimate that the delay cells were set
on; the trunk adds one buffer to the insertion.

From run S33 the ECO stage sets the branches again on the routed
parasitics, in a session before each of its three rounds. Every SRAM
branch is set 40 ps before the routed register mean, within 3 ps, and every
leaf whose mean stands more than 8 ps after that mean is brought back as
far as its delay cells allow. The stage swaps the delay cell nearest the
branch to the next flavour of ``BUFx2``, which keeps every wire, or adds
or removes one, whose nets it then routes. On run S33's routed tree, 76
of 522 leaves (1,309 registers) were late by that measure, all with delay
cells in front of them, and the SRAM pins stood 51.6 ps early.

8. Slice port budgets
=====================

8.1 Method
----------

One set of budgets serves all eight placements. Budgets count from the mean
clock arrival at the slice's registers, as the top's do, and every port
gets a max and a min delay in each mode. They are derived from the period
``T`` of 1.0 ns, the uncertainties ``Us`` of 30 ps and ``Uh`` of 10 ps, 5%
OCV, the 20 ps tap window and the wires of section 6. The slice's SDC and
its sign-off configuration carry the same figures.

A path that crosses between two partitions meets setup in the flat run when

``Omax + Imax >= T - Us + w + d``

where ``Omax`` is the launching side's output budget, ``Imax`` the capturing
side's input budget, ``w`` the wire delay between the pins and ``d`` the
clock offset between the two sides. Each level's run charges ``Us`` once
and the flat run charges it once more, which is why one ``Us`` comes off.
Where ``w`` is below ``Us``, as on the links, the need is bounded by
``T + d``.

The worst offset is between the link registers of slices 3 and 4 (section
7.3). It is built up below for the target insertion of 500 ps at SS.

=============================================  =====
Term                                           ps
=============================================  =====
OCV, 5% on each of two 500 ps clock paths      50
Tap window                                     20
Spread of the link registers about the mean    10
``d`` for the pair 3 and 4                     80
=============================================  =====

For hold, the receiving side carries the margin. An input from another
slice gets a min delay of ``-(d - Uh)``, which is -0.07 ns, because the
launching slice's own run already keeps its output ``Uh`` after its mean,
and an output gets a min delay of 0. An input from the top gets a min of
-0.02 ns, the tap window between the slice's tap and the top's reference.
The top sees the slice's hold checks at these pins in its own run and
repairs any further margin on its side of the pin.

8.2 Budgets in func mode
------------------------

The core port group faces the top's pin buffers in the north band. Its
budget is built up from the top's own budget below, and is the same for
the inputs and for ``core_ready``.

======================================  ========
Term                                    ns
======================================  ========
Top's core port budget                  0.45
Top's pin buffer and wire to the slice  0.05
Tap window                              0.02
Margin                                  0.03
Slice budget                            0.55
======================================  ========

This leaves the slice 0.42 ns from its core pins to the skid buffer and
from its ready register to its pin.

The links join neighbouring slices across the 11.664 um channel. The two
sides take 1.20 ns in all, against the 1.08 ns that ``T + d`` asks for, so
120 ps are spare for the wire and for the link registers' distance from the
pins. The sender's output budget is the larger one, because its link
register stands at its pin, while the receiving slice carries the hold
delay cells for the -0.07 ns minimum between its pin and its link
register.

==============================  ===  ========  ========
Ports                           Dir  Max (ns)  Min (ns)
==============================  ===  ========  ========
``seam_out_*``, ``stat_out_*``  out  0.75      0
``seam_in_*``, ``stat_in_*``    in   0.45      -0.07
==============================  ===  ========  ========

The launching slice keeps 220 ps from its clock to its pin, of which a
link register next to the pin uses about 100 ps. The capturing slice keeps
520 ps from its pin to its link register, which leaves room for the hold
delay cells. With the min of -0.07 ns, each slice adds about 70 ps at FF on
its 98 link inputs. The first full pass split the links 0.60 ns each way,
which left the receiver 370 ps for the wire to its link register and the
hold cells together.

The south group joins top units in the south band, with ``d`` of 80 ps. For
each group, the table gives the top's share of the path, with repeated wire
at about 45 ps for 100 um at SS (an estimate), and the time that the budget
leaves the top, which is ``Omax - d`` or ``Imax - d``.

==========================  ===  ========  ========  =================================  =========  =======
Ports                       Dir  Max (ns)  Min (ns)  Top's share of the path            Top needs  Top has
==========================  ===  ========  ========  =================================  =========  =======
``sb_ready``, ``sb_lines``  out  0.70      0         up to 410 um to the sequencer,     0.47 ns    0.62 ns
                                                     arbitration, setup
``rel_*``                   in   0.60      -0.02     grant register, up to 410 um       0.28 ns    0.52 ns
``ret_*``                   out  0.70      0         up to 65 um, OR, setup of the      0.08 ns    0.62 ns
                                                     pair station
``cfg_*``                   in   0.40      -0.02     pending copy register under the    0.25 ns    0.32 ns
                                                     slice's pins, up to 10 um
``rst_n``                   in   0.40      -0.02     third reset stage under the slice  0.15 ns    0.32 ns
==========================  ===  ========  ========  =================================  =========  =======

The slice keeps ``T - Us`` less its budget for its own part of each path.
That is 270 ps from ``sb_ready`` and ``ret_`` to their pins, 370 ps from
the ``rel_`` pins to their registers, 570 ps from the ``cfg_`` pins to the
load registers and 570 ps for the reset fan-out to about 8,300 registers.

The ``cfg_*`` budget was 0.70 ns while one decoder register under slice 0
fed all eight columns over up to 820 um. Since each column's pending copy
register stands under its slice's ``cfg_`` pins (section 11), the flat run
of runs T18 and S20 read the latest ``cfg_`` arrival at 248.1 ps at SS
(copy 3) and the earliest at 38.2 ps at FF (copy 0), so the budget is
0.40 ns at sign-off from run S21 on. The 300 ps it gives back are
the slice's room for the hold delay cells on its ``cfg_`` inputs: with
0.70 ns, the slice's setup slack on those paths was about 30 ps at SS,
too little for the 20 ps at FF that hold asked (run S20: hold -19.4 ps at
FF on ``cfg_width[3]``).

The slice's own flow places, builds its tree and routes with the earlier
figures, 0.70 ns on ``cfg_*`` and 0.50 ns on ``scan_in``: with 0.40 and
0.62 ns in the flow's constraints (run S21), the timing-driven placement
moved and global routing overflowed after the route stage's repair
(GRT-0232). Trial SF1 took the same step again on the flow of run S33.
Placement was as good as with the flow's figures, but the route stage's
global route needed 108 congestion iterations over the SRAMs of columns 1
and 2 (run S33: under 30), dropped the spacing rule of three tree nets,
and its hold repair stopped at -39.0 ps (run S33: met). So the flow keeps
its own figures for those two groups. Sign-off and the slice's ECO stage,
which repairs on the routed slice, take 0.40 and 0.62 ns
(``constraints/frw_slice_budgets.sdc``). The flow's ``cfg_*`` figure is the
tighter of the two, and ``scan_in`` is timed at the sign-off figure on the
routed wires.
The top placement run shows that the ``sb_ready`` path needs more than the
0.47 ns estimated here (section 4.1).

The scan ports take 0.62 ns in and 0.50 ns out, with mins of -0.02 ns in
and 0 out, which leaves the slice 0.35 ns from ``scan_in`` to the first
register of its chain and 0.47 ns from the last to ``scan_out``. Each
slice's ``scan_in`` comes from a top pin whose own input budget is
0.50 ns, so the slice's budget is that plus the pin buffer and wire (63 to
86 ps in the flat runs of runs T15 and T18) and the 20 ps tap window,
which is 0.62 ns after rounding up. With 0.50 ns, as before, the flat runs
missed it in all eight copies (run T18: -86.3 ps at SS in copy 3). ``scan_en`` is held at 0 by case analysis in ``func``. The flow runs
one SDC at the functional clock with ``scan_en`` free, and there gives
``scan_en`` 2.0 ns and a multicycle path of 10 cycles (9 for hold), because
scan enable settles within one shift cycle.

8.3 Budgets in shift mode
-------------------------

In ``shift`` every slice port gets a max of 2.0 ns and a min of 0, the
top's own shift budget. At the 10 ns period this leaves the slice 7.97 ns
for its scan enable tree and chain ends, and the top 1.92 ns after ``d``
for its part of each path, against about 0.4 ns for a scan enable tree of
up to 820 um. Every functional path is the same in both modes and is held
to the 1.0 ns period by the ``func`` run, so the ``shift`` budgets need not
bound it.

8.4 Top port budgets
--------------------

The top's budgets are the specification's and count from the mean clock
arrival at the top's registers. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

=============  =====  ========================  =========================
Ports          Mode   Input delay, min and max  Output delay, min and max
=============  =====  ========================  =========================
``core<k>_*``  func   0 and 0.45 ns             0 and 0.45 ns
``out_*``      func   0 and 0.40 ns             0 and 0.40 ns
all others     func   0 and 0.50 ns             0 and 0.50 ns
all            shift  0 and 2.0 ns              0 and 2.0 ns
=============  =====  ========================  =========================

8.5 Budgets as built, in all eight placements
---------------------------------------------

One set of slice budgets serves all eight placements. For each port group
of the ``func`` mode, the table gives its side and layer in the abstract,
its budgets and the worst slack over the eight slice copies in ps, with
the copy that gave it, at SS and FF. For an input the budgets are the
latest and earliest arrival at the pin, and for an output the time left
outside the slice (max) and the earliest hold requirement (min). They
count from the mean clock arrival at the slice's registers, which the
slice views take as their clock latency (the port registers' arrivals
after the ``clk`` pin span 219.1 to 301.0 ps at SS and 154.0 to 228.6 ps
at FF in the views of run S34).

The table below was printed by ``scripts/budget_table.py`` from the flat
run (``make flat``) of runs S34 and T31.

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

Every group meets its budgets in all eight copies at both corners, the
worst by 28.9 ps at SS (``core_data`` in copy 7) and by 27.6 ps at FF
(the hold of ``ret_*`` in copy 6).

9. Power
========

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. A slice may drop 1% inside itself and the top grid
2%. Each 256x128 SRAM is taken at 3.0 mW and each 256x32 SRAM at 1.0 mW.
The first estimate of current below takes 0.5 uW a standard cell at 1.0 GHz
for the workload's activity, and the typical supply of 0.70 V at which the
static analysis is made.

=========================  =======  =======  =======
Item                       Slice    Top own  Die
=========================  =======  =======  =======
256x128 SRAMs              12.0 mW  0        96.0 mW
256x32 SRAMs               4.0 mW   0        32.0 mW
Standard cells (estimate)  11.0 mW  6.0 mW   94.0 mW
Total                      27.0 mW  6.0 mW   222 mW
Current per rail           38.6 mA  8.6 mA   317 mA
Drop limit                 7 mV     14 mV    21 mV
=========================  =======  =======  =======

A slice's M1 rails, M5 straps and macro grid must therefore stay below about
0.18 ohm from the top's via stacks to its farthest cell. The top mesh on M8
and M9 carries the whole die's 317 mA, about 1.3 W/mm2. It is fed at bumps
on a 50 um array for each rail, with VSS shifted 25 um from VDD, which
gives each bump about 4.6 mA. The VDD bumps stand at x = 25 + 50i and
y = 25 + 50j um from the die's south-west corner, 76 of them, and the 72
VSS bumps 25 um further east and north. Sign-off feeds each rail on
every M9 strap of its net under each bump's 16 um pad, at five heights
across the pad (1,120 VDD and 1,040 VSS points, printed by
``scripts/bump_sources.py``).

Sign-off adds the 3.0 and 1.0 mW stated above to the power that each
SRAM's model already gives, so each slice carries more SRAM power in its
IR analysis than this budget assumes (38.65 mW of SRAM power a slice in
run S7, against 16 mW here). Both levels' IR figures are therefore
conservative. The top's analysis may also run from the bumps into the
slices' own straps, so the top mesh is sized for its 2% less the slice's
share, while the locked 2% stands either way.

The slice grid as built has M1 and M2 rails along every row and M5 straps
0.12 um wide at a pitch of 5.4 um. The straps are the slice's supply pins
for the top grid, and they are joined by vias to the M4 supply bars of
every SRAM that they cross.

The top's static analysis draws a hardened block's current at the centre
of each of its supply pin shapes. The slice's LEF abstract therefore gives
each 177 um strap as abutting pieces of about 5.4 um, so that the current
enters the top grid along the strap, as it does through the slice's rails,
which meet each strap every 0.54 um (every 1.08 um for one net). Written
whole, each strap took its share of the slice's 45.49 mW at its middle:
top run T19 read 3.06% on VDD and 4.26% on VSS there, against about 8 mV
(1.1%) at the top's own cells. The same database with the straps in
pieces read 0.97% on VDD and 1.12% on VSS, the worst now at the root of
the H-tree in the south band (a partial sign-off run of the IR check
alone). The pieces abut, so the metal of the abstract is unchanged, and
the top's grid script joins them again where it lays its via stacks.

10. Scan and clock gating
=========================

Full scan uses ``scan_en``. Each slice has four chains, stitched by location
inside the slice, and declares ``scan_in`` and ``scan_out`` in its RTL with
the outputs tied low until scan insertion. The top has two chains of its
own, 32 and 33, and its ``scan_in`` and ``scan_out`` bits 0 to 31 are wired
through the slices in the RTL. All registers share one clock edge, so no
lockup latch is needed, and the top's chains that cross between taps are
repaired for hold in ``shift`` like any other path.

Scan is inserted by two scripts of the flow. After the floorplan step every
``DFFHQN`` flop becomes the ``SDFH`` of the same drive and threshold
voltage, with ``SE`` on ``scan_en``, so that global placement finds room for
the wider cells. After global placement the flops are split into equal
groups from west to east, one a chain, and each group is ordered as a
serpentine in lanes about 3 um wide that begins and ends next to its scan
pins. A buffer stands at each scan port. No chain ends on the first stage
of a reset synchronizer, and that stage is followed in its chain by a flop
that it feeds. ``SDFH`` has only ``QN``, so every link runs from ``QN`` to
``SI`` and the data inverts at every stage; a pattern is loaded with that
inversion in mind.

The placed slice of the full pass has 8,012 scan flops in four chains of
2,003, with 2,835 to 3,366 um of links a chain (slice placement of the full
pass). A chain takes about 20 us to load at 100 MHz.

Clock gates are instances of ``frw_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. They gate each
gather strip, each bank's merge write-back register and each output FIFO
entry. In ``func`` the gates follow their enables. In ``shift`` ``scan_en``
is free, so the gates pass the clock while ``scan_en`` is high and the
timer still sees a clock edge through them. An ICG whose test enable is
held at 1 passes no rising edge in the timer, which would leave the chains
behind it untimed.

11. Verification and sign-off
=============================

11.1 Testbench
--------------

The specification and a reference model come before the RTL. The
self-checking top-level testbench drives all eight cores through a core
model that obeys and checks every rule of the interface specification,
section 4.5, and the seam deadline of section 5.3. It checks every output
word against the reference model, and it tests each slice where it stands.
Its runs are listed below. ``scripts/run_bench.sh`` builds the testbench
with Verilator and runs each of them. With ``BENCH_BANKS`` set to 3, 5 or 6
it builds a copy of the RTL whose slice default has that many banks, and
``tests/test_banks.py`` runs ``+test=seam_orders``, ``+test=workload``,
``+test=reset`` and ``+test=random +seed=1`` so at each of them, with no
stall cycle allowed.

===========================  ======================================================================
Run                          Content
===========================  ======================================================================
``+test=workload``           all eight cores at one block every 10 cycles, W = 1, ``out_ready``
                             high, every column's last superblock released, activity for power
``+test=latency``            single superblocks on an idle output, release latency measured
``+test=backpressure``       random ``out_ready`` and bursts of stalls against back-to-back bursts
``+test=reset``              resets of 6 to 9 cycles at the pin in mid-traffic, configuration beats
                             lost with the reset edge, a reset at the two-cycle minimum while a
                             seam beat of row 1 is on its link, a transfer on every core in the
                             first cycle after reset, and two lone columns whose slot 1 flushes
                             while the other slot is read
``+test=directed_a``         gather evictions and seam merges colliding with bursts (R1),
                             coding-unit order and end of stream (R2), a disabled inner column (R8)
``+test=directed_b``         tile widths changed while the columns lag (R6), W = 3 and W = 4 with
                             interior superblocks (R10)
``+test=directed_c``         half-height last row (R11), heights that are not multiples of 64, a
                             height change while the old frame is read
``+test=directed_d``         cores several superblocks early, a column disabled and enabled again,
                             the last register write of a frame followed at once by the first
                             blocks of cores 0 and 7
``+test=seams``              one-row frames with lagging completions, seam credits exhausted,
                             seams at the pacing limit, and a frame of five superblock rows whose
                             row 4 seams carry bit 2 of the row tag
``+test=seam_orders``        the workload's schedule with every superblock in random order and each
                             seam started as soon as rule 4 allows: chroma seam blocks first over
                             three superblock rows, then luma first, shuffled, and late by 1 to 40
                             cycles over two rows, the second one line high
``+test=random``             random order, widths, enables, noise and back-pressure, run with
                             ``+seed=1`` and ``+seed=2``
===========================  ======================================================================

The runs print the figures below.

=================================  =====================  ==============================================  ========
Figure                             Run                    Target                                          Measured
=================================  =====================  ==============================================  ========
``FIGURE out_words_per_cycle``     ``+test=workload``     at least 0.8, words from the first to the last  0.828
                                                          over the cycles between them
``FIGURE core_stall_cycles``       ``+test=workload``     0, cycles in which a core's valid is high and   0
                                                          its ready low, reset aside
``FIGURE release_latency_cycles``  ``+test=latency``      15, from the acceptance of the last pixel       15
                                                          block to the first output word
``FIGURE core_stall_cycles``       ``+test=seam_orders``  0, as in the workload                           0
``FIGURE seam_credits_out_max``    ``+test=seam_orders``  at most 32, the most seam credits out at        21
                                                          once on any slice
=================================  =====================  ==============================================  ========

The RTL carries the assertions below, which every run checks.

==================  ====================================================================
Module              Assertion
==================  ====================================================================
``frw_spine``       at most one input of each pair and half station is valid in a cycle
``frw_sequencer``   no grant cycle is idle while a column is ready and room remains,
                    credits never exceed 17
``frw_top``         the first word of a lone release leaves 7 cycles after ``sb_ready``
``frw_reader``      ``rel_req`` arrives only when no burst is running or in its last word
``frw_seam_rx``     the receive FIFO never overflows, a beat is issued only with the row
                    tag of its target slot
``frw_scoreboard``  a left-seam completion finds an open slot with its row tag
==================  ====================================================================

The testbench adds a check of its own, bound into every slice by
``tb/frw_slot_check.sv``. It follows each slice's ``sb_ready`` and
``rel_last`` and the write pins of its SRAMs, and fails the run when a slot
takes a bank write after the edge on which ``sb_ready`` reported it and
before its last burst is requested (the interface specification, section
8.1). Because the check reaches inside the design, which sign-off's main
bench may not do, ``scripts/run_bench.sh`` builds it into every run and the
slice's sign-off configuration runs it as an extra bench on
``+test=reset`` and ``+test=random +seed=2``. An extra bench counts for
coverage and mutants, but not at a release.

11.2 Model checking
-------------------

The completion, seam and slot reuse protocol is model-checked in Murphi
(rumur, run by ``make model`` outside CI) before its RTL is written. One
model covers the messages between two neighbouring slices with two slots
each, W of 1 and 2, credits and completions, at the smallest size at which
requests collide. A second model follows the merge pipeline cycle by cycle,
with the reader's priority, the waiting write-back and its bypass. Both
check ownership of slots and words, data, order and deadlock. Their
results, what each leaves out and the tests made from their
counterexamples are given in the Nyasa-FRW protocol model document.

11.3 Sign-off
-------------

Sign-off is the ``signoff`` command at both levels, the slice run first.
Each level's slow-corner timing is judged after placement with scan flops,
clock gates, OCV and uncertainty in, and must come within about 5% of the
period before routing starts. The project's own scripts cover what the
command does not measure, as listed below.

===================================  ==============================================================
Check                                Run
===================================  ==============================================================
Flat timing, SS and FF, both modes   static timing of both netlists with each slice's parasitics,
                                     under the functional and the shift constraints of the top
Tap window, insertion, skew          flat clock arrivals at both corners, SRAM clock pins in
Slice budgets in all placements      flat arrivals at the pins of every slice copy at both corners
Links one cycle, flop to flop        flat timing report of every seam and status path, with no
                                     logic cell between the two registers
Hold buffers under 10% of cell area  flat cell report after routing
SLVT at most 32% of cells            flat cell report after routing
Scan chains                          shift simulation through every chain
Known state after reset              four-state simulation in Icarus, no control output unknown
Floorplan and scan targets           placed design against utilization, keep-outs, pin sides, macro
                                     orientation, chains and layers, in CI
===================================  ==============================================================

CI runs ``signoff run --only lock,design,bench`` on every landing, the
early check of each level and the slice flow through global placement.
``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
the command and these scripts.

11.4 Own target checks
----------------------

``make flat`` and ``make targets`` judge the final databases of both
levels. Each target is measured as given below.

=====================  ===================  ==================================================================
Target                 Limit                Measure
=====================  ===================  ==================================================================
Tap window             20 ps at SS and FF   nominal arrival from ``clk`` at each slice clock pin in the flat
                                            run, read at the cells that the pin drives inside the copy
Insertion              600 ps at SS and FF  latest nominal arrival from ``clk`` at any register or SRAM clock
                                            pin of either level, 500 ps as the goal
Skew                   100 ps at SS and FF  latest less earliest of those arrivals
Slice budgets          section 8            arrival at each pin of every slice copy, counted from the copy's
                                            mean register clock arrival, late for the max and early for the
                                            min
Hold buffers           under 10%            hold buffers and delay cells over the standard cell area of each
                                            level, fill and taps left out
SLVT share             at most 32%          SLVT cells over all cells, of each level and of the design
Flat utilization       51 to 53%            routed standard cells of both levels, every slice copy counted,
                                            and the 64 SRAMs over the top's core
Channels               at most 12 um        gap between the outlines of neighbouring slices
Links flop to flop     no logic             buffers, delay cells and one inverter after ``QN`` only
Release latency        at most 8 cycles     latency run's figure less the 8 cycles to ``sb_ready``
IR drop over levels    3% per rail          worst drop of the slice and of the top added, each from the
                                            rail's nominal level at the solver's instance terminals
=====================  ===================  ==================================================================

The tree figures are nominal, as the budget of section 7.2 counts them,
and the flat timing charges 5% OCV on every path. A slice pin is
hierarchical and has no arrival of its own in the timer, so a late arrival
is read at the cells beyond the pin and an early one at the cell that
drives it, which keeps a pass true for the pin. Pins tied or held by case
analysis and outputs without a load are counted apart, and a pin without
an arrival or a budget fails its group.

The solver's voltage files give the voltage at each instance's supply
terminal, a slice counting as one terminal, and not at the feed points.
The spread of a file's voltages would therefore miss the drop from the
feed to the best-fed terminal, which was 1.6 mV on the top's VSS in run
T8, so each rail's drop is counted from 0.70 V for VDD and from 0 V for
VSS.

11.5 Floorplan targets
----------------------

``scripts/check_floorplan.py`` holds the placed design of each level to
the targets below, the slice in CI and the top in ``make targets``. At the
top the utilization is the flat figure from which the outline was fixed
(section 6.1), so a slice's outline does not count as used area.

================  =========================================  ==============================================
Target            Slice                                      Top
================  =========================================  ==============================================
Utilization       at most 75%, standard cells and SRAMs      at most 60%, standard cells of both levels
                  over the core                              with every slice copy, and the 64 SRAMs, over
                                                             the core
Keep-out          no row within 1.0 um of an SRAM            no row within 6.0 um beside a slice or
                                                             0.54 um (two rows) above and below it
Macros            4 ``fakeram_256x128`` and 4                8 ``frw_slice``, fixed, inside the core, no
                  ``fakeram7_256x32``, fixed, inside the     overlap
                  core, no overlap
SRAM pin edge     faces a channel of at least 10 um          none
Channels          none                                       at most 12 um
Pin edges         as in section 6.6                          core ports north, ``out_``, ``clk``, ``rst_n``
                                                             and scan south
Routing layers    up to M5                                   up to M7
Scan chains       4 whole chains                             34 whole chains
================  =========================================  ==============================================

12. Measured results
====================

The figures measured on the current RTL are listed below with the run that
made each. The slice is run S34 and the top run T31 on its views, each
signed off with ``--record``; the flat run (``make flat``) and the
project's own target scripts (``make targets``) ran on both. Every figure
that rests on the SRAM models is an estimate, because they have a typical
view only. Timing figures of the routed levels are sign-off's, on the
extracted layout with 5% OCV. The clock figures of the flat run are
without derates.

=========================================  ===================================  =================================
Figure                                     Value                                Run
=========================================  ===================================  =================================
Output words a cycle                       0.828                                testbench ``+test=workload``,
                                                                                S34 and T31 sign-off
Core stall cycles                          0                                    testbench ``+test=workload``
                                                                                and ``+test=seam_orders``
Last pixel block to first output word      15 cycles (8 to ``sb_ready``,        testbench ``+test=latency``,
                                           7 from it)                           T31 sign-off
Slice cells after synthesis                31,584 (8 SRAMs, 9,487 flops,        S34 sign-off
                                           62 clock gates)
Slice standard cell area after routing     6,350.8 um2                          S34 sign-off
Top standard cell area after routing       3,290.4 um2                          T31 sign-off
Slice setup and hold, routed               +0.1 ps at SS, +3.6 ps at FF         S34 sign-off
Slice clock skew, port register skew, SS   58.0 ps, 33.9 ps                     S34 sign-off
Slice mean register arrival at SS          298.7 ps                             S34 sign-off
Top setup and hold, routed                 +15.1 ps at SS, +2.8 ps at FF        T31 sign-off
Power of the workload, slice and top       47.2 mW, 372.2 mW                    S34 and T31 sign-off
Static IR drop, slice                      0.71% VDD, 0.97% VSS                 S34 sign-off
Static IR drop, top                        0.72% VDD, 1.19% VSS                 T31 sign-off
H-tree tap window, insertion, read flat    9.0 and 255.4 ps at SS,              T31, ``make flat``
                                           6.9 and 179.3 ps at FF
Latest slice register after its pin, SS    301.6 ps (copy 0)                    T31, ``make flat``
SRAM clock pins before the register mean   38.7 ps at SS                        T31, ``make flat``
Clock insertion and skew, both levels      557.6 and 80.5 ps at SS,             T31, ``make flat``
                                           402.7 and 68.4 ps at FF
Flat setup and hold, SS, functional        +0.1 ps, +13.8 ps                    T31, ``make flat``
Flat setup and hold, FF, functional        +211.5 ps, +3.4 ps                   T31, ``make flat``
Flat setup and hold, SS, scan shift        +5,542.1 ps, +13.8 ps                T31, ``make flat``
Flat setup and hold, FF, scan shift        +6,387.8 ps, +3.4 ps                 T31, ``make flat``
Slice budgets, worst over eight copies     +28.9 ps at SS, +27.6 ps at FF       T31, ``make flat``
Static IR drop, slice and top together     1.43% VDD, 2.15% VSS                 T31, ``make targets``
Hold buffers, share of the top's cells     6.95%                                T31, ``make targets``
SLVT share of cells                        10.61%                               T31, ``make targets``
Flat utilization                           55.76%                               T31, ``make targets``
=========================================  ===================================  =================================

Both levels give SIGNOFF PASS, and ``make targets`` passes 13 of its 14
targets. Three items stand open in ``signoff/pending``: the H-tree's
arrival at the slice clock pins (255.4 ps at SS against the 240 ps of
section 7.2), the latest slice register after its clock pin (301.6 ps at
SS against 260 ps) and the flat utilization (55.76% against 51 to 53%).
The utilization follows from the 32-entry seam receive FIFO of section
3.4 at the outline of section 6.1, which the top's limits fix.

The release run V1 (runs S8 and T12) had -55.0 and -43.1 ps at the slice,
-40.0 and -35.1 ps at the top, and 685.6 ps of insertion and 164.2 ps of
skew at SS. The first full pass (runs S5, S7, T7 and T8) had 5,571.2 and
3,402.8 um2 of routed cells, -409.6 and -371.6 ps at the slice and
-147.9 and -71.5 ps at the top.

Synthesis uses the Yosys of OpenROAD-flow-scripts with the RVT, LVT and
SLVT libraries and ``SYNTH_ARGS`` of ``-noabc``.
