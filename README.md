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

![Placed top level: eight slices against the north edge, the top's units in the south band](doc/images/frw_top_placed.png)

The design is **not signed off**. The trial netlist of both levels is placed
at 1.0 GHz; clock trees, routing, GDS and the whole sign-off run are open.

## Targets and results

The figures below name the run that gave each; run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all eight cores at one block every 10 cycles | at least 0.8 words a cycle | 0.828 | bench `+test=workload` |
| Core stall cycles in that workload | 0 | 0 | bench `+test=workload` |
| Release request to output word | at most 8 cycles | 7 (15 from the last pixel block) | bench `+test=latency`, assertion in `frw_top` |
| Cells per slice | 22,000 planned, ceiling 44,000 | 27,152 after synthesis | slice synthesis, `runs/trial_netlist.rst` |
| Flat utilization for the outline | 52% | about 53% on the placed cells | runs S3 and T5 |
| Top's own cells | 12,000 planned, ceiling 24,000 | 14,676 after synthesis | top synthesis, `runs/trial_netlist.rst` |
| SRAM macros | 64 | 64 (8 slices x 4 banks x 2) | slice synthesis |
| Slice setup at SS after placement | within 50 ps of the period | +19.4 ps | run S3, `runs/trial_netlist.rst` |
| Top setup at SS after placement | within 50 ps of the period | -30.9 ps | run T5, `runs/trial_netlist.rst` |
| SLVT share of cells | at most 32% | 8.6% (placed slice) | run S2 |
| Testbench, coverage, mutants | signoff | pass at both levels: 99.6% of lines, mutants 86.7% (slice) and 96.7% (top) | `make check` on 9bd9439, `runs/function_checks.rst` |
| Setup and hold at SS and FF with parasitics, both modes | signoff | not run | open |
| Clock tree: tap window 20 ps, insertion 600 ps, skew 100 ps | own script | not built | open |
| Hold buffers under 10% of cell area | own script | not built | open |
| Static IR drop, 1% slice and 2% top | signoff | not run | open |
| DRC and LVS | signoff | not run | open |
| Flat timing across both levels | own script | not run | open |

## Test command

```
make check
```

It runs `signoff` on both levels for lock, design, testbench, coverage and
mutants, takes the slice through global placement with the flow's own checks,
runs `signoff --early` on the placed slice and on the synthesized top, holds
the placed slice to its floorplan and scan targets, and runs the project's
own tests (`tests/`). It ends with one line, `N passed, N failed`.

Other targets: `make sim` (every testbench run), `make model` (the Murphi
models, outside CI), `make slice-place`, `make top-place`, `make
slice-abstract`.

## Tools

The project needs these tools, installed on the machine: `signoff` (the
sign-off command; only SIGNOFF PASS is sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and rumur for `make model`. The ASAP7 platform of
OpenROAD-flow-scripts provides the cells and the `fakeram_256x128` and
`fakeram7_256x32` SRAM views; no kit file is copied into the repository.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench and behavioural SRAM and clock-gate models |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | flow settings by stage, floorplan, power grid and check scripts |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface specification, review table, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | own tests; `tests/cases/` holds inputs that the project writes |
