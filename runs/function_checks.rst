.. ==========================================================================
.. function_checks.rst  Record of the testbench, coverage and mutant runs
.. ==========================================================================

=============================================
Function checks: testbench, coverage, mutants
=============================================

1. Runs
=======

Run F1 is ``make check`` in a fresh clone of commit 9bd9439, which ran
``signoff run --only lock,design,bench,coverage,mutants`` on both levels.
Run F2 is commit 4dfa6d4, which adds the cases of section 2, with the
commands below at 4 threads. The slice is tested where it stands, through
the top's testbench, with ``u_slice_3`` as the named instance. Run F3 is
commit 5a17a82, which adds the slot completion check of section 4, with
the third command at 3 threads.

::

   signoff run signoff/frw_slice.toml --only bench,coverage,mutants --out build/so-slice-fn -j 4
   signoff run signoff/frw_top.toml --only bench,coverage,mutants --out build/so-top-fn -j 4
   signoff run signoff/frw_slice.toml --only design,bench,coverage,mutants --out build/so-f3 -j 3

The results of the three runs are given below.

===  =======  =========  ===========  ==========  ===============  ========================  =========
Run  Level    Bench      Lines        Branches    Mutants (30)     Control mutants (20)      Survivors
===  =======  =========  ===========  ==========  ===============  ========================  =========
F1   slice    11 of 11   99.6%        99.5%       86.7%            100%                      4
F1   top      11 of 11   99.7%        99.6%       96.7%            100%                      1
F2   slice    11 of 11   99.6%        99.5%       86.7%            100%                      4
F2   top      11 of 11   99.7%        99.7%       96.7%            100%                      1
F3   slice    11 of 11   99.6%        99.5%       90.0%            100%                      3
===  =======  =========  ===========  ==========  ===============  ========================  =========

In F2 the bench, coverage and mutant checks took 70 s, 77 s and 291 s at
the slice and 78 s, 80 s and 554 s at the top. Both levels end with
``SIGNOFF PARTIAL``, 3 passed. The survivors are the same mutants as in
F1. The top's branch figure in F2 is 306 of 307, 99.674%.

In F3 the mutant figure counts the extra bench of section 4. Sign-off
notes that the main bench alone catches 86.7% (26 of 30), which is the
figure that binds at a release. The design, coverage, bench and mutant
checks took 6 s, 111 s, 117 s and 391 s at 3 threads on the shared
machine, and the run ended with ``SIGNOFF PARTIAL``, 4 passed.

The workload run prints ``FIGURE out_words_per_cycle 0.828`` and
``FIGURE core_stall_cycles 0``, and the latency run prints
``FIGURE release_latency_cycles 15``.

2. Reset and configuration cases
================================

The reset run ends with a reset at the two-cycle minimum of the interface
specification, section 3. It cuts a phase in which columns 0 and 1 have
two superblock rows, on the edge where core 1's port takes a seam block of
row 1, so that a beat of that block is on the seam link when the internal
reset takes effect. No slot carries row tag 1 after the reset, so a beat
left in slice 0's receive FIFO blocks it. Every core holds a beat through
the reset, core 0 the frame height, and all eight must be taken in the
first cycle after it. The frame that follows is checked word by word, and
it comes out wrong if the height write is lost.

The directed_d run ends with ``config_edge``. Cores 0 and 7 wait at each
frame boundary until the output has drained, and core 0 then sends the
next frame's register writes, the last of them the frame height and then
``TILE_WIDTH_7``. The testbench checks that the first blocks of both cores
are taken in the cycle after the last write (rule 6 and section 7 of the
interface specification), and checks every word of the frames. The
reference model agrees with the traces of both runs
(``tests/test_model.py``).

Each case was run on faulted copies of the RTL, and
``tests/test_bench_cases.py`` repeats the first two rows of the table
below. It requires the faulted run to fail after the phases before the new
case have passed.

