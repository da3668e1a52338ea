.. ==========================================================================
.. protocol_model.rst  Murphi models of the slot and seam protocol
.. ==========================================================================

==================================
Nyasa-FRW protocol model
==================================

The completion, seam, credit and slot-reuse protocol of the slice is checked
in two Murphi models before the RTL of ``frw_scoreboard``, ``frw_seam_rx``,
``frw_seam_tx`` and ``frw_reader`` is written. The message model follows
every message between two neighbouring slices. The pipeline model follows
the merge and reader of one bank cycle by cycle. Both are checked with Rumur
2025.02.02, whose generated C is compiled with ``cc -O2 -mcx16`` and run
with four threads. ``scripts/run_models.sh`` builds and runs every variant
under ``build/model/`` and is called by ``make model``, outside CI. It
exits non-zero when a model reports an error that it should not, or when a
variant that must fail does not.

1. Message model
================

1.1 Contents
------------

``model/murphi/frw_messages.m`` holds two columns. Column 0 is the left
tile and column 1 the right tile, so core 1 deblocks the seam between them:
its seam blocks travel from slice 1 to slice 0 and the completions travel
back. Slice 0 has no left neighbour and slice 1 no right neighbour. Each
unit below is modelled by the messages it takes and sends, and a message
that its state does not expect is an error.

===================  ==============================================================
Unit                 Modelled behaviour
===================  ==============================================================
Core                 free-running; keeps rules 1, 4 and 5 of the interface
                     specification, section 4.5, and sends its seams in row order
Ingress              in-order skid buffer; a pixel block opening superblock
                     ``n`` waits until slot ``n mod 2`` is free
Gather buffer        one strip per pixel block; any open strip may leave at any
                     time (full strip, eviction or flush)
Merge                gather and seam writes land in any order
Seam forwarder       splits a seam block into beats of a row tag and a last
                     flag, one credit per beat
Seam receiver        in-order FIFO; issue and retirement as in section 4
Scoreboard           core done, seam flags, age, ``sb_ready`` in decode order
Sequencer, reader    line bursts of any ready superblock of either column; the
                     burst with ``rel_last`` frees the slot
===================  ==============================================================

The model is cut down to the sizes below. They are the smallest at which a
pixel block can wait for a slot, a seam beat can wait for its superblock,
the receive FIFO can fill and two beats of one seam can be written out of
order. Frame, configuration and reset are not modelled. A run ends when
every superblock has been read out, and then starts again.

==========================  =========  ==================
Quantity                    Design     Model
==========================  =========  ==================
Slices, slots per slice     8, 2       2, 2
Tile width W                1 to 16    1 and 2
Superblocks per column      one frame  4
Pixel blocks a superblock   384        2
Seam beats a superblock     128        2 (one seam block)
Credits, receive entries    32         2
Ingress entries             2          2
Line bursts a superblock    128        2
==========================  =========  ==================

1.2 Checks
----------

Each check below is an assertion at the event named, an invariant of every
state, or a liveness property.

===========  ==================================================================
Class        Check
===========  ==================================================================
Ownership    a core or seam write lands only in the slot of its own superblock,
             and only while the slot is open; the reader reads only a reported
             slot with no write in flight
Data         a seam beat goes to the merge only after its superblock's core
             writes are all in the banks; a reported slot has every core and
             seam write merged
Order        slots are read out in decode order; a seam beat is given to the
             right-edge superblock of its row; a completion marks the slot of
             the left-edge superblock of its row
Credits      credits held plus receive entries plus completions in flight
             equal the credit count; no beat meets a full FIFO
Deadlock     no state without a successor; from every state a state is
             reachable in which every superblock has been read out
===========  ==================================================================

Six cover properties must each be reached, or the run fails: a full
receive FIFO, a pixel block waiting for its slot, a seam beat waiting for
its superblock, a younger slot complete before the older one is reported,
both slots of slice 1 waiting for a left seam (W of 1 only), and two beats
of one seam written out of order.

2. Pipeline model
=================

``model/murphi/frw_pipeline.m`` is a cycle model of ``frw_merge`` and the
reader on one bank. One rule firing is one clock cycle, and the inputs of a
cycle are whether the reader takes the bank, which word it reads and which
request is offered to the merge. A request is a word address, a sample mask
and the new samples. A plain write has a full mask and needs no read.

The merge holds the three registers below. Every request passes through all
three in order, and a plain write only skips the SRAM read.

==========  ====================================  ===========================================
Register    Holds                                 Moves on when
==========  ====================================  ===========================================
input       an accepted gather or seam request    read-back is empty or moves in the same
                                                  cycle; a masked request also needs the bank
                                                  for its read
