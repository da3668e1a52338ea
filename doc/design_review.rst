.. ==========================================================================
.. design_review.rst  Nyasa-FRW design review findings and their cover
.. ==========================================================================

=========================
Nyasa-FRW design review
=========================

The table below holds every case found by the design review of the plan (R1
to R15), by runs of the seam workload (R16 and R17), by the work on the
interface specification (S1 to S10), by the protocol models (M1 to M3), by
the slice placement (P1 to P3) and by the review of the closure plan (C1 to
C5). Each case has the fix that the design adopted and the test or run that
covers it. The runs named ``+test=`` are runs of the top-level testbench,
and the model variants are those of the Nyasa-FRW protocol model document.
Where a covering run has not yet been made, the table says so.

====  ============================================  ========  ============================================  ========================================
Case  Failing case                                  Severity  Fix, or reason for none                       Covering test or run
====  ============================================  ========  ============================================  ========================================
R1    A gather or seam write-back took a bank in    serious   The reader has every bank first and is never  ``+test=directed_a`` (collisions),
      the middle of a read burst. The burst                   stalled. A write-back waits in its register,  ``+test=backpressure``, and the
      slipped a cycle and its last word met the               and a read of its word is bypassed from it.   one-input assertions of ``frw_spine``
      next slice's first word on the OR spine, so
      both were corrupted.
R2    With 16x16 coding units that carry their own  serious   The last block of a superblock flushes every  ``+test=directed_a`` (coding-unit order,
      chroma, half-filled chroma strips were                  open strip, and core done waits for the       end of stream) and ``+test=workload``,
      evicted and reopened and their masks never              flush to be merged.                           which releases every column's last
      filled. The last superblock of a stream                                                               superblock, and the slot completion
      never completed, and in steady state                                                                  check of the testbench, which fails a
      completion trailed by about 24 blocks.                                                                bank write into a slot after its
                                                                                                            ``sb_ready``
R3    With all eight slots complete together, 3072  serious   The sequencer keeps each column's next plane  ``+test=workload`` (``FIGURE
      words in 1024 bursts had to leave in about              and line and grants exactly one burst length  out_words_per_cycle`` 0.828, ``FIGURE
      3700 cycles. One idle cycle a burst made it             apart, with no idle grant cycle while a       core_stall_cycles`` 0) and the
      4096, and a count of ready superblocks could            column is ready with room.                    idle-grant assertion of
      not tell a 4-word luma burst from a 2-word                                                            ``frw_sequencer``
      chroma burst.
R4    Seam blocks sent in consecutive idle cycles   serious   Seams are paced at one block in four cycles   the core model's checks of pacing and
      filled the two-entry skid buffer and the                with a deadline of 700 cycles, and the        deadline in every run, ``+test=seams``
      eight seam credits. Ready fell, the next                receive FIFO and the credits grow to 32 (64   (credits exhausted, and every seam at
      pixel block waited about 20 cycles, and the             at ``BANKS`` of 3, 5 and 6).                  the pacing limit with no stall),
      cores stalled.                                                                                        ``+test=seam_orders`` (seams that wait
                                                                                                            for the flush) and
                                                                                                            ``+test=workload`` with no stall
R5    Counted from the slice's registered           serious   The grant is registered from ``sb_ready``     ``+test=latency`` (15 cycles from the
      ``sb_ready``, the release pipeline took 9               directly and the SRAM word goes straight      last pixel block, 7 from ``sb_ready``)
      cycles against the limit of 8.                          into the ``ret_`` register, which gives 7     and the first-word latency assertion of
                                                              cycles.                                       ``frw_top``
R6    At W = 15 the columns run up to 98            serious   Register writes go to a pending copy that     ``+test=directed_b`` (widths changed
      superblocks apart. A configuration applied              each column loads at the start of its own     while the columns lag)
      at once changed a lagging column's tile                 next frame, and each slot latches its
      width in mid-frame, so a superblock left                seam-needed flags when it opens.
      without its right seam or a neighbour's
      beats were merged into the wrong one.
