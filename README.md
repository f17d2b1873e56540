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
Every figure names the run and the commit that produced it. Run 08 is the
first pass of the base outline to GDS and sign-off, from a clean clone
(`runs/08_first_pass.rst`).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 800 MHz: placed slow-corner WNS at least -62 ps (5% of 1.25 ns), with scan, clock gates, 5% derates, 30 ps uncertainty | +85.5 ps, TNS 0 | run 08, `fbf0d29` |
| 800 MHz after the tree and repair (parasitics from placement) | setup +1.4 ps, hold +5.0 ps (fast corner) | run 08, `1181779` |
| 800 MHz after global routing and repair | setup -32.1 ps (TNS -71.8), hold +5.0 ps | run 08, `1181779` |
| ROUTED_RESULTS_ROW |
| The placed design in the short outline | +63.6 ps, TNS 0 (no tree or routing yet) | run 04, `62bc1a2` |
| Throughput `bench_symbols_per_cycle` at least 7.9 | 7.9983 (`tile_symbols_per_cycle` 6.163, which includes header, build and copy time) | run 07 (full `signoff run`), `ddba629` |
| About 50,000 placed cells (an estimate), at most 100,000 | 69,875 placed, 76,615 after the tree and repair; 72,772 synthesized at `SLOTS = 8`, 52,051 at `SLOTS = 4` | runs 04 and 08 |
| 12 SRAM macros | 12 (2 queue, 8 decode tables, build table, code lengths) | run 08 |
| Utilization 43% at RTL freeze, 2:1 outline | frozen: 11,350.4 um2 of cells after scan gives 260.28 x 130.14 um (42.7% at the floorplan, 42.1% placed) | run 08, `fbf0d29` |
| Short outline: 7% of the height off the north edge | 260.28 x 120.96 um, 46.2% placed | run 04, `62bc1a2` |
| Coverage at least 90% of lines and branches | 99.6% of lines, 99.6% of branches | run 07 (full `signoff run`), `ddba629` |
| Mutants: 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 in control logic | run 07 (full `signoff run`), `ddba629` |
| SLVT share at most 32% | 3.3% after repair against the global routes | run 08 |
| SIGNOFF_ROWS |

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