read-back   the request and the SRAM word read    write-back is empty or is written in the
                                                  same cycle
write-back  the merged word                       the bank is free of the reader
==========  ====================================  ===========================================

The bank serves one access a cycle, in this order of priority: the reader,
then the write-back, then the read of a masked request. When the read-back
moves into the write-back and the write-back holds the same word, the merge
takes the write-back's samples in place of the SRAM word. This bypass is
the only one. It is enough because a masked read is clocked only when the
write-back is empty, so the only older write to the same word that the read
can miss is the one in the read-back register at that time, which is in the
write-back register when the newer request merges. The SRAM output is valid
only in the cycle after the read, so the read-back register captures it
when the move to the write-back has to wait.

The model has two words of two one-bit samples. Every accepted request
updates a reference copy in acceptance order. The reader may take the bank
in up to four consecutive cycles and reads only words with no write in
flight, as the scoreboard guarantees. The checks are: the reader never
loses a cycle, every word written and every word read equals the reference,
a word with no write in flight holds its reference value (no write lost),
and from every state the pipeline can drain. Four cover properties must be
reached: read-back and write-back on the same word, all three registers on
the same word, a write-back waiting through the longest reader run, and a
plain write behind a masked write to the same word.

With bursts back to back and the words of each luma and chroma line in
different banks, a bank sees at most two reader cycles in a row. The
model's bound of four is therefore not tight. Data correctness does not
depend on it, only progress does.

3. Results
==========

The variants below were run by ``scripts/run_models.sh``. Times are the
checker's own run time, with liveness, and exclude generation and
compilation, and come from one run. The whole script took 4 minutes
8 seconds.

================================  ===========================  ===================================  =========  ==========  =====
Variant                           Constants changed            Result                               States     Rules       Time
================================  ===========================  ===================================  =========  ==========  =====
``messages_w1``                   W = 1                        no error                             2,864,667  17,593,323  93 s
``messages_w2``                   W = 2                        no error                             1,166,697  6,740,128   38 s
``messages_w1_no_rule5``          W = 1, rule 5 not kept       deadlock, as expected                --         --          2 s
``messages_w2_no_rule5``          W = 2, rule 5 not kept       deadlock, as expected                --         --          4 s
``messages_w1_seams_unordered``   W = 1, seams in any order    beat given to the wrong superblock   --         --          0 s
``messages_w1_retire_unordered``  W = 1, retire when written   seam write into a complete slot      --         --          0 s
``pipeline``                      none                         no error                             245,072    5,693,776   40 s
``pipeline_no_bypass``            no bypass                    merged word differs from reference   --         --          0 s
================================  ===========================  ===================================  =========  ==========  =====

4. Protocol decisions
=====================

The models fix the decisions below, which the RTL follows.

1. Core done. A slot's core writes are done when its last pixel block has
   been taken, every strip of its superblock has left the gather buffer and
   a count of its gather writes in flight is zero. The count is kept for
   each slot, because the next superblock writes into the other slot at the
   same time and the four merges finish out of order.
2. Slot open. The slot opens when the first pixel block of its superblock
   reaches the gather buffer. It latches its row tag and its seam-needed
   flags then, and an age bit records which of the two slots opened first.
3. Report order. ``sb_ready`` reports only the oldest unreported slot. With
   W of 2 the right column's second superblock of a row completes before
   the first, which waits for its left seam, and must wait for it.
4. Slot free. A slot is free from the cycle after the SRAM read of the last
   word of the burst with ``rel_last``. The first pixel block of superblock
   ``n+2`` may open it then.
5. Seam issue. The receive FIFO gives its beats to the merge in arrival
   order. The oldest beat not yet issued goes to the oldest slot that needs
   its right seam, has not yet had the last beat of that seam issued and
   carries the beat's row tag, once that slot's core writes are done.
   Otherwise it waits. The slot is marked when its last beat is issued, so
   that the next seam's beats go to the next slot. The model's beat carries
   only a row tag and a last flag. The 92-bit beat of the interface
   specification, section 5.1, adds its plane, line and samples, which
   choose the word and not the slot.
6. Retirement and completion. A beat's credit and completion return only
   once the beat is written into the bank and every older beat's
   completion has been sent. The right seam of the slot is done when the
   completion of its last beat is sent. Completions therefore leave in beat
   order, and the one with ``last`` set follows every beat of its seam into
   the banks. The RTL reaches the same order on the link by another route:
   ``frw_seam_rx`` returns one completion for each beat written, in any
   order within a seam, and issues the seam's last beat alone, after every
   other beat of the seam has completed. The completions of a seam other
   than the last are alike (same row tag, ``last`` clear), so the link
   carries the same sequence as with in-order retirement. This exact scheme
   was not itself model-checked. The model checks in-order retirement.