R7    With ``scan_en`` held at 1 in ``shift``, the  serious   The ``shift`` mode leaves ``scan_en`` free    ``signoff run --early`` in both modes on
      clock gates passed no edge in the flow's                as an input with the shift budget. Only the   the placed slice; the shift hold figures
      timer, so about half of the chain hops and              ``func`` mode holds it at 0.                  wait for the first full run
      the scan enable tree were neither timed nor
      repaired.
R8    Slices 0 and 7 lack a neighbour on one side   minor     The top drives ``cfg_left`` and               ``+test=workload``, in which slices 0
      and the slice has no index port, so in the W            ``cfg_right`` from the slice position and     and 7 release, and ``+test=directed_a``
      = 1 workload their superblocks never became             the column enables, and a clear bit counts    (disabled inner column)
      ready and both cores stalled for good.                  that seam as done.
R9    The top's units entered reset two cycles      minor     Every unit of both levels takes its reset     ``+test=reset``, with configuration
      before the slices, so slice 0 accepted a                from a register at the same depth.            beats lost with the reset edge and a
      configuration beat that the decoder, already                                                          transfer in the first cycle after it
      in reset, missed.
R10   With a tile two or more superblocks wide      minor     A completion marks the oldest slot whose      ``+test=directed_b`` (W = 3, W = 4 with
      both slots carry the same row tag, so a                 left seam is open and whose row tag matches,  interior superblocks) and
      left-seam completion could mark the wrong               and a seam beat goes to the oldest slot of    ``+test=seams`` (one-row frames with
      slot and leave the other one unreleased.                its row tag that needs its right seam and     lagging completions)
                                                              has not taken its last beat.
R11   A frame of 4320 lines is 67.5 superblock      minor     The height is set in lines, and lines below   ``+test=directed_c`` (half-height last
      rows. With the height counted in rows, the              the frame are not sent.                       row, heights not multiples of 64)
      unused lines of the last row were sent
      holding an older superblock's data.
R12   An SRAM clock branch 60 to 100 ps early       serious   The SRAM clock pins count in the skew, the    slice run S33 (hold +5.1 ps at FF, SRAM
      could not meet SRAM hold at FF, where the               branch is about 40 ps early at SS, and two    inputs +6.2 ps; the ECO stage sets the
      offset shrinks to about 0.6 while the 50 ps             or three delay cells are budgeted on each     SRAM pins 39.6 ps before the register
      hold does not, and 100 ps of skew at SS at              SRAM input.                                   mean on the routed wires) and flat run
      the same time.                                                                                        of V2 (skew 77.7 ps at SS, SRAMs in)
R13   The 30 um north band of a slice held about    serious   The receive FIFO and the scoreboard are       slice placement run (47.7% of the rows,
      4,000 flops, nearly half its area before any            placed in the middle pocket between the       setup WNS +38.4 ps at SS); the band's
      logic, and all the east-west wiring, 410 to             256x32 SRAMs, and the north band is 31.68     overflow waits for the slice's global
      600 signals against 625 M4 tracks.                      um.                                           route
R14   Slices 3 and 4 share only the clock root, so  minor     Insertion is held near 500 ps, at most 240    H-tree per-tap arrival report and flat
      their skew is about a tenth of the insertion            ps in the H-tree and 260 ps in the slice      run of V2 (T29, S33): skew 77.7 ps at SS,
      delay plus the tap window and the spread                tree at SS, and the link registers sit        57.6 ps at FF, insertion 540.8 ps at SS;
      inside the slices, about 110 ps at 600 ps of            within 5 ps of the slice mean.                H-tree 250.9 ps and slice tree 283.9 ps
      insertion.                                                                                            open
R15   The output FIFO added a cycle unless an       minor     An empty FIFO bypasses into the port          ``+test=latency`` and the first-word
      empty FIFO passed the word straight on,                 register.                                     latency assertion of ``frw_top``
      which left no spare cycle against the limit.
R16   A randomly ordered superblock left up to      serious   The receive FIFO and the credits grow to      ``+test=seam_orders``, with the seam
      five masked strips to flush, and the first              32, which covers the 11-cycle loop and 21     credit check of ``scripts/run_bench.sh``
      seam beats waited for that flush at the                 cycles of head wait at one beat a cycle.
      head of the receive FIFO and kept their
      credits. With 16 credits the forwarder ran
      dry, and cores 1 to 7 saw ready low.
