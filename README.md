# gdeflate_frontend

The GDeflate decompression front end decodes GDeflate tiles for one
decompression engine. Compressed tiles arrive over a 512-bit AXI4-Stream, each
tile's bitstream split across 32 lanes. The block decodes the Deflate block
headers, builds the Huffman tables of each block and delivers up to eight
symbols a cycle to the LZ77 back end. Software starts tiles and reads status and
counters over AXI4-Lite. It is one flat level in ASAP7 at 800 MHz, with
`SLOTS = 8` lanes served each cycle and 12 SRAM macros.

![Placed base outline](runs/figures/place_base.png)

The picture shows the placed base outline by cell class: SRAM macros (dark),
flops (green), logic (blue), buffers (orange) and clock gates (magenta).

## Targets and results

The table compares the specification's targets with what has been measured.
Every figure names the run and the commit that produced it.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 800 MHz: placed slow-corner WNS at least -62 ps (5% of 1.25 ns), with scan, clock gates, 5% derates, 30 ps uncertainty | +86.7 ps, TNS 0 (hold -13.7 ps before the tree, fast corner) | run 04, `62bc1a2` |
| The same in the short outline | +63.6 ps, TNS 0 | run 04, `62bc1a2` |
| Throughput `bench_symbols_per_cycle` at least 7.9 | 7.9983 (`tile_symbols_per_cycle` 6.163, which includes header, build and copy time) | run 07 (full `signoff run`), `ddba629` |
| About 50,000 placed cells (an estimate), at most 100,000 | 69,734 placed, 4,766 of them taps; 72,785 synthesized at `SLOTS = 8`, 52,051 at `SLOTS = 4` | runs 03 and 04, `62bc1a2` |
| 12 SRAM macros | 12 (2 queue, 8 decode tables, build table, code lengths) | run 04, `62bc1a2` |
| Utilization 43% at RTL freeze, 2:1 outline | 42.0% placed in 260.28 x 130.14 um; the outline follows the synthesized area until RTL freeze | run 04, `62bc1a2` |
| Short outline: 7% of the height off the north edge | 260.28 x 120.96 um, 46.2% placed | run 04, `62bc1a2` |
| Coverage at least 90% of lines and branches | 99.6% of lines, 99.6% of branches | run 07 (full `signoff run`), `ddba629` |
| Mutants: 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 in control logic | run 07 (full `signoff run`), `ddba629` |
| SLVT share at most 32% | 3.3% placed | run 04, `62bc1a2` |
| Early sign-off (constraints, exceptions, taps) | passes (lock, placement, exceptions, constrained, sdc) | run 06 (CI), `62bc1a2` and `71d20c9` |
| Gate-level runs of every bench run | pass on the synthesized netlist from three random starts and all ones; the routed netlist is not made yet | run 07 (full `signoff run`), `ddba629` |
| Setup and hold after the tree and routing, IR drop, DRC, LVS, power, idle power at most 15% | not measured yet | |

## Status

The figures above come from the RTL of commit `726c287`, the flow of `62bc1a2`
and the runs recorded in `runs/`. Later commits add the clock tree, routing and
finishing stages, which have not run to completion, and change nothing that
runs up to placement.
The design is **not signed off**: `signoff run` has not given `SIGNOFF PASS`, and
the open items are listed in `signoff/pending`.

Closed:
- Specification, interface, design review (R1 to R19) and the reference model
  with its generated cases.
- The full RTL at `SLOTS = 8`, hand-written and pipelined for 1.25 ns.
  `SLOTS = 4` would come nearer the estimated 50,000 cells (52,051 synthesized
  against 72,785), but it halves the throughput below the specification's goal
  of 7.9 symbols a cycle and drops four decode-table macros, so the estimate is
  reported as missed and the design keeps its function.
- The bench (ten runs, about 2 s of simulation together), coverage, the
  four-state reset check (`make xcheck`) and mutant testing in CI. `.ci/run`
  passed from a clean clone with an empty home folder in 19 to 22 minutes on
  eight cores (run 06; 22 min 4 s at `fe3b251`).
- Constraints for modes `func` and `shift`, which pass the early sign-off.
- Placement in both outlines at 1.25 ns with stitched scan chains, held to the
  floorplan and scan targets by `scripts/check_floorplan.tcl`.

Open:
- Clock tree, routing, fill and GDS: the flow scripts exist but no routed
  database has been made from the current RTL, so every layout, timing, power,
  IR, DRC and LVS check of `signoff run` is open.
- Gate-level simulation of the bench on the routed netlist (every run passes
  on the synthesized netlist).
- The scan shift simulation and the clock insertion and skew report, which need
  the routed netlist.
- RTL freeze, and with it the fixed outline.
- CI takes up to 22 minutes, over the 20 aimed at; most of it is synthesis,
  global placement and the early sign-off.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, stream format, pipeline, memories, clocks, resets, modes, floorplan, power grid, margins |
| `doc/interface.rst` | Ports, register map and the outcome where requests meet |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them |
| `runs/runs.rst` | Table of runs and the record of each run that decided something |

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
`SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Tcl 8.6 with tcllib, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Building

| Command | Result |
|---|---|
| `make ci` | The test command: lint, model self-check, `signoff run --only lock,design,bench,mutants`, synthesis and global placement of the base outline, the floorplan check and `signoff run --early` |
| `make lint` | Verilator lint at `SLOTS` 8 and 4; `SLOTS = 16` must be refused |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make place OUTLINE=base\|short THREADS=8` | Synthesis, floorplan with scan, placement and timing repair |
| `make cts route` | Clock tree and routing |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make picture` | Draws a stage database into a PNG |

`.ci/run` installs what it needs and runs `make ci`. Build results go to
`build/`.
