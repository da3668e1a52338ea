.. ==========================================================================
.. index.rst  Table of implementation runs
.. ==========================================================================

=============================
Nyasa-FRW implementation runs
=============================

1. Table of runs
================

Each run below was made with the committed scripts of its day at 8 threads
(slice) or 4 threads (top). Slack is in ps at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty, and hold at the fast corner
(FF); clocks are ideal before the clock tree. Overflow is the global
router's total after placement. Area is the standard-cell area without
SRAMs, taps and fill.

=====  =====  ========================  =========  ========  =========  ===========  ========  ===  ===========
Run    Level  Change                    Stage      WNS       TNS        Hold (FF)    Overflow  DRC  Area (um2)
=====  =====  ========================  =========  ========  =========  ===========  ========  ===  ===========
S1     slice  first floorplan, pairs    floorplan  --        --         --           11,066    --   --
              8 um apart
S2     slice  pairs back to back,       placement  +38.4     0          -68.1        3,863     --   4,291
              south band 8.6 um
S3     slice  92-bit seam beat          placement  +19.4     0          -68.1        3,167     --   4,258
T1     top    setup repair only         placement  -29.1     -159.7     +5.4         --        --   --
T2     top    slew repair, then setup   placement  +5.9      0          --           --        --   --
T3     top    new slice views           placement  -32.4     -174.4     --           --        --   --
T4     top    second slew repair        placement  -62.1     -470.9     +5.4         --        --   --
              after setup
T5     top    20% slew margin, no       placement  -30.9     -117.5     +4.7         0         --   2,455
              buffer removal
R1     slice  merge fences, middle      placement  --        --         --           --        --   --
              pocket blocked            failed
R2     slice  rows under the blockage   placement  --        --         --           15,221    --   --
              removed                   failed
R3     slice  one buffer per channel    CTS        +32.3     0          --           13,597    --   4,351
              for crossing nets
R5     slice  split after repair        placement  -50.8     -50.8      --           --        --   4,357
R6     slice  R3 settings again         placement  +32.3     0          --           13,597    --   4,351
S4     slice  scan, corridor, full      placement  -13.1     -39.0      -59.0        5         --   4,845
              pass
S5     slice  tree: gates sized up and  CTS        --        --         -11.2        --        --   5,572
              centred, SRAMs early
S6     slice  layer reduction 20%       global     --        --         --           0         --   --
                                        route
S7     slice  14 routing rounds         GDS        -409.6    -147,000   -371.6       --        17   5,571
T6     top    full pass on the slice    placement  -31.7     -224.0     +14.1        0         --   --
              views with its tree
T7     top    H-tree, hold repair to    CTS        --        --         -39.8        --        --   --
              the buffer limit
T8     top    24 routing rounds         GDS        -147.9    -5,208     -71.5        --        0    3,403
S8     slice  fixed outline, gate       GDS        -55.0     -137.1     -43.1        4         1    5,385
              copies, trunks on M4/M5,
              repair at global route
S9     slice  smaller gate copies,      global     --        --         --           0         --   --
              wide trunks               route
                                        stopped
S10    slice  ECO on run S8             detailed   --        --         --           --        --   --
                                        route
                                        stopped
T9     top    fixed outline, H-tree     route      +0.1      0          +0.0         0         0    3,180
              seen by the router,
              branches at SS and FF
T10    top    routed slice views,       detailed   --        --         --           0         --   --
              H-tree as routed wiring   route
                                        failed
T11    top    strobe region beside      CTS        -80.4     -285.8     --           --        --   --
              core 0's port             failed
T12    top    fixed outline on the      GDS        -40.0     -1,033     -35.1        0         0    3,176
              routed slice, T9's tree
V1     both   release run: make         GDS        -55.0     -137.1     -43.1        4         1    5,385
              signoff on a fresh clone  (slice)
              of 3bdf8f6; S8 and T12    GDS        -40.0     -1,033     -35.1        0         0    3,176
              again, bit for bit        (top)
S12    slice  gate copies of 16 in 20   global     -66.0     --         -246.8       --        --   --
              um, leaf drivers at most  route
              LVT                       stopped
