.. ==========================================================================
.. interface.rst  Nyasa-FRW ports, formats and registers
.. ==========================================================================

=====================================
Nyasa-FRW interface specification
=====================================

Nyasa-FRW takes 4x4 blocks of 10-bit samples from eight reconstruction
cores and returns finished 64x64 superblocks, with their two 32x32 chroma
planes, to the frame-store compressor as line words of 16 samples. This
document gives everything that is seen at the ports of ``frw_top`` and of
the slice partition ``frw_slice``, bit by bit, together with the rules that
a core must keep and the outcome wherever two requests meet on one
resource. The testbench and the reference model are written from it.

1. Conventions
==============

Every port is synchronous to the rising edge of ``clk``. A transfer on a
valid/ready port happens in a cycle in which both are high. Valid, once
raised, is held with its data until the transfer. Ready may rise and fall
freely. Samples are unsigned 10-bit values. In a bus of samples, sample
``i`` occupies bits ``10*i+9`` down to ``10*i``, and sample 0 is the
leftmost.

The planes are luma (Y), 64 by 64 samples a superblock, and the two chroma
planes (Cb, Cr), 32 by 32 each. A line word holds 16 horizontally adjacent
samples of one line of one plane. A superblock holds 256 luma words, 64 Cb
words and 64 Cr words, 384 words in all. Word column ``c`` of a line holds
samples ``16*c`` to ``16*c+15``.

2. Top-level ports
==================

The ports of ``frw_top`` are listed below. ``k`` runs from 0 to 7, west to
east.

==================  =========  =====  ==============  ===============================================
Port                Direction  Width  Edge            Function
==================  =========  =====  ==============  ===============================================
``clk``             in         1      south, middle   clock, 1.0 GHz
``rst_n``           in         1      south, middle   synchronous reset, active low
``core<k>_valid``   in         1      north           block offered by core k
``core<k>_ready``   out        1      north           block accepted from core k
``core<k>_data``    in         160    north           16 samples of one block (section 4)
``core<k>_tag``     in         16     north           block tag (section 4)
``out_valid``       out        1      south, middle   line word offered to the compressor
``out_ready``       in         1      south, middle   line word accepted by the compressor
``out_data``        out        160    south, middle   16 samples of one line word
``out_tag``         out        16     south, middle   word tag (section 6)
``scan_en``         in         1      south           scan shift enable, 0 in functional operation
``scan_in``         in         34     south           scan chain inputs
``scan_out``        out        34     south           scan chain outputs
==================  =========  =====  ==============  ===============================================

Scan chains ``4k`` to ``4k+3`` run through slice ``k``. Chains 32 and 33
run through the top's own registers. ``scan_en`` must be 0 whenever the
block is in functional use.

3. Reset
========

There is one clock domain and one reset. ``rst_n`` is sampled by a register
next to its pin and passes two more register stages before it reaches the
logic of every slice and every top unit, so the whole block enters and
leaves reset on the same edge, three cycles after the pin.

``rst_n`` must be held low for at least two cycles, because the
capturing registers of the seam and status links have no reset of their
own and are cleared by the launching side.

The internal reset takes effect on the fourth edge after ``rst_n`` falls at
the pin and ends on the fourth edge after it rises. ``core<k>_ready`` and
``out_valid`` come from registers, so they are low from the cycle after
the internal reset takes effect until the cycle after it ends. A block
transferred on a core port on the edge where the internal reset takes
effect is lost, and a word taken at the output on that edge is delivered.
While in reset every queue, strip, slot, credit and counter is emptied, and
the configuration registers return to their reset values. The SRAM contents
are not cleared, and no word of them is returned before it has been
written again. A core may hold ``valid`` high through reset, and may change
its data while ``ready`` is low in reset. The first transfer can happen in
the fourth cycle after ``rst_n`` rises at the pin.
A block that a core offered but that was not accepted before reset is not
taken, and a superblock that was partly received is lost: after reset each
core starts a new frame with its first superblock.

4. Core ports
=============

4.1 Block tag
-------------