7. Left seam. A completion with ``last`` set marks the oldest slot that
   needs its left seam, does not have it and carries the completion's row
   tag. Such a slot must exist.
8. Row tags. The model chooses the slot of a beat or a completion by age
   alone and checks it against the superblock the message belongs to. In
   every state reached the oldest qualifying slot carried the message's own
   row tag, so the condition of the interface specification, section 5.2,
   that the row tags be equal never changes the choice. The RTL applies
   that condition and asserts it in ``frw_seam_rx`` and
   ``frw_scoreboard``. Row tags alone
   cannot choose, because with a frame of one superblock row and W of 1
   both slots carry the same tag.
9. Credits. The forwarder holds one credit for each receive entry, 32 at
   ``BANKS`` = 4 in the design and 2 in the model, and sends a beat only
   while it holds one. Credits held, beats not yet completed (on the link,
   in the FIFO or in the merge) and completions on their way always add up
   to that number.

5. Findings
===========

Rule 5 of the interface specification, section 4.5, is needed at W of 1
and 2. Without it the port deadlocks as the interface specification
predicts: a pixel block waiting for a slot holds the seam block behind it,
and the left column stops too, because its own slot waits for that seam.

Rules 4 and 5 do not put a core's seams in row order. At W of 1 a core may
send the seam of row ``r+1`` before that of row ``r``, since both are
allowed once its superblock ``r+1`` has been sent and rule 5 asks for row
``r`` only before superblock ``r+2``. The receiver then writes row ``r+1``'s
seam into row ``r``'s superblock. Rule 9 of section 4.5 (seam order) closes
this case, and the model keeps it. At W of 2 or more rules 4 and 5 already
imply it.

A completion sent as soon as its beat is written can overtake an older
beat of the same seam whose bank is busy. The slot is then reported while
that beat is still in the merge, and the beat lands in a complete slot,
which may already be read out. Decision 6 removes this. The RTL's form of
it, the last beat issued alone, is checked by the testbench and not by the
model (section 7).

The read-back bypass is needed even without a reader cycle. Two masked
writes to one word in consecutive cycles lose the first write's samples
when the second read is clocked while the first is moving into the
write-back register.

6. Counterexamples as tests
===========================

Each counterexample becomes a test of the top-level testbench. The table
gives the stimulus and the outcome that the test checks.

===========================  ===============================================================  ==========================================================
Test                         Stimulus                                                          Checked outcome
===========================  ===============================================================  ==========================================================
Rule 5 at its limit          W = 1; core k+1 runs ahead and sends superblocks 0 and 1, then   core k+1 stalls until the completion of row 0 frees slot
                             the last seam block of row 0 in the cycle before the first       0; no deadlock; every word matches the reference model
                             pixel block of superblock 2
Two seams in the FIFO        W = 1; core k+1 sends the seams of rows r and r+1 back to back    each seam lands in its own row's superblock; the row tag
                             while slice k still holds both right-edge superblocks             assertions never fire
Seam beat behind a burst     W = 1; slice k reads out superblock n-1 in back-to-back luma      ``sb_ready`` of superblock n follows the write of its last
                             bursts while the seam of superblock n arrives at one beat a       outstanding seam beat; its output words hold every seam
                             cycle, so that one bank of the seam is held by the reader         sample
Same word twice              blocks on consecutive cycles in coding-unit order with            the line word holds both halves, with and without reader
                             interleaved chroma, so that a chroma strip is evicted half        bursts on that bank
                             full, reopened and written again as soon as the gather
                             buffer allows, once with no release and once during
                             back-to-back bursts
Write-back through a burst   a masked gather write whose write-back meets two consecutive     no reader word is late; the merged word is written after
                             reader cycles on its bank (the last word of one luma burst and   the burst and read back correctly
                             the first of the next)
===========================  ===============================================================  ==========================================================

7. What the models leave out
============================

The message model leaves out frames, configuration, reset, the core's
pacing and schedule (rules 2 and 3, so every schedule is covered), the
output FIFO credit and the round-robin order between columns, which it
replaces by any order. Row tags are not limited to three bits, so two
slots never share a tag in the model, and the case of repeated tags rests
on the age order of decision 8. The model retires beats in order and
does not contain the RTL's scheme of decision 6, in which the last beat of
a seam is issued alone. The pipeline model covers one bank
and leaves out the bank map, the gather buffer's strip logic and the
``ret_`` register timing. Neither model covers the timing of the one-cycle
links beyond their order.