=============================================  ===========================================================
Fault                                          Result
=============================================  ===========================================================
``seam_out_valid`` of ``frw_seam_tx`` without  reset run fails in the new case (``no_fifo_overflow`` in
reset                                          ``u_slice_0.u_seam_rx``); every run passed before it
Column 7 takes a tile width write two cycles   directed_d fails in ``config_edge``; reset and directed_c
late                                           also fail
Every pending copy one cycle late              every run passes: the column loads its copy in cycle
                                               ``t+3``, one cycle after the specification's ``t+2``, so
                                               the delay is not seen at the ports
=============================================  ===========================================================

Run alone, ``config_edge`` takes 5,177 cycles and 0.12 s, and the cut phase
with the minimum reset 8,037 cycles and 0.20 s (least user time of five
runs on the shared machine). Each adds about as much to every repeat of
the reset and directed_d runs in the mutant checks. Sign-off gives 17.3 s
for all eleven runs at the slice and 19.1 s at the top.

3. Survivors
============

The first mutant runs left four survivors at each level. The seams run was
added for them. It gives one-row frames in which a slot's left-seam
completion arrives while the older slot still waits for its right seam,
and a seam at the pacing limit into a slice whose core writes are still
flushing, so that the sender runs out of credits. It catches the two top
survivors in ``frw_scoreboard`` (``left_open[0]`` stuck at 1) and
``frw_seam_tx`` (``credits[3]`` stuck at 1). Each remaining survivor was
applied by hand to a scratch copy of the RTL and run against every bench
run. The table gives what was found.

=========================================  ======================================================
Mutant                                     Finding
=========================================  ======================================================
``frw_scoreboard`` ``busy[1]`` stuck at 0  Not equivalent. It changes only when slot 1
                                           counts as complete, within the latency that the
                                           specification allows (section 3.1). Caught in F3
                                           by the slot completion check (section 4).
``frw_merge`` bank 3 bypass data bit 53    No run reaches it: a probe saw the bypass change no
                                           merged word in any run. Two masked writes to one word
                                           in consecutive cycles need two strips of one word in
                                           a row, and the gather puts another strip's write
                                           between them.
``frw_gather`` age bit of strip 1          Changes only which strip is evicted, which the
                                           specification leaves free; every word stays right and
                                           one run takes 8 cycles less.
``frw_scoreboard`` reset of                Equivalent: the flag is read only while the slot is
``right_merged[1]``                        occupied, and opening the slot clears it.
``frw_seam_tx`` in slice 0                 No legal stimulus reaches it: core 0 has no left
                                           neighbour and sends no seam blocks.
=========================================  ======================================================

The Murphi pipeline model shows that the bypass is needed for two masked
writes to one word in consecutive cycles, so the bypass stays although no
testbench run reaches it.

3.1 Slot 1 busy stuck at 0
--------------------------

``busy[1]`` holds back core done of slot 1 while any bank's merge still
holds a write of slot 1. Stuck at 0, core done follows the flush alone, so
slot 1 counts as complete while the last masked strip of its flush is
still in the merge. ``sb_ready`` can then rise early, and seam beats for
slot 1 can leave the receive FIFO early. The mutant was applied to a
scratch copy of the RTL with probes beside it and run on the testbench of
F2. The table gives what it changed, summed over the eight slices.

==============  ===========  ===========  ========  ==========  ============  ===========
Run             Early        Most cycles  Early     Early seam  Output words  Burst order
                completions  early        sb_ready  beats       moved         changed
==============  ===========  ===========  ========  ==========  ============  ===========
workload        24           2            0         42          0             no
latency         0            0            0         0           0             no
backpressure    18           2            1         2           0             no
reset           17           4            1         0           0             no
directed_a      23           3            0         25          0             no
directed_b      44           3            4         17          1,152         no
directed_c      52           2            0         3           2,448         yes
directed_d      38           3            0         17          9,664         yes
seams           2            2            0         2           768           no
random, seed 1  2            1            1         1           0             no
random, seed 2  66           4            24        21          42,955        yes
==============  ===========  ===========  ========  ==========  ============  ===========

Every run passes, and no word is wrong. A seam beat that leaves early
enters the bank's merge behind the flush write to the same word, and the
merge keeps its writes in order and bypasses the read-back from a
write-back in flight. With three writes waiting in one bank's merge, the
first read of the slot is clocked three cycles after the last of them
when the reader leaves the bank free. Each cycle in which the reader takes
the bank delays that write by one, and the reader's bursts leave each bank
free in most cycles. No proof covers every case.