Each transfer on a core port carries one block and a 16-bit tag.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
15:14    kind        0 pixel block, 1 seam block, 2 or 3 configuration beat
13:12    plane       0 Y, 1 Cb, 2 or 3 Cr
11:8     bx          pixel block: block column in the plane (Y 0 to 15, chroma 0 to 7)
7:4      by          pixel block: block row in the plane (Y 0 to 15, chroma 0 to 7)
11:6     line        seam block: first line covered (replaces bx and by)
3        last        pixel block: last block of the superblock; seam block: last seam block of the superblock
2:0      row         superblock row tag, the superblock row in the frame modulo 8
=======  ==========  ===========================================================

A configuration beat uses only kind; its other tag bits are ignored. A
seam block ignores bits 5:4, and the low bits of ``line`` that its plane
does not use (section 4.3).

4.2 Pixel blocks
----------------

A pixel block holds the 4x4 block at block column ``bx`` and block row
``by`` of its plane: bits ``40*j+39`` to ``40*j`` hold line ``4*by+j``,
samples ``4*bx`` to ``4*bx+3``, leftmost first. A core sends every block of
a superblock exactly once, in any order, and the block with ``last`` set
is the final one. Blocks of the next superblock may follow at once.

4.3 Seam blocks
---------------

The core to the right of a tile seam deblocks it and sends the corrected
samples on the left side of the seam as seam blocks through its own port.
They travel to the left neighbour's slice, which merges them into the
right-edge superblock of the same row. A seam lies only between two enabled
columns, so core 0 and a core whose left column is disabled send no seam
blocks.

=====  =======================  =========================================================
Plane  Samples covered          Layout of ``data``
=====  =======================  =========================================================
Y      x 56 to 63, lines        bits 79:0 line L, bits 159:80 line L+1; L = line with bit 0 cleared
       L and L+1
Cb,Cr  x 28 to 31, lines        bits ``40*j+39`` to ``40*j`` line L+j; L = line with bits 1:0 cleared
       L to L+3
=====  =======================  =========================================================

The seam of a superblock is 32 luma seam blocks and 8 of each chroma plane,
48 in all, sent in any order, and the one sent last has ``last`` set.
Sample positions not listed are never changed by a seam.

4.4 Configuration beats
-----------------------

Configuration arrives in-band on core 0's port. A configuration beat on any
other core's port is accepted and ignored. Each beat writes one register.

=========  ======  ========================================================
Bits       Field   Meaning
=========  ======  ========================================================
23:16      addr    register address (section 7)
15:0       value   value written; bits above the register's width are ignored
=========  ======  ========================================================

Other data bits are ignored.

4.5 Rules that a core keeps
---------------------------

The block relies on the following rules. The testbench's core model obeys
and checks each of them. In these rules a block is sent in the cycle of its
transfer.

1. Decode order. Within its tile a core sends superblocks in raster order,
   W superblocks a row, where W is its column's tile width.
2. Schedule. Core ``k+1`` runs W-1 superblocks behind core ``k``. A core
   that runs ahead is stalled (section 8.4).
3. Seam pacing. At most one seam block in any four consecutive cycles.
4. Seam order. A core sends the seam blocks of row ``r`` only after the
   left core has sent the last pixel block of its right-edge superblock of
   row ``r`` and after the core itself has sent the last pixel block of its
   own left-edge superblock of row ``r``.
5. Seam ahead of reuse. Before the first pixel block of its superblock
   ``n`` the core has sent every seam block of its own left seam for
   superblock ``n-2``. Without this rule a core that runs ahead can fill
   its slice with a pixel block that waits for a slot, while the seam
   blocks that would free that slot wait behind it on the same port.
6. Configuration window. Core 0 sends the configuration of frame ``N+1``
   only after every enabled core has had its first block of frame ``N``
   accepted, and before any core sends a block of frame ``N+1``.
7. A disabled column's core sends nothing, except that core 0 still sends
   configuration beats when column 0 is disabled. A column is enabled or
   disabled only between frames, under rule 6.
8. Seam deadline. The last seam block of row ``r`` is accepted on the
   right core's port within 700 cycles after the later of the two last
   pixel blocks beside that seam. The specification derives this figure
   from the slot reuse time. The deadline binds while every core keeps
   rule 2 and the output is not back-pressured. Otherwise a core can wait
   with a pixel block for a slot while its seam blocks queue behind it,
   and the seam is late by as much as the stall lasts.

