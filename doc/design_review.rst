.. ==========================================================================
.. design_review.rst  Nyasa-FRW design review findings and their cover
.. ==========================================================================

=========================
Nyasa-FRW design review
=========================

The table below holds every case found by the design review of the plan
(R1 to R15) and of the interface specification (S1 to S6), each with the
fix that the design adopted and the test or run that covers it.

====  ==============================================  ========  ============================================  ========================================
Case  Failing case                                    Severity  Fix, or reason for none                       Covering test or run
====  ==============================================  ========  ============================================  ========================================
R1    A gather or seam write-back took a bank in the  serious   The reader has every bank first and is never  ``+test=backpressure`` with evictions
      middle of a read burst. The burst slipped a               stalled. A write-back waits in its register,  and seam merges against back-to-back
      cycle and its last word met the next slice's              and a read of its word is bypassed from it.   bursts, and the assertion that one slice
      first word on the OR spine, so both were                                                                at most drives the spine
      corrupted.
R2    With 16x16 coding units that carry their own    serious   The last block of a superblock flushes every  ``+test=directed`` with coding-unit
      chroma, half-filled chroma strips were evicted            open strip, and core done waits for the       block order, and ``+test=workload``,
      and reopened and their masks never filled. The            flush to be merged.                           which releases the last superblock of
      last superblock of a stream never completed,                                                            every column
      and in steady state completion trailed by
      about 24 blocks.
R3    With all eight slots complete together, 3072    serious   The sequencer keeps each column's next plane  ``+test=workload``
      words in 1024 bursts had to leave in about                and line and grants exactly one burst length  (``bench_out_words_per_cycle`` at least
      3700 cycles. One idle cycle a burst made it               apart, with no idle grant cycle while a       0.8, ``bench_core_stall_cycles`` 0) and
      4096, and a count of ready superblocks could              column is ready with credit.                  the idle-grant assertion
      not tell a 4-word luma burst from a 2-word
      chroma burst.
R4    Seam blocks sent in consecutive idle cycles     serious   Seams are paced at one block in four cycles   the core model's checks of pacing and
      filled the two-entry skid buffer and the eight            with a deadline of 700 cycles, and the        deadline in every run, and
      seam credits. Ready fell, the next pixel block            receive FIFO and the credits grow to 16.      ``+test=directed`` with seams at the
      waited about 20 cycles, and the cores stalled.                                                          pacing limit and no stall
R5    Counted from the slice's registered             serious   The grant is registered from ``sb_ready``     ``+test=latency``
      ``sb_ready``, the release pipeline took                   directly and the SRAM word goes straight      (``FIGURE release_latency_cycles``) and
      9 cycles against the limit of 8.                          into the ``ret_`` register, which gives       the latency assertion
                                                                7 cycles.
R6    At W = 15 the columns run up to 98 superblocks  serious   Register writes go to a pending copy that     ``+test=directed`` with tile width
      apart. A configuration applied at once changed            each column loads at the start of its own     changes between frames while the columns
      a lagging column's tile width in mid-frame, so            next frame, and each slot latches its         lag each other
      a superblock left without its right seam or a             seam-needed flags when it opens.
      neighbour's beats were merged into the wrong
      one.
R7    With ``scan_en`` held at 1 in ``shift``, the    serious   The ``shift`` mode leaves ``scan_en`` free    ``signoff run --early`` in both modes at
      clock gates passed no edge in the flow's                  as an input with the shift budget. Only the   both levels, and the shift hold figures
      timer, so about half of the chain hops and the            ``func`` mode holds it at 0.                  of the first full run
      scan enable tree were neither timed nor
      repaired.
R8    Slices 0 and 7 lack a neighbour on one side     minor     The top drives ``cfg_left`` and               ``+test=workload``, in which slices 0
      and the slice has no index port, so in the                ``cfg_right`` from the slice position and     and 7 release, and ``+test=directed``
      W = 1 workload their superblocks never became             the column enables, and a clear bit counts    with an inner column disabled
      ready and both cores stalled for good.                    that seam as done.
R9    The top's units entered reset two cycles        minor     Every unit of both levels takes its reset     ``+test=reset``, with configuration
      before the slices, so slice 0 accepted a                  from a register at the same depth.            beats in the reset cycle and the first
      configuration beat that the decoder, already                                                            cycle after it, and a reset in
      in reset, missed.                                                                                       mid-traffic