S13    slice  ECO on run S8: slow       ECO        -115.0    --         -83.4        --        3    --
              leaves split, repair,
              whole reroute
T14    top    M6 patch at the mesh      ECO        -87.4     --         -48.8        0         0    --
              stacks, north band row,   stopped
              ECO on V1's slice views
S14    slice  ECO on run S8: old        ECO        -113.4    --         -91.5        --        4    --
              global routes kept,
              every net laid again
S15    slice  ECO on run S8: changed    detailed   --        --         --           --        --   --
              nets and neighbours       route
              laid again, no split;     failed
              9,709 router markers
T15    top    ECO on run T14: changed   GDS        -85.1     -205.7     -3.2         --        0    --
              nets and neighbours
              laid again
S16    slice  ECO on run S8: routing    detailed   --        --         --           --        --   --
              in sessions of its own    route
                                        stopped
S17    slice  ECO on run S8: every      detailed   --        --         --           --        --   --
              wire laid again           route
                                        stopped
T16    top    configuration decode      route      +0.4      --         --           --        0    --
              beside core 0's port,     (ECO
              north branch              stopped)
S18    slice  S8 rebuilt from the       route      --        --         --           --        1    --
              committed files
S19    slice  ECO on run S18: every     ECO        -4.6      --         -9.0         --        5    --
              net laid again
S20    slice  ECO on run S18: third     GDS        -1.9      -2.6       -19.4        --        0    5,446
              attempt, neighbours of
              two pins cleared
T17    top    T16 again on run S18's    GDS        -64.3     -315.1     -6.4         --        0    3,353
              views
T18    top    pending copies under      GDS        -0.7      -0.7       -3.7         --        0    3,325
              their slice pins
T19    top    south band's top row      GDS        -3.0      -5.1       -5.1         --        0    --
              removed, on run S20's     (partial
              views                     sign-off)
T20    top    branches balanced on M6   ECO        -60.4     --         -61.6        --        --   --
              figures                   (stopped)
T20b   top    H-tree repeaters, slice   ECO        -33.4     --         -35.9        --        --   --
              straps in pieces (side    (stopped)
              branch)
S21    slice  new ``cfg_`` and scan_in  route      --        --         --           --        --   --
              budgets in the flow       GRT-0232
S22    slice  gate copies of 16 within  route      --        --         --           --        --   --
              24 um (side branch)       (stopped)
S23    slice  ECO on run S18: sign-off  GDS        -96.0     -2,744     -16.4        --        3    --
              budgets, slew split,      (partial
              hold margin 10 ps         sign-off)
T21    top    T20b's stages with the    GDS        -59.5     -186.9     -4.1         --        0    3,458
              ECO of commit 274632f
S24    slice  ECO on run S18: as S23,   GDS        -59.0     -139.3     -5.8         --        2    --
              hold margin 5 ps          (partial
                                        sign-off)
S25    slice  rebuilt from synthesis;   ECO        -77.0     --         +3.7         --        --   --
              ECO rounds, the second    (round 2
              stopped                   stopped)
TP1    top    pending copies clocked    tree       -100.2    -612.5     --           --        --   --
              late, on run S25's tree-
              stage views (trial)
S26    slice  S25 with the fillers      ECO        --        --         --           --        --   --
              removed first             (stopped)
S27    slice  rebuilt; two ECO rounds   ECO        -76.9     --         +4.9         --        2    --
              ran through
TP2    top    copies clocked late       GDS        -16.9     -20.7      -4.5         --        0    --
              (80 ps), on S27's routed  (partial
              views (trial)             sign-off)
S28    slice  no leaf across an SRAM,   GDS        -10.2     -39.4      +3.8         --        4    5,264
              six leaves split in the
              ECO stage
T22    top    on S28's views; copies    GDS        -9.4      -23.9      +0.6         --        0    3,342
              100 ps late, input hold
              at the FF reference
S29    slice  S28's ECO stage with the  GDS        -3.7      -5.5       +4.7         --        5    5,263
              split's input wires
              removed