9. Seam order. A core sends its seams in decode order: every seam block of
   row ``r`` before any seam block of row ``r+1``. Rules 4 and 5 alone would
   let the seam of row ``r+1`` go first, and with one-row frames and W = 1
   both slots carry the same row tag, so the tag cannot tell them apart.

In a frame with fewer than 7(W-1) superblocks a column, rules 2 and 6
meet: core 0 must then wait before it sends the next frame's
configuration, and is stalled as section 8.4 describes.

5. Slice ports
==============

The slice ``frw_slice`` is hardened once and placed eight times. Its ports
are listed below. Each link has one launching register and one capturing
register, with no logic between them, in the same cycle.

==================  =====  =====  ====  =============================================
Port                Dir    Width  Edge  Function
==================  =====  =====  ====  =============================================
``clk``             in     1      S     clock tap, middle of the south edge
``rst_n``           in     1      S     reset from the top's third stage
``core_valid``      in     1      N     core port, as at the top
``core_ready``      out    1      N     registered
``core_data``       in     160    N
``core_tag``        in     16     N
``seam_in_valid``   in     1      E     seam beat from slice k+1
``seam_in_data``    in     92     E     section 5.1
``seam_out_valid``  out    1      W     seam beat to slice k-1
``seam_out_data``   out    92     W
``stat_in_valid``   in     1      W     completion from slice k-1
``stat_in_data``    in     4      W     section 5.2
``stat_out_valid``  out    1      E     completion to slice k+1
``stat_out_data``   out    4      E
``sb_ready``        out    1      S     one-cycle pulse: the oldest unreported slot is complete
``sb_lines``        out    6      S     with ``sb_ready``: visible luma lines minus one
``rel_req``         in     1      S     read one line burst of the oldest released slot,
                                        at least 4 cycles after a luma request and 2
                                        after a chroma one, the first of a superblock
                                        from the cycle after its ``sb_ready``
``rel_plane``       in     2      S     with ``rel_req``: plane
``rel_line``        in     6      S     with ``rel_req``: line in the plane
``rel_last``        in     1      S     with ``rel_req``: last burst of the superblock
``ret_valid``       out    1      S     return word valid
``ret_data``        out    160    S     return word
``ret_tag``         out    13     S     section 5.3
``cfg_width``       in     4      S     pending tile width of this column, minus one,
                                        read in the second cycle after the cycle in which
                                        the first pixel block of a frame is accepted
``cfg_height``      in     13     S     pending frame height in lines, minus one, read
                                        with ``cfg_width``
``cfg_left``        in     1      S     pending: left neighbour present and enabled, read
                                        with ``cfg_width``
``cfg_right``       in     1      S     pending: right neighbour present and enabled,
                                        read with ``cfg_width``
``scan_en``         in     1      S     scan shift enable
``scan_in``         in     4      S     four chains
``scan_out``        out    4      S
==================  =====  =====  ====  =============================================

5.1 Seam beat
-------------

A seam beat carries one line's part of a seam block. The plan budgets the
link at 112 wires; the beat needs the 92 bits below, so 20 of those wires
are not used. The window of a beat follows from its plane alone, so the
beat carries no window position or sample mask.

=======  =======  =============================================================
Bits     Field    Meaning
=======  =======  =============================================================
91       last     last beat of the superblock's seam
90:88    row      superblock row tag
87:86    plane    0 Y, 1 Cb, 2 Cr
85:80    line     line in the plane
79:0     samples  eight samples, leftmost first
=======  =======  =============================================================

A seam block leaves on ``seam_out`` as one beat a line, in line order. A
luma seam block gives two beats, which write samples 56 to 63 of their line
(word 3, samples 8 to 15). A chroma seam block gives four beats, with the
four samples in bits 79:40 and zero in bits 39:0, which write samples 28 to
31 of their line (word 1, samples 12 to 15).

5.2 Completion
--------------

A slice returns one completion on ``stat_out`` for each seam beat that it
has written into its banks. Completions are also the seam link's credits.
A sender holds one credit for each entry of the receiver's FIFO, 32 at
``BANKS`` = 4 and 64 at 3, 5 and 6, and sends a beat only while it holds
one. A completion on the ``stat_in`` pins in cycle ``c`` gives a beat with
that credit on ``seam_out`` in cycle ``c+3``. While it holds a credit and
has a beat to send, the sender launches one every cycle, with no idle cycle
between the last beat of a seam block and the first beat of the next. A
chroma seam block therefore takes exactly the four cycles that rule 3 of
section 4.5 allows it. The credits cover the credit loop and the longest
wait at the head of the receive FIFO, so seam blocks at the pacing limit
never wait in the ingress.