The mutant is not equivalent. It moves ``sb_ready`` by up to four cycles,
which moves output words and, where columns compete for grants, the order
of their bursts. In random seed 2 the timing then changes the bench's
random draws, and the stimulus itself differs from the design's run. The
interface specification, section 8.2, bounds a masked flush only from
above, at up to three cycles for each masked strip, and the mutant stays
inside that bound. In a scratch phase of lone superblocks sent in
coding-unit order, which end with four masked strips, the first word of a
slot 1 superblock follows its last block by 18 cycles in the design and
16 in the mutant, against a limit of 27. No
check at the ports can reject the mutant unless the specification gives
that latency exactly, so it takes a check inside the slices (section 4).

3.2 Survivors of runs S32 and T24
---------------------------------

The mutant runs of the signed-off slice and top (runs S32 and T24) drew
three slice survivors and one top survivor, all among those above. The
top draws none of the three slice mutants, since its draw names other
lines. Each was read again from the RTL, and sign-off's own mutated
netlists were simulated on all 11 bench runs from two start states with
every output port of each slice and of the top compared on every clock
edge (66 slice and 22 top comparisons, in scratch benches that are not
kept). No output differed, and every run passed. The eviction choice of
the age-bit mutant never changed, so the shorter run found above for it
was not seen with this RTL. The table gives the reason for each.

=========================================  ======================================================
Mutant                                     Reason that no output changes
=========================================  ======================================================
``frw_gather.sv:161``, age bit of strip 1  Under any input. The age bits choose only the strip
(slice mutant 25)                          to evict, with all four strips valid. The inverted
                                           bit can make strip 1 look older than strip 0 only
                                           when strip 0 is the oldest, and the eviction then
                                           takes the lowest index, strip 0, as before. Over the
                                           runs, 58,612 evictions saw the bit wrong and none
                                           chose another strip.
``frw_scoreboard.sv:183``, reset of        Under any input. ``right_merged`` is read only with
``right_merged[1]`` (slice mutant 27)      ``occupied[1]``, which reset clears, and the edge
                                           that opens slot 1 clears the flag in both designs.
``frw_merge.sv:120``, bypass data bit 53   Under legal input. The bypass needs two writes of
(slice mutant 13)                          one word in consecutive bank writes. Every strip
                                           that leaves the gather writes one word to each bank,
                                           seam writes start only after the slot's core writes
                                           have landed, and the two slots use different
                                           addresses. The bypass fired in none of the runs. A
                                           scratch bench that sends a luma seam block twice
                                           fires it and changes the output in 3 of 5 runs, but
                                           the interface specification gives no outcome for
                                           two seam blocks on one line word.
``frw_seam_tx.sv:53`` in ``u_slice_0``     Under legal input. Slice 0's seam sender takes a
(top mutant 3)                             block only if core 0 sends a seam block, which
                                           section 4.3 of the interface specification excludes.
=========================================  ======================================================

Sign-off's proofs of mutants 25 and 27 stopped at ABC's limit of 8
frames undecided, and for mutant 13 ABC found a difference at frame 106
with unconstrained inputs, so all four stand as survivors. The reasoning
above is no proof that sign-off accepts. The bench also never exercises
the merge's read-back bypass (finding M3 of the design review), which
only the Murphi pipeline model covers. With the bench unchanged, the
mutant runs of these checks (``signoff run --only
design,bench,coverage,mutants`` at 4 threads) caught 27 of 30 drawn
mutants and 20 of 20 in control logic at the slice (one proved
equivalent), and 29 of 30 and 20 of 20 at the top, with 13.1 s of bench
simulation at each level.

3.3 Survivors of runs S34 and T31
---------------------------------

The mutant runs of the sign-offs of runs S34 and T31 draw from the RTL
with the 32-entry receive FIFO. The first sign-off of run T31 left two top
survivors in slice logic, and the seams run was given a phase for one of
them:

===============================================  ===================================================
Mutant                                           Finding
===============================================  ===================================================
``frw_seam_rx.sv:89``, ``head[90]`` stuck at 0   No phase had a frame of more than three superblock
in ``u_slice_1`` (top mutant 3)                  rows, so bit 2 of the row tag was never 1. The
                                                 seams run's phase ``seam_rows`` sends a frame of
                                                 five rows on the workload's schedule (22,540
                                                 cycles, no stall). With the bit held at 0 in every
                                                 slice the run fails in that phase, its forwarders
                                                 out of credits at cycle 37,069
                                                 (``tests/test_bench_cases.py``, case
                                                 ``seam_row_bit_2``), and the second sign-off of
                                                 run T31 caught the mutant.
``frw_seam_tx.sv:54``, ``launch & final_beat``   Under legal input no output changes, as in section
stuck at 0 in ``u_slice_0`` (top mutant 4)       3.2: slice 0's forwarder takes a block only if
                                                 core 0 sends a seam block. The same fault in every
                                                 slice fails the workload run (cores 1 to 7 held
                                                 from cycle 3,995) and the seams run.
``frw_seam_tx.sv:52``, ``beat[1]`` stuck at 0    Equivalent. A luma seam block leaves in two beats,
in ``beat == 2'd1`` in ``u_slice_2`` (top        so while one is held its beat count is 0 or 1, and
mutant 21 of the sign-off on commit 4fbfac2)     the compare's result is read only while a block is
                                                 held. ``tests/test_seam_tx_equivalence.py`` proves
                                                 the faulted forwarder equal to the RTL by Yosys's
                                                 temporal induction (length 1, every register and
                                                 ``block_ready``, at 32 and 64 credits), and finds
                                                 the cycle at which the copies part when bit 0 of
                                                 the count is held at 0 instead.
===============================================  ===================================================

The slice's run draws survivors 13, 26 and 28 at the lines of the three
slice survivors of section 3.2: the merge's bypass data bit 53, the age
order of strip 1 (``written[1]`` inverted in the condition that makes a
newly written strip the youngest) and the reset of ``right_merged[1]``.
The age order only chooses which valid strip a full gather evicts, which
the specification leaves free, and every evicted strip is flushed with its
mask, so no output word can change. The simulations of section 3.2 with
every port compared were not repeated on this RTL.

===========================  ==================  ==================  =========================
Run                          Mutants (30)        Control (20)        Survivors
===========================  ==================  ==================  =========================
S34, slice, commit 9852926   90% (27)            100%                13, 26, 28
T31, top, first sign-off     93.3% (28, 2        100%                3, 4
                             equivalent)
T31, top, 9852926, b48c6f2   96.7% (29, 2        100%                4
                             equivalent)
S34, slice, commit 4fbfac2   90% (27)            100%                13, 26, 28
T31, top, commit 4fbfac2     93.3% (28, 1        100%                4, 21
                             equivalent)
===========================  ==================  ==================  =========================

The draw follows the RTL's text, so every top run above drew the same 30
mutants. Sign-off's own proof, which gives up after about a minute, found
mutant 21 equivalent in the earlier top runs and in the continuous
integration runs of commits 9852926 and 4fbfac2, and left it undecided,
and so a survivor, in the sign-off on commit 4fbfac2 (15 threads).

4. Slot completion check
========================

The interface specification, section 8.1, defines a slot as complete only
once every core write of its superblock is in the banks and its seams are
done, and only a complete slot raises ``sb_ready``. Section 8.1 now
also states what follows at the bank pins: every write of the superblock
is clocked no later than the edge on which ``sb_ready`` rises, and the
slot takes no write after that edge until it is freed.

``tb/frw_slot_check.sv`` checks this rule. A probe is bound into the
256x128 SRAM of every bank and a check into every slice. The check follows
``sb_ready`` and ``rel_req`` with ``rel_last`` at the slice's ports, slot
0 first after each reset, and fails the run on a write into a slot between
its ``sb_ready`` and the request of its last burst. The mutant check simulates the slice as
a flattened netlist in which only the SRAM and clock gate instances keep
their names, so the check reads nothing else inside the slice. The bound
instances are counted at the first falling edge. A bind whose target is
missing attaches nothing without a warning in Verilator, and with the
probe's target renamed on a scratch copy the count failed every slice.