R10   With a tile two or more superblocks wide both   minor     A completion marks the oldest slot whose      ``+test=directed`` with W = 3
      slots carry the same row tag, so a left-seam              left seam is open, and a seam beat goes to
      completion could mark the wrong slot and leave            the right-edge slot of its row.
      the other one unreleased.
R11   A frame of 4320 lines is 67.5 superblock rows.  minor     The height is set in lines, and lines below   ``+test=directed`` with a half-height
      With the height counted in rows, the unused               the frame are not sent.                       last row
      lines of the last row were sent holding an
      older superblock's data.
R12   An SRAM clock branch 60 to 100 ps early could   serious   The SRAM clock pins count in the skew, the    slice clock tree run, for SRAM pin hold
      not meet SRAM hold at FF, where the offset                branch is about 40 ps early at SS, and two    at FF, skew with the SRAM pins in and
      shrinks to about 0.6 while the 50 ps hold does            or three delay cells are budgeted on each     hold buffer area
      not, and 100 ps of skew at SS at the same                 SRAM input.
      time.
R13   The 30 um north band of a slice held about      serious   The receive FIFO and the scoreboard are       slice placement and global route run,
      4,000 flops, nearly half its area before any              placed in the pockets beside the 256x32       for congestion and overflow in the north
      logic, and all the east-west wiring, 410 to               SRAMs and between the pairs, and the band     band
      600 signals against 625 M4 tracks.                        grows to 38 um if congestion remains.
R14   Slices 3 and 4 share only the clock root, so    minor     Insertion is held near 500 ps, at most        H-tree per-tap arrival report and flat
      their skew is about a tenth of the insertion              240 ps in the H-tree and 260 ps in the slice  skew at both corners
      delay plus the tap window and the spread                  tree at SS, and the link registers sit
      inside the slices, about 110 ps at 600 ps of              within 5 ps of the slice mean.
      insertion.
R15   The output FIFO added a cycle unless an empty   minor     An empty FIFO bypasses into the port          ``+test=latency`` and the latency
      FIFO passed the word straight on, which left              register.                                     assertion
      no spare cycle against the limit.
S1    A core running ahead of its left neighbour      serious   Rule 5 of the interface specification,        ``+test=directed`` with a core running
      hung the block. Both slots of slice 1 waited              section 4.5, has a core send its left seam    ahead, and the message model of
      for left seams while a pixel block of the next            for superblock n-2 before the first pixel     ``make model`` for deadlock
      row held the port, and the seam blocks that               block of superblock n.
      would free a slot were queued behind it.
S2    The slice was never told its tile width, so     serious   The tile width reaches each slice on          ``+test=directed`` with W = 3 and a
      superblocks inside a tile waited for seams                ``cfg_width``, and the seam-needed flags      short frame at W = 15
      that do not exist (W = 15 at 8K).                         follow from the superblock's column within
                                                                its tile.
S3    The reader skipped lines below the frame while  serious   Only the sequencer skips lines, and it sends  ``+test=directed`` with a half-height
      the sequencer still counted them, so the                  the plane, the line and the last-burst flag   last row, and the assertion that all 17
      credits taken for those words never came back.            with ``rel_req``.                             credits are back when the block is idle
S4    Columns that started a frame late loaded the    serious   Rule 6 of the interface specification,        ``+test=directed`` with configuration
      configuration meant for the following frame.              section 4.5, sets the window in which core 0  changes between frames while the columns
                                                                may send the next frame's configuration.      lag each other
S5    At a frame change one configuration copy for    serious   Each slot latches its visible line count      ``+test=directed`` with a height change
      each column served two slots of different                 when it opens, and each column loads the      between frames while both slots are in
      frames, so a slot used the other frame's                  configuration when the first slot of its      use
      visible height.                                           frame opens.
S6    A column switched off between frames never      serious   Each column takes its neighbour bits from     ``+test=directed`` with a column
      loaded its own disable, so its neighbours kept            its own loaded copy of the column enables.    disabled between frames
      waiting for its seams.
====  ==============================================  ========  ============================================  ========================================