R17   At 3, 5 and 6 banks a strip's words can       serious   With ``BANKS`` other than 4 the gather takes  ``+test=seam_orders``, ``+test=workload``,
      share a bank, so the flush of the last                  the next superblock's blocks into free        ``+test=reset`` and ``+test=random`` at
      block outlasted the block period. The                   strips during a flush, and the receive FIFO   ``BANKS`` of 3, 5 and 6 (``BENCH_BANKS``)
      gather held the next superblock's first                 has 64 entries. At 4 the logic is unchanged.
      block and the core saw ready low.
S1    A core running ahead of its left neighbour    serious   Core rule 5 of the interface specification,   message model variants without rule 5
      hung the block. Both slots of slice 1 waited            section 4.5, has a core send its left seam    (deadlock at W = 1 and 2) and
      for left seams while a pixel block of the               for superblock n-2 before the first pixel     ``+test=directed_d`` (cores several
      next row held the port, and the seam blocks             block of superblock n.                        superblocks early)
      that would free a slot were queued behind
      it.
S2    The slice was never told its tile width, so   serious   The tile width reaches each slice on          ``+test=directed_b`` (W = 3, W = 4 with
      superblocks inside a tile waited for seams              ``cfg_width``, and the seam-needed flags      interior superblocks)
      that do not exist (W = 15 at 8K).                       follow from the superblock's column within
                                                              its tile.
S3    The reader skipped lines below the frame      serious   Only the sequencer skips lines, and it sends  ``+test=directed_c``, in which a lost
      while the sequencer still counted them, so              the plane, the line and the last-burst flag   credit stops the output before every
      the credits taken for those words never came            with ``rel_req``.                             superblock is out, and the ``rel_req``
      back.                                                                                                 assertion of ``frw_reader``
S4    Columns that started a frame late loaded the  serious   Core rule 6 of the interface specification,   ``+test=directed_b`` (widths changed
      configuration meant for the following frame.            section 4.5, sets the window in which core 0  while the columns lag)
                                                              may send the next frame's configuration.
S5    At a frame change one configuration copy for  serious   Each slot latches its visible line count      ``+test=directed_c`` (height change
      each column served two slots of different               when it opens, and each column loads the      while the old frame is read)
      frames, so a slot used the other frame's                configuration when its ingress accepts the
      visible height.                                         first pixel block of its frame.
S6    A column switched off between frames never    serious   Each column takes its neighbour bits from     ``+test=directed_d`` (column disabled
      loaded its own disable, so its neighbours               its own loaded copy of the column enables.    and enabled again)
      kept waiting for its seams.