S30    slice  trunk buffer at the       ECO        -8.4      --         +4.9         --        --   --
              root, leaves split from   (stopped)
              72 ps, three ECO rounds
S31    slice  S30's ECO stage without   GDS        +10.7     0          -4.0         --        3    --
              pin swaps                 (partial
                                        sign-off)
TP3    top    north unit delayed after  GDS        -4.9      -15.2      +3.4         --        --   --
              global routing, SLVT in   (partial
              the ECO repair (trial)    sign-off)
T23    top    on S29's views; TP3's     GDS        -9.6      -9.6       +3.4         --        0    3,347
              changes, copies follow
              the decode
S32    slice  S31 with the FF input     GDS        +3.8      0          +5.0         --        0    5,290
              reference, SRAM edge
              bands, 5% slew margin
TP4    top    on S31's views, no pin    ECO        -18.0     --         +1.6         --        0    --
              swaps (trial)
TP4b   top    TP4 with SLVT registers   ECO        -3.2      --         +3.5         --        0    --
              before the repair
              (trial)
T24    top    on S32's views; SLVT      GDS        +14.2     0          +2.4         --        0    3,401
              registers, 10 ps setup
              margin in the ECO stage
T25    top    T24's ECO again: input    GDS        +15.7     0          +2.2         --        1    --
              trunks trimmed, flat      (partial
              hold reference            sign-off)
TP5    top    units and copies moved    GDS        -11.3     -13.6      +3.8         --        0    --
              on global route (trial)   (partial
                                        sign-off)
T26    top    TP5 with copies moved     GDS        +10.1     0          +3.5         --        0    3,312
              both ways
TP6    top    T26's tree stage, layer   GRT        -56.0     -723.4     --           0         --   --
              assignment by resistance
              (trial, no repair)
T27    top    copies on time at the     GDS        +14.5     0          +3.5         --        0    3,293
              tree stage, resistance-
              aware global routing
T28    top    T27 with the H-tree's     GDS        +15.7     0          +3.8         --        0    3,281
              neighbour tracks
              blocked, 20 ps copy
              margin
S33    slice  clock branches set on     GDS        +6.6      0          +5.1         --        0    5,288
              the routed wires before
              each ECO round (release
              run V2)
SF1    slice  S33 with the sign-off     route      +0.5      0          -39.0        5         --   --
              port budgets (trial)      (stopped)
T29    top    on S33's views (release   GDS        +0.9      0          +3.2         --        0    3,291
              run V2)
T30    top    T29 from its ECO          GDS        +12.8     0          +3.2         --        0    3,291
              database, last setup
              paths in SLVT
S34    slice  32 seam receive entries   GDS        +0.1      0          +3.6         --        0    6,351
              (commit 3cbb817), ECO
              stage to its third round
S35    slice  S34's logic on commit     global     --        --         --           0         --   --
              4969d17, 7 threads        route
                                        failed
T31    top    on S34's views, path-Vt   GDS        +15.1     0          +2.8         --        0    3,290
              stage with a hold guard
S36    slice  incremental routes let    GDS        --        --         --           0         8    --
              finish, every net routed
              again (commit a3605fc)
S37    slice  S36 on commit 436720b     GDS        -41.7     -680.5     +4.5         0         8    6,311
SX1    slice  fourth ECO round on S37   ECO        --        --         --           --        --   --
              (trial)                   (crashed)
SX2    slice  SX1 without buffer        ECO        --        --         --           --        --   --
              removal (trial)           (crashed)
T32    top    on S37's views (commit    GDS        +18.3     0          +1.1         --        0    3,273
              a99edc4)
S38    slice  closing stage after the   GDS        +18.4     0          +4.6         0         0    6,311
              ECO stage (commit
              314da42)
T33    top    on S38's views (commit    GDS        +10.1     0          +3.7         --        0    3,252
              314da42)
=====  =====  ========================  =========  ========  =========  ===========  ========  ===  ===========

