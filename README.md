# Nyasa-FRW

Nyasa-FRW is the frame reassembly buffer of an 8K AV1/HEVC decoder, built on
ASAP7 at 1.0 GHz. Eight reconstruction cores, one per tile column, write 4x4
blocks of 10-bit samples into eight identical hardened slice partitions. Each
slice gathers its core's blocks into 16-sample line words and merges them into
four banks, each of one 256x128 and one 256x32 SRAM, that hold the core's two
newest 64x64 superblocks with 4:2:0 chroma. Seam corrections from the core on
the right arrive over a one-cycle link. The top's release sequencer lets each
finished superblock out as line bursts over an OR spine to one output port
for the frame-store compressor. The design has 64 SRAMs.

![Routed top of run T33: eight slices against the north edge, the top's units and the H-tree in the south band](runs/images/top_t33_routed.png)

The RTL last changed at commits 3cbb817 and 44376b5. The first gives the
seam receive FIFO and the forwarder's credits 32 entries, so that cores on
the schedule of the interface specification never see `ready` low while
the first seam beats wait for a randomly ordered superblock's flush. The
second lets the gather take the next superblock's blocks during a flush at
`BANKS` other than 4 and leaves the logic at 4 unchanged. Both levels are
built through scan, clock trees, routing and GDS at a fixed outline, set
from 52% flat utilization of the first full pass's routed cells and SRAMs
(specification, section 6.1). The outline and the areas and power of runs
S38 (slice) and T33 (top), which `make` builds from this commit, are given
below.

| Item | Value |
|---|---|
| Die | 989.712 x 204.12 um, 202,020 um2, 4.85 to 1 |
| Slice | 113.184 x 181.44 um, eight in a row on a 124.848 um pitch |
| Channels between slices | 11.664 um |
| SRAMs | 32 `fakeram_256x128` and 32 `fakeram7_256x32`, 56,179.2 um2 |
| Slice standard cells, routed | 6,311.5 um2 (run S38) |
| Top standard cells, routed | 3,252.1 um2 (run T33) |
| Power of the workload | 372.0 mW (run T33); run S38's slice alone 46.7 mW |

The ports and registers are specified in the interface specification
(`doc/interface.rst`). The integration notes (`doc/integration.rst`) give the
hand-off views, pins, power grid, clock taps and slice port budgets.

## Sign-off

`make signoff` builds both levels from synthesis, signs off each with
`--record`, and then runs `make flat` and `make targets`. On this commit
it builds the slice as run S38 and the top as run T33 on the slice's views
(8 threads a level), and both levels are signed off:

- Slice, run S38: **SIGNOFF PASS**, 27 checks passed (+18.4 ps of setup
  at SS, +4.6 ps of hold at FF, no router marker, LVS clean). Its closing
  stage, after the ECO stage, put two repeaters on long nets of the reset
  input's budget paths, laid the one net of the ECO stage's last shorts
  again away from an SRAM edge, and swapped 15 cells of the slowest paths
  to SLVT (`runs/closure_slice.rst`, section 28).
- Top, run T33: **SIGNOFF PASS**, 29 checks passed (+10.1 ps of setup at
  SS, +3.7 ps of hold at FF on the slice's views; `levels` reads the
  slice's sign-off as passed) (`runs/closure_top.rst`, section 22).

Signed off again on commit dd9e9ce without `--record`, after the records
were committed, the slice gives SIGNOFF PASS with 28 checks passed (42
minutes at 4 threads, beside the continuous-integration check) and the
top SIGNOFF PASS with 30 (32 minutes at 14 threads), each with `record`
within 2% of `runs/signoff.csv`.

`make signoff` itself was not run as one command on this commit: its steps
were run one by one on the builds of runs S38 and T33, in its order (the
slice's sign-off beside the top's build, `make flat` beside the top's
sign-off, then `make targets`). Read flat, the design meets setup and hold
at SS and FF in the functional and the scan shift mode, and misses the
clock skew limit across both levels (127.5 ps at SS against 100 ps), as
well as the two clock allocations of the specification and the flat
utilization target (see Open items); `make flat` and `make targets` fail on
those, so `make signoff` ends with a failed status although both
sign-offs pass. The top's `levels` check reads the slice's own sign-off
report, so the slice's run must be complete before the top's begins, as
`make signoff` orders them.

The earlier RTL, with 16 seam credits, passed both sign-offs as runs S33
and T30 (release run V2 on commit 7a257a1, `runs/release_1_1.rst`), and
fails the testbench run `+test=seam_orders`. Release 1.1 is not tagged.

The worst slack of each level and of the flat design is given below. The
30 ps setup and 10 ps hold uncertainty and 5% OCV on cells and nets are
already applied, so these margins are what is left over.

| Level | Run | Setup at SS | Hold at FF |
|---|---|---|---|
| Slice | S38 sign-off | +18.4 ps | +4.6 ps |
| Top, on the slice views | T33 sign-off | +10.1 ps | +3.7 ps |
| Flat, functional mode, both netlists with their SPEF | `make flat` on T33 with S38 | +4.8 ps | +3.7 ps |
| Flat, scan shift mode | `make flat` on T33 with S38 | +5,956.6 ps | +3.7 ps |

The views of run S38 (abstract and Liberty) carry the slice's internal
paths as its sign-off reads them. The SRAM models have a typical view only
and take a 10% derate, and the timing figures that rest on them are
estimates (specification, section 2).

## Targets and results

The table gives each target with the figure of runs S38 and T33. `make
flat`, `make targets` and the simulations ran on their final databases and
netlists.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all eight cores at one block every 10 cycles | at least 0.8 words a cycle | 0.828 | bench `+test=workload`, S38 and T33 sign-off |
| Core stall cycles in that workload | 0 | 0 | same |
| Core stall cycles with random block order and seams at once | 0 | 0, at most 21 of 32 seam credits out | bench `+test=seam_orders` |
| The same at `BANKS` of 3, 5 and 6 | 0 | 0, at most 33, 35 and 26 of 64 credits out | `tests/test_banks.py` |
| Release request to output word | at most 8 cycles | 7 (15 from the last pixel block) | bench `+test=latency`, `make targets` |
| Cells per slice | 22,000 planned, ceiling 44,000 | 31,582 after synthesis | S38 sign-off |
| SRAM macros | 64 | 64 (8 slices x 4 banks x 2) | S38 and T33 sign-off |
| Testbench, coverage, mutants, gate simulation, equivalence | signoff | pass on both levels (mutants 90% at the slice and 96.7% at the top, control mutants 100% at both) | S38 and T33 sign-off |
| Slice setup and hold, routed, SS and FF | signoff | +18.4 ps setup at SS, +4.6 ps hold at FF | S38 sign-off |
| Slice slew and clock pin slew | signoff | no pin over its limit (worst 0.3161 ns at SS), clock pin slew 52.4 ps at TT | S38 sign-off |
| Slice routing, LVS, DRC | signoff | 0 router markers, LVS clean, DRC passes (15,403 markers in the rules that stock blocks also break, not judged) | S38 sign-off |
| Top setup and hold, routed, SS and FF | signoff | +10.1 ps setup at SS, +3.7 ps hold at FF | T33 sign-off |
| Top slew and clocks | signoff | no pin over its limit (worst 0.3178 ns at SS), port register skew 36.2 ps at SS, clock pin slew 37.4 ps at TT | T33 sign-off |
| Top routing, LVS, DRC | signoff | 0 router markers, LVS clean, DRC passes (122,933 markers in 16 rules that stock blocks also break, not judged) | T33 sign-off |
| Static IR drop | 1% slice, 2% top, 3% together | slice 0.69%, top 1.154% (VSS), 1.722% together | S38 and T33 sign-off, `make targets` |
| Die area and aspect | 200,000 to 203,000 um2, 4.5 to 5.5 | 202,020 um2, 4.85 | T33 sign-off |
| Flat timing, functional mode, SS and FF | project script | setup +4.8 ps at SS, hold +21.6 ps at SS and +3.7 ps at FF; seam, status, spine, release and configuration paths met | `make flat` |
| Flat timing, scan shift mode, SS and FF | project script | setup +5,956.6 ps at SS, hold +21.6 ps at SS and +3.7 ps at FF; `scan_en` to every slice's scan enables and clock gates and `scan_in` to each slice's first flops met | `make flat` |
| Slice budgets in all eight placements | specification, section 8 | met in all eight copies at both corners, worst +27.5 ps | `make flat` |
| Clock insertion across both levels | 600 ps | 575.2 ps at SS, 416.2 ps at FF | `make flat` |
| Clock skew across both levels, SRAM clock pins included | 100 ps | **not met** with 127.5 ps at SS, 103.0 ps at FF | `make flat` |
| H-tree, `clk` pin to tap | 240 ps at SS (allocation, specification, section 7.2) | **not met** with 252.8 ps at SS (176.5 ps at FF) | `make flat` |
| Slice tree, slice clock pin to register | 260 ps at SS (allocation, specification, section 7.2) | **not met** with 322.4 ps at SS | `make flat` |
| Tap window, read flat | 20 ps | 11.1 ps at SS, 8.2 ps at FF | `make flat` |
| Scan chains, shift simulation | 34 whole chains | 34 chains, 80,355 flops pass | `scripts/scan_shift_sim.sh` on the final netlists |
| Four-state simulation after reset | no unknown control output | 57 control signals known after reset, on the RTL and the final netlists | `scripts/sim_four_state.sh all` |
| Hold buffers | under 10% of cell area | 6.15% of the top's cell area | `make targets` |
| SLVT share of cells | at most 32% | 12.31% | `make targets` |
| Flat utilization at the fixed outline | 51 to 53% | **not met** with 55.59% | `make targets` |
| Channel width | at most 12 um | 11.664 um | `make targets` |
| Seam and status links flop to flop | no cell between | 0 cells between | `make targets` |

## Open items

These rows stand in `signoff/pending`, each with its figure and cause. All
are the project's own targets; neither level's sign-off has an open row.

| Row | Figure | Limit | Cause |
|---|---|---|---|
| `flat_clock_skew` | 127.5 ps at SS (103.0 ps at FF) | 100 ps | The latest registers are the two halves of one gather group's clock gate (16 registers each), on the slice tree's branch of `clktree_2_2`, whose input net takes 59.6 ps of wire with 198.0 ps of slew at SS, so that the branch switches 58.8 ps after its neighbour `clktree_2_5`. The earliest pins are the SRAMs' clock pins, which the ECO stage sets about 40 ps ahead of the register mean. No attempt at it yet on this slice's tree. |
| `htree_insertion` | 252.8 ps at SS (176.5 ps at FF) | 240 ps | The tree stage extracts 195.5 ps from the drawn wires alone (run T31). The rest is coupling and the loaded repeaters across the die at SS, after the tracks beside the tree's M6 and M7 wires were blocked for signals (run T27: 306.2 ps). |
| `slice_clock_insertion` | 322.4 ps at SS (copy 4) | 260 ps | The trunk buffer between the two halves of the slice's tree alone takes the mean register arrival from 273.0 to 288.0 ps (runs S30 to S33), and the latest leaves stand on the slow branch of `clktree_2_2` (row `flat_clock_skew`). |
| `flat_utilization` | 55.59% | 51 to 53% | The 32-entry receive FIFO, which keeps cores free of back-pressure on the schedule, grew each slice's routed cells to about 6,300 um2 (run S38: 6,311.5 um2). At the largest die area of the top's limits (203,000 um2) the same cells and SRAMs would still fill about 55%, so no outline within the limits reaches 53% with this RTL. |

The total insertion meets 600 ps, so the two tree rows miss only their
allocation.

The top's sign-off feeds its grid at the 1,120 VDD and 1,040 VSS points
that `scripts/bump_sources.py` prints from the routed database: the
specification's bumps on a 50 um array for each rail (76 VDD and 72 VSS
bumps, each feeding the M9 straps of its net under its 16 um pad at five
heights). Its IR figures are of those points. `scripts/floorplan_top.py`
also writes `bumps.json` and `bumps.toml` into the top's plan folder, a
staggered plan of 76 bumps a rail on every eighth M9 strap pair (1,140
points a rail), which no step of the flow or sign-off reads; that plan is
not the specification's and was never analysed.

The mutant checks pass their limit at both levels, and some mutants
survive (`runs/function_checks.rst`, sections 3.2 and 3.3). Three survive at
the slice (the merge's bypass data bit 53, the age order of strip 1 and the
reset of `right_merged[1]`) and at the top slice 0's seam forwarder, which
core 0 never feeds. That section argues for each that no output changes
under the inputs that the interface allows; its port-by-port simulations
of the mutated netlists were run on the earlier RTL only. The top's
sign-off on commit 4fbfac2 also left bit 1 of the beat count held at 0 in
slice 2's luma end-of-block compare, which sign-off's own proof had found
equivalent in every earlier run and left undecided in that one;
`tests/test_seam_tx_equivalence.py` proves it equivalent by temporal
induction. The merge's
read-back bypass is covered only by the Murphi pipeline model (finding M3
of the design review), because no bench run reaches it.

## Test command

```
make check
```

It runs `signoff` on both levels for lock, design, testbench, coverage and
mutants, takes the slice through global placement with the flow's checks,
runs `signoff run --early` on the placed slice and on the synthesized top,
holds the placed slice to its floorplan and scan targets, and runs the
project's tests (`tests/`). It ends with one line, `N passed, N failed`.
From a fresh clone of commit dd9e9ce with an empty HOME it took 24.2
minutes beside the slice's sign-off and reported 8 passed.

The other targets are listed below.

| Target | Action |
|---|---|
| `make sim` | every testbench run on the RTL |
| `make model` | the Murphi models, outside CI |
| `make slice-final`, `make top-final` | one level to GDS |
| `make slice-signoff`, `make top-signoff` | the whole sign-off run of one level |
| `make flat` | flat timing of both levels at SS and FF in the functional and shift modes, clock arrivals and each slice copy's budgets |
| `make targets` | the project's target scripts on the final databases |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) with their read-back and manifest |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each with `--record`, then `make flat` and `make targets`, ending with each verdict |

From an empty build folder, the slice took 3 hours 34 minutes of stages up
to its ECO stage (route stage 71 minutes and ECO stage 127 minutes, beside
a second slice build; run S37), then 22 minutes of closing stage and 3 of
final stage (run S38), and the top 58 minutes at 8 threads (run T33). The
slice's sign-off then took 26 minutes at 6 threads beside the top's build,
the top's 43 minutes at 8, `make flat` 26 minutes beside it and `make
targets` 7 minutes.

## Tools

The project needs these tools, installed on the machine: `signoff` (the
sign-off command, for which only SIGNOFF PASS is sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The ASAP7
platform of OpenROAD-flow-scripts provides the cells and the
`fakeram_256x128` and `fakeram7_256x32` SRAM views. No kit file is copied
into the repository.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, slot completion check, behavioural SRAM and clock-gate models |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | flow settings by stage, floorplan, clock trees, power grid, ECO, hand-off and check scripts |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface specification, integration notes, review table, protocol models |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |
| `tests/` | own tests, with `tests/cases/` holding inputs that the project writes |

## Release history

Release 1.0 is the commit tagged `v1.0`. It is a hand-off of the design as
built, with its views, scripts, records and open items, and it is not signed
off. Its release run V1 (`make signoff` on a fresh clone of commit 3bdf8f6)
rebuilt runs S8 and T12 bit for bit. Both levels ended SIGNOFF OPEN, with
misses in setup, hold, slew, routing and the clock trees, and at the top in
IR drop, DRC and LVS as well. The record is `runs/release_1_0.rst`.

Since then the slice's clock tree, its ECO stage and its routing at the SRAM
edges were reworked until run S32 passed sign-off, and its ECO stage now
sets the SRAM clock branches and the late leaves again on the routed wires
(`runs/closure_slice.rst`, sections 7 to 24). The top was rebuilt on the
routed slice's views with an ECO stage of its own, resistance-aware global
routing and the tracks beside the H-tree kept free of signals, and runs T24
and T26 to T28 passed sign-off (`runs/closure_top.rst`, sections 4 to 19).
The release run V2 of release 1.1 is recorded in `runs/release_1_1.rst`.
The seam receive FIFO and its credits then grew to 32 entries (commit
3cbb817), and both levels were laid out again as runs S34 and T31 and signed
off (`runs/closure_slice.rst`, sections 25 and 26, and `runs/closure_top.rst`,
section 20). Runs S38 and T33 are the layouts that `make` builds from
the current RTL text and flow, and both pass sign-off
(`runs/closure_slice.rst`, sections 27 and 28, and `runs/closure_top.rst`,
sections 21 and 22).
The table of all runs is `runs/index.rst`.