====  =====  ==========================================
Bits  Field  Meaning
====  =====  ==========================================
3     last   the completed beat had ``last`` set
2:0   row    the completed beat's row tag
====  =====  ==========================================

Completions leave in beat order. A beat's completion is sent only once the
beat is in the banks and every older beat's completion has been sent, so
the completion with ``last`` set follows every beat of its seam into the
banks. A completion with ``last`` set, on arriving at ``stat_in``, marks as done
the left seam of the receiving slice's own oldest slot whose left seam is
still open and whose row tag equals the completion's. The row tag alone
would not do, because with W of 2 or more both slots carry the same row
tag. In the same way a seam beat goes to the receiving slice's oldest slot
that needs its right seam, has not yet taken the last beat of it, and
carries the beat's row tag.

5.3 Return tag
--------------

``ret_tag`` travels with ``ret_data``. The top adds the column. While
``ret_valid`` is low, ``ret_data`` and ``ret_tag`` are don't-care, and the
top's pair stations gate them with ``ret_valid``.

=====  ============  ==============================================
Bits   Field         Meaning
=====  ============  ==============================================
12     frame_last    last word of the column's frame
11     frame_first   first word of the column's frame
10     sb_last       last word of the superblock
9:8    plane
7:2    line
1:0    word          word column in the line
=====  ============  ==============================================

6. Output port
==============

``out_valid`` and ``out_data`` come from a register and are held until
``out_ready``. ``out_ready`` may be low for any number of cycles.

======  ============  =================================================
Bits    Field         Meaning
======  ============  =================================================
15      frame_last    last word of this column's frame
14      frame_first   first word of this column's frame
13      sb_last       last word of the superblock
12:10   column        tile column, equal to the core and slice index
9:8     plane         0 Y, 1 Cb, 2 Cr
7:2     line          line in the plane
1:0     word          word column in the line
======  ============  =================================================

Within a superblock the words leave in the order luma lines from the top,
then Cb lines, then Cr lines, each line from word 0 up. Lines below the
bottom of the frame are not sent: a superblock of the last row sends
``V`` luma lines and ``ceil(V/2)`` lines of each chroma plane, where ``V``
is the number of its luma lines that lie inside the frame. Superblocks of
one column leave in decode order. Line bursts of different columns
interleave, one burst at a time, round-robin from the column after the
last one served. When that column's next burst does not fit the free room
of the output stage, grants wait until it does, and no column is skipped.
The order within each column is fixed, but the order between columns can
depend on ``out_ready``, because a column that becomes ready while the
grants wait for room is served at a different place in the round-robin.

7. Configuration registers
==========================

The decoder writes each register into a pending copy. Each column reads
the pending copy on its ``cfg_`` pins in the second cycle after the cycle
in which its ingress accepts the first pixel block of its own next frame,
and keeps it for that frame. A configuration beat accepted on core 0 in
cycle ``t`` is in the pending copy from cycle ``t+2``, so a pixel block that
follows it directly already sees it. Loading at acceptance, and not when the
slot opens later, matters because that block can wait in the ingress for a
busy slot while core 0 legally sends the following frame's
configuration. The pending copy of the neighbour enables is taken from the
column enable register, so each column judges its neighbours by the copy
that it loaded itself.

=======  ================  =====  ========  ==============================================
Address  Name              Width  Reset     Function
=======  ================  =====  ========  ==============================================
0x00     COLUMN_ENABLE     8      0xFF      bit k enables column k
0x01     FRAME_HEIGHT      13     4319      frame height in luma lines, minus one
0x08+k   TILE_WIDTH_k      4      0         tile width W of column k in superblocks, minus one
=======  ================  =====  ========  ==============================================

Writes to other addresses are ignored. A frame has
``ceil((FRAME_HEIGHT+1)/64)`` superblock rows. A column's frame ends with
the last superblock of its last row; the next slot that opens starts its
next frame.

8. Operation and ordering
=========================

8.1 Slots and completion
------------------------