The main bench may not hold the check. With the bind appended to
``tb/frw_tb.sv`` on a scratch copy, the design check failed:

::

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/frw_tb.sv:1553 bind fakeram_256x128

``scripts/run_bench.sh`` therefore builds the check into every run, and
the slice's sign-off configuration runs it as an extra bench on
``+test=reset`` and ``+test=random +seed=2``, the two runs that catch the
mutant. The top's configuration is unchanged.

The design clocks the last write of a slot two edges before ``sb_ready``
rises (the core done register, then the ``sb_ready`` register), so the
check sees an early completion only where it comes three or more cycles
early. It does not see a seam beat issued early either. From the RTL, a
seam beat needs the issue register and the merge's read before it is
written, so its write trails the slot's last core write by more edges
than the lead of at most four cycles that run F2 measured, and the merge
keeps its writes to one word in order.

Each fault below was applied to a scratch copy of the RTL and run through
``scripts/run_bench.sh`` with the check built in. No run reported any
other error. ``tests/test_bench_cases.py`` repeats the first fault on the
reset run. In F3 sign-off caught the mutant on the extra bench's random
seed 2 run.

=========================  ==========================  ================================
Fault                      Runs that fail              Errors of the check
=========================  ==========================  ================================
none                       none of 11                  0
``busy[1]`` stuck at 0     reset, random seed 2        2 in slice 0; 5 in slices 0, 3
                                                       and 4
``busy[0]`` stuck at 0     directed_b, random seed 2   1 in slice 7; 3 in slices 3 and 5
=========================  ==========================  ================================

The check adds little to the bench. Summed over the eleven runs, the
least user time of three, taken in turn with and without the check on the
shared machine, was 17.43 s without it and 17.74 s with it. Sign-off's
main bench does not hold the check and is unchanged. The extra bench adds
the reset run and random seed 2, about 2.1 s and 2.6 s, for each mutant
that reaches them.

The survivors before and after are given below.

===  ===============================================================  =========
Run  Slice survivors                                                  Caught
===  ===============================================================  =========
F2   ``busy[1]``, bypass data bit 53, age bit of strip 1, reset of    26 of 30
     ``right_merged[1]``
F3   bypass data bit 53, age bit of strip 1, reset of                 27 of 30
     ``right_merged[1]``
===  ===============================================================  =========

F3 did not repeat the top's mutant run, whose one survivor lies in
``frw_seam_tx``, nor the gate-level simulations.

5. Seam link rate
=================

Run F4 adds to the bench the checks that section 5.2 of the interface
specification now states: while the sender holds a credit and has a beat,
it launches one every cycle, with no idle cycle between seam blocks, so a
chroma seam block takes the four cycles of rule 3 of section 4.5.

- ``+test=seams`` gains a phase in which every core sends its seams at the
  pacing limit into an otherwise idle slice. Each 48-block seam must be
  taken in exactly 188 cycles (47 intervals of 4), and the run prints
  ``FIGURE seam_cycles_per_block``.
- ``+test=workload`` fails if any core holds a block with ready low, since
  its schedule keeps the output ready.

The mutant of ``frw_seam_tx`` line 53 (``launch & final_beat`` stuck at 0,
so that a block is taken only in the cycle after the held block's last
beat) costs the link one idle cycle a block. Applied to a scratch copy of
the RTL through ``tests/test_bench_cases.py`` (case
``seam_block_bubble``), it fails the new seams phase, while the phases
before it still pass. Applied by hand to all runs, it also fails
``+test=workload``.

``scripts/run_bench.sh`` and ``tests/test_bench_cases.py`` on the
unchanged RTL:

=============================  ======  ==========================================
Run                            Result  Figure
=============================  ======  ==========================================
11 bench runs                  pass    ``seam_cycles_per_block`` 4.00,
                                       ``core_stall_cycles`` 0, 26.4 s in all
``tests/test_bench_cases.py``  pass    4 of 4 cases, 59.7 s
=============================  ======  ==========================================

The top mutant run was not repeated with these checks, so the survivor of
``frw_seam_tx`` line 53 in ``u_slice_0`` (section 3), which no legal
stimulus reaches, still stands as it was.
