.. ==========================================================================
.. function_checks.rst  Record of the testbench, coverage and mutant runs
.. ==========================================================================

=============================================
Function checks: testbench, coverage, mutants
=============================================

1. Runs
=======

The figures below come from ``make check`` in a fresh clone of commit
9bd9439, which ran ``signoff run --only lock,design,bench,coverage,mutants``
on both levels. The slice is tested where it stands, through the top's
testbench, with ``u_slice_3`` as the named instance.

=======  =========  ===========  ==========  ===============  ========================  =========
Level    Bench      Lines        Branches    Mutants (30)     Control mutants (20)      Survivors
=======  =========  ===========  ==========  ===============  ========================  =========
slice    11 of 11   99.6%        99.5%       86.7%            100%                      4
top      11 of 11   99.7%        99.6%       96.7%            100%                      1
=======  =========  ===========  ==========  ===============  ========================  =========

The workload run prints ``FIGURE out_words_per_cycle 0.828`` and
``FIGURE core_stall_cycles 0``, and the latency run prints
``FIGURE release_latency_cycles 15``.

2. Survivors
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
``frw_scoreboard`` ``busy[1]`` stuck at 0  Open. Slot 1 counts as written one to three cycles
                                           early when masked flush writes are in flight. No run
                                           shows a wrong word, because each bank keeps its
                                           writes in order and every read examined started after
                                           the last write, but no proof covers every case.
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