Each slice has two slots. Superblock ``n`` of a column uses slot ``n mod
2``. A slot opens when the first pixel block of its superblock reaches the
gather buffer, and the slot then latches its frame position, its visible
line count and two seam-needed flags. The left seam is needed only by the
first superblock of a tile row where the column's loaded copy (section 7)
has ``cfg_left`` set, and the right seam only by the last superblock of a
tile row where it has ``cfg_right`` set.

A slot is complete when its core writes are all in the banks (the last
block has been taken and its flush written), the right seam is merged if
needed, and the left seam completion has arrived if needed. Complete slots
raise ``sb_ready`` one at a time in decode order, with ``sb_lines``. Every
bank write of a superblock is therefore clocked no later than the edge on
which its ``sb_ready`` rises, and the slot takes no bank write after that
edge until it is freed.

8.2 Release and read-out
------------------------

The sequencer counts ready superblocks for each column. It grants one line
burst at a time, 4 words for a luma line and 2 for a chroma line, only
while the output stage has room for the whole burst. The output stage
holds 17 words, 16 in its FIFO and one in the port register, so the
sequencer starts with 17 credits, spends a burst's length on each grant
and gets one back for each word that leaves the port. Grants follow each
other exactly one burst length apart, and no grant cycle is idle while a
column is ready and room remains. The reader of the slice reads the burst
one word a cycle from the oldest released slot into its ``ret_``
register. After the last word of the burst with ``rel_last`` set, the slot
is free from the cycle after that word's SRAM read is clocked.

At ``BANKS`` = 4, the time from the acceptance of a superblock's last pixel
block to ``sb_ready`` is 8 cycles when that block completes its strip, no
masked strip of the superblock remains to flush and no burst is being
read, so the first output word follows that acceptance by 15 cycles. Each
masked strip still to flush adds up to three cycles. At other values of
``BANKS`` a strip can have two or more of its words in one bank, and each
further word of a strip in one bank adds a cycle.

The release latency is counted from the cycle in which the slice's
``sb_ready`` register is high (cycle 0). The grant is registered at cycle
1, the slice registers ``rel_req`` at cycle 2, the SRAM is clocked at cycle
3, the word is in the ``ret_`` register at cycle 4, in the pair station at
5, in the half station at 6 and in the output port register at 7, when the
output FIFO is empty and ``out_ready`` is high. The limit is 8 cycles.

8.3 Requests that meet
----------------------

The table below gives the outcome wherever two requests can meet on one
word, slot or port.

=====================================  ===========================================================
Requests                               Outcome
=====================================  ===========================================================
Two blocks on one line word            Each writes only its own samples; the order is free.
Gather and seam write to one word      Cannot meet: a seam beat waits until its slot's core
                                       writes are all in the banks, so the seam samples win.
Seam merge and the core's next         Different slots and so different addresses; the order is free.
superblock
Reader and merge on one bank           The reader takes the bank; the merge waits in its
                                       register and its read-back is bypassed from any
                                       write still in flight to the same word.
Reader and merge on one word           Cannot meet: a slot is read only once complete.
Pixel block of superblock ``n+2``      Waits in the ingress until slot ``n mod 2`` is free; the
before slot ``n mod 2`` is free        core sees ``ready`` low.
Seam beat for a superblock not yet     Waits at the head of the receive FIFO until that
present or not complete                superblock's core writes are all in the banks.
Configuration beat in mid-frame        Written to the pending copy; each column uses it from the
                                       start of its own next frame.
Configuration beat and pixel block     Core 0's beats are taken in order; a configuration beat
of core 0                              takes effect for a frame whose first block follows it.
Grants of two columns in one cycle     Round-robin from the column after the last one served;
                                       a column without room is waited for, never skipped.
Release and ``out_ready`` low          Grants stop when the FIFO has no room for a burst;
                                       no word is lost or repeated.
Reset in mid-traffic                   Section 3.
=====================================  ===========================================================

8.4 Stalls
----------

With every core on the schedule of rule 2, one pixel block every 10 cycles
and ``out_ready`` always high, no core sees ``ready`` low. A core that runs
ahead of the schedule finds both of its slots waiting for seams and is
stalled until the seams arrive. A core that runs behind the schedule stalls
its left neighbour in the same way, since the neighbour's right-edge
superblocks wait for its seam. Rule 5 keeps such a stall from becoming a
deadlock.