Hold at the slice before the clock tree is the link inputs' budget of
-70 ps, which the clock tree stage repairs inside the slice. Runs S5 and T7
give the repair's last hold figure on placement parasitics. Runs S7 and T8
give sign-off's figures on the extracted layout (setup at SS, hold at FF,
``func``), their DRC count is the detailed router's last marker count, and
their area is the flow's final standard cell area without fill. A dash
means that the run did not report the figure.

2. Records
==========

The record of the trial netlist, which covers runs S1 to S3 and T1 to T5,
is in ``trial_netlist.rst``. The testbench, coverage and mutant runs are
recorded in ``function_checks.rst``, and the routing attempts R1 to R6,
none of which is in the committed flow, in ``slice_route.rst``. The first
full pass is recorded in ``full_pass_slice.rst`` (runs S4 to S7) and
``full_pass_top.rst`` (runs T6 to T8). Run T9, the top's H-tree, grid and
branch rework on the rebuilt slice's tree-stage views, is recorded in
``top_closure.rst``; its slack and hold are the flow's own figures at global
routing, not sign-off's. The slice's closure runs S8 to S15 are recorded
in ``closure_slice.rst``, and the top's closure runs T10 to T15 on the
routed slice in ``closure_top.rst``. Run S8's figures are sign-off's.
The release run V1 (``make signoff`` on a fresh clone of commit 3bdf8f6,
8 threads a level), whose slice and top equal runs S8 and T12, is
recorded in ``release_1_0.rst``.
Runs S12 and S13 (slice) and T14 (top), after release 1.0, are recorded in
``closure_slice.rst`` and ``closure_top.rst``; none was signed off, and
their figures are the flow's own (global route for S12, the ECO stage's
extraction after the reroute for S13 and before the ECO for T14).
Runs S16, S17 and T16 were stopped by a shutdown of the machine, which
removed their results; T16's setup is the clock tree stage's after its
repair.
Run S18's marker count is its router's; run S19's figures are the ECO
stage's own extraction; runs S20, T17 and T18 give sign-off's figures
(setup at SS, hold at FF, cell area without fill), and run T19 those of
a sign-off run of IR, slack, clocks and electrical alone.
Runs T20 and T20b give the ECO stage's extraction of their routed
databases before its repair (setup at SS, hold at FF); both ECO stages
stopped on an open net. Run S21 stopped in global routing and run S22
was stopped there. Runs S23 and S24 give a sign-off run of IR, slack,
clocks and electrical alone (with routing for S24), and run T21 the whole
sign-off run with ``--record``.
These runs are recorded in ``closure_slice.rst`` (section 13) and
``closure_top.rst`` (section 9).
Run S25 gives its first ECO round's extraction after fill, and trial TP1
its tree stage's setup repair on placement estimates (6 threads). They
are recorded in ``closure_slice.rst`` (section 15) and ``closure_top.rst``
(section 10).
Run S26 was stopped by a shutdown of the machine. Run S27 gives its
second ECO round's extraction after fill (setup at SS under the flow's own
budgets, hold at FF, the router's markers). Trial TP2 (4 threads) gives a
sign-off run of slack and clocks alone, and run S28 (4 threads to the
routed database, 8 for the ECO stage) the whole sign-off run with
``--record``. They are recorded in ``closure_slice.rst`` (sections 16 to
18) and ``closure_top.rst`` (section 11). Run T22 (8 threads) gives its
whole sign-off run with ``--record`` (hold met at FF in both modes); it is
recorded in ``closure_top.rst`` (section 12).
Run S29 (4 threads) gives its whole sign-off run with ``--record``, run
S30 (8 threads) its third ECO round's extraction before the repair at
which OpenROAD stopped, run S31 (6 threads) a sign-off run of slack,
clocks, electrical, routing, LVS and parasitics alone, and trial TP3 (4 threads) a sign-off run of slack
and clocks alone; they are recorded in ``closure_slice.rst`` (sections 19
to 21) and ``closure_top.rst`` (section 13). Run T23 (8 threads) gives its
whole sign-off run with ``--record``; it is recorded in
``closure_top.rst`` (section 14).
Run S32 (8 threads for its ECO stage, 6 for sign-off) and run T24 (8
threads) give their whole sign-off runs with ``--record``, both SIGNOFF
PASS; trials TP4 and TP4b (6 threads) give the ECO stage's extraction
after fill (TP4) and a new session with the sign-off budgets on the
stage's database (TP4b). They are recorded in ``closure_slice.rst``
(section 22) and ``closure_top.rst`` (sections 15 and 16).
Run T25 (8 threads, its second ECO stage) gives a sign-off run stopped
after its routing, LVS and gate-level checks, whose DRC count is
sign-off's one short; trial TP5 (8 threads) gives a sign-off run stopped
after its mutant check; run T26 (8 threads) gives its whole sign-off run
with ``--record``. They are recorded in ``closure_top.rst`` (section 17).
Trial TP6 (3 to 4 threads a session) gives the global route's parasitics
on run T26's tree stage database, before any repair, with the copies on
time and 10% of the nets resistance-aware; runs T27 and T28 (8 threads)
give their whole sign-off runs with ``--record``. They are recorded in
``closure_top.rst`` (section 18).
Runs S33 and T29 are the release run V2 of release 1.1 (``make signoff
NUM_CORES=8 TOP_CORES=8`` on commit 7a257a1, 8 threads a build and 4 for
the slice's sign-off beside the top's build); trial SF1 (8 threads) ran
beside run S33 and was stopped in its detailed routing. They are recorded
in ``closure_slice.rst`` (sections 23 and 24), ``closure_top.rst``
(section 19) and ``release_1_1.rst``. Run T30 (8 threads) is commit
2f91d22's ``make top-final`` on that build, with its sign-off, flat run
and targets run step by step; it is recorded in the same places.
Run S34 (8 threads) is ``make top-final`` on a checkout of commit 3cbb817
through its route stage and the first round of its ECO stage, then the
ECO stage's rest, the final stage and the views on commit ac09745's flow
with the same RTL text (``closure_slice.rst``, sections 25 and 26); its
placement overflow is the placed design's global route, and its slack
that of its sign-off with ``--record`` on commit ac09745. Run S35 (7 threads) is
``make slice-final`` on a checkout of commit 4969d17, stopped by global
routing congestion in its route stage (same section). Run T31 (8
threads) is ``make top-final`` on run S34's views through its route
stage, then the same command again from the ECO stage on commit 115dc2f's
flow; its slack is that of its sign-offs with ``--record``, which passed
on commits 115dc2f, b48c6f2 and 4fbfac2 and failed only ``levels`` on
commit 9852926 (``closure_top.rst``, section 20). Run S34 was signed off
again on commits 9852926 and 4fbfac2 with the same figures.
Runs S36 and S37 (8 threads) are ``make slice-final`` on clean checkouts,
S36 of commit ae4839a with the two route stage files of commit a3605fc
(the content of a3605fc), S37 of commit 436720b from S36's tree stage,
with identical routed and final databases; their DRC count is the router's
last marker count, and S37's slack that of its sign-off with ``--record``
on commit 436720b (``closure_slice.rst``, section 27). Trials SX1 (8
threads) and SX2 (4 threads) are a fourth ECO round on run S37's routed
database, outside the committed flow; both stopped on a segmentation
fault in the setup repair (same section). Run T32 (8 threads) is ``make top-final``
on run S36's views in run S36's checkout, whose stages but the final one
were then taken into run S37's checkout (commit a99edc4), where ``make
top-final`` ran the final stage again with the same database; its slack
is that of its sign-off with ``--record`` on commit a99edc4
(``closure_top.rst``, section 21).
Run S38 (8 threads) is ``make slice-final`` on a clean checkout of commit
314da42 with run S37's build up to its ECO stage, whose stamps are the
same; it ran the closing stage and the final stage, and its slack is that
of its sign-off with ``--record`` on commit efcea5d (``closure_slice.rst``,
section 28). Run T33 (8 threads) is ``make top-final`` on run S38's views
in the same checkout, from synthesis; its slack is that of its sign-off
with ``--record`` on commit efcea5d (``closure_top.rst``, section 22).