S7    A column that loaded its configuration when   serious   Each column reads the pending copy in the     ``+test=directed_b`` and
      its slot opened could take the following                second cycle after the cycle in which its     ``+test=directed_d`` (configuration
      frame's copy, because its first block may               ingress accepts the first pixel block of its  changes while the columns lag)
      wait in the ingress for a busy slot while
      core 0 already sends that copy.                         frame.
S8    A sequencer that passed over a column         minor     Strict round-robin: a column without room is  ``+test=backpressure`` and
      without room for its burst served the                   waited for, never skipped. The output stage   ``+test=random``, which check each
      columns out of round-robin order under                  holds 17 words, so the sequencer starts with  column's words in order against the
      back-pressure, which the reference model                17 credits. Each column's order is fixed,     reference model and the round-robin
      could not predict.                                      and the order between columns can still       between columns
                                                              depend on ``out_ready``.
S9    The capturing registers of the seam and       minor     ``rst_n`` must be held low for at least two   ``+test=reset`` with resets of 2 to 9
      status links have no reset, so a one-cycle              cycles, so the launching registers clear the  cycles, the two-cycle one with an access
      reset could leave a stale beat or completion            capturing registers while the block is still  in the first cycle after it
      in them.                                                in reset.
S10   The 103-bit beat carried its window and a     minor     The beat is 92 bits with no window or mask    ``signoff run --early`` and the
      sample mask, which follow from the plane.               field, and the window follows from the plane  placement run of the top
      Six link bits were constant, and the top                (the interface specification, section 5.1).
      could not time them.
M1    Core rules 4 and 5 allow the seam of row r+1  serious   Core rule 9 of the interface specification,   message model variant with seams in any
      before that of row r. At W = 1 with one-row             section 4.5, has a core send its seams in     order, and ``+test=seams`` (one-row
      frames both slots carry one row tag, and the            decode order.                                 frames)
      receiver wrote row r+1's seam into row r's
      superblock.
M2    A completion sent as soon as its beat was     serious   Completions leave in beat order. The          message model variant that retires on
      written overtook an older beat of the same              receiver issues the last beat of a seam       write, ``+test=seams`` (credits
      seam whose bank was busy. The slot was                  alone, after every other beat has completed.  exhausted) and the row tag assertions of
      reported while that beat was still in the                                                             ``frw_seam_rx``
      merge, and the beat landed in a complete
      slot.
M3    Two masked writes to one word in consecutive  serious   The merge bypasses the write-back register's  pipeline model variant without the
      cycles lost the first write's samples, when             word into the read-back of a newer request    bypass; no testbench run reaches the
      the second read was clocked while the first             to the same word.                             bypass (function checks record,
      was moving into the write-back register.                                                              section 3.2)
P1    The slice's south band of 4.3 um overflowed   serious   The south band is 12.96 um, and a corridor    slice placement run
      with the reader, ``ret_`` and ``rel_``                  of 8.64 um separates the two SRAMs of each
      registers.                                              column; the slice is 181.44 um tall.
P2    The 6 um gap between the SRAM pairs is        minor     The pairs stand back to back and the          slice placement run
      closed on M1 to M4 by SRAMs on both sides,              channels are 17.93 um wide.
      and merge logic placed in it sat on the side
      of its SRAM away from the pins.
P3    Global routing of the placed slice            serious   The corridor between the SRAMs of a column    global route of the placed slice in the
      overflowed by 3,167 over the SRAM columns,              lets the merges' shared inputs cross the      full pass (5 overflowed edges)
      which close M1 to M4 from the south band to             channels below the north band.
      the north band.
C1    The release grant depends on every            serious   Read the worst release path first. In the     flat release paths of ``make flat``
      column's ``sb_ready``, so grant registers               first full pass it lost about 250 ps to a     (runs S8 and T9) and ``+test=latency``
      placed by their columns cannot shorten the              slice tree 250 ps later than the top's
      ``sb_ready``-to-grant leg across 877 um.                branches; the top is now balanced to the
                                                              routed slice's latency. A register halfway
                                                              on each ``sb_ready`` (8 cycles) is kept for
                                                              the case where the leg itself misses.
C2    Link budgets split 0.60/0.60 ns left the      minor     0.75 ns on ``seam_out_`` and ``stat_out_``,   slice slack on the link ports (run S8)
      receiving slice 370 ps for its wire and the             0.45 ns on ``seam_in_`` and ``stat_in_``,     and the per-copy budget report of
      hold cells of the -70 ps minimum.                       minimums unchanged.                           ``make flat`` in all eight placements
C3    Two new configuration stages would break      serious   No stage is added. The first full pass's      ``+test=directed_d`` (configuration
      core rule 6, which relies on a beat                     configuration miss came from the clock        beat followed at once by first blocks
      accepted in cycle t being in the pending                imbalance between slice and top, as for C1.   on cores 0 and 7) and the flat
      copy from t+2.                                                                                        configuration paths
C4    A slice of 114 um breaks the die-area goal.   minor     The slice is 113.184 um, the die 989.712 by   the outline goals of the top's sign-off
                                                              204.12 um, and the H-tree and long-path       run, the H-tree's per-tap report and
                                                              wire terms are derived at the 124.848 um      flat timing (runs S8 and T9)
                                                              pitch.
C5    The top's IR figure may include the slice's   minor     The mesh gets M8 straps over the slices at    the top's sign-off ``ir`` and the own
      straps, and SRAM power in both figures                  the slice strap pitch with via stacks at      IR sum (``make targets``, run T9)
      exceeds the assumption.                                 each crossing, sized for 2% less the slice's
                                                              share. The specification states that
                                                              sign-off's SRAM power is conservative.
====  ============================================  ========  ============================================  ========================================
