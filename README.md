# gdeflate_frontend

The GDeflate decompression front end decodes GDeflate tiles for one
decompression engine. Compressed tiles arrive over a 512-bit AXI4-Stream, each
tile's bitstream split across 32 lanes. The block decodes the Deflate block
headers, builds the Huffman tables of each block and delivers up to eight
symbols a cycle to the LZ77 back end. Software starts tiles and reads status and
counters over AXI4-Lite. It is one flat level in ASAP7 at 800 MHz, with
`SLOTS = 8` lanes served each cycle and 12 SRAM macros.

![Routed base outline](runs/figures/route_base.png)

The picture shows the routed base outline of run 08 by cell class: SRAM macros
(dark), flops (green), logic (blue), buffers (orange), clock gates (magenta) and
clock buffers.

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
| 800 MHz routed and extracted, signed off in modes `func` and `shift` at SS, TT and FF | setup -20.5 ps at SS in `func` (14 endpoints, TNS -98.7); hold in `shift` misses at every corner: -40.3 ps at SS (11 endpoints), -35.3 at TT and -27.9 at FF (17 each), all `scan_en` to scan-enable pins; setup in `shift` and hold in `func` met at every corner | run 08, `813680c` |
| The placed design in the short outline | +63.6 ps, TNS 0 (no tree or routing yet) | run 04, `62bc1a2` |
| Throughput `bench_symbols_per_cycle` at least 7.9 | 7.9983 (`tile_symbols_per_cycle` 6.163, which includes header, build and copy time) | run 07 (full `signoff run`), `ddba629` |
| About 50,000 placed cells (an estimate), at most 100,000 | 69,875 placed and 76,615 after the tree and repair (run 08, `1181779`); 72,772 synthesized at `SLOTS = 8` (run 08, `fbf0d29`); 52,051 at `SLOTS = 4` (run 03, `726c287`) | runs 03 and 08 |
| 12 SRAM macros | 12 (2 queue, 8 decode tables, build table, code lengths) | run 08, `813680c` |
| Utilization 43% at RTL freeze, 2:1 outline | frozen: 11,350.4 um2 of cells after scan gives 260.28 x 130.14 um (42.7% at the floorplan, 42.1% placed) | run 08, `fbf0d29` |
| Short outline: 7% of the height off the north edge | 260.28 x 120.96 um, 46.2% placed | run 04, `62bc1a2` |
| Coverage at least 90% of lines and branches | 99.6% of lines, 99.6% of branches | run 07 (full `signoff run`), `ddba629` |
| Mutants: 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 in control logic | run 07 (full `signoff run`), `ddba629` |
| SLVT share at most 32% | 3.3% of 76,615 routed cells (`scripts/cell_mix.tcl`) | run 08, `813680c` |
| Detailed routing without violations, no overflow | no global overflow; 7 M4 spacing violations at decode-table SRAM pins | run 08, `813680c` |
| Static IR drop at most 2%, sources at the top's M8 straps (21.6 um pitch) | 2.13% VDD, 2.24% VSS, at the code-length SRAM | run 08, `813680c` |
| Idle power at most 15% of full-load standard-cell power | 9.4% (2.245 of 23.908 mW; 77.90 mW total at full load with the SRAMs) | run 08, `813680c` and `scripts/idle_power.py` |
| Clock: registers on port paths near the mean arrival; clock-pin slew at most 60 ps at TT | own check passes at SS and FF (within 30 ps); sign-off port skew 57 ps; slew 63.5 ps on 10 of 15,552 pins | run 08, `813680c` |
| Scan: every chain shifts without loss | 16 chains, 15,550 flops, pass on the routed netlist | run 08, `813680c` |
| DRC, LVS (traced), antenna, equivalence to the synthesized netlist, crossings, gate-level runs on the routed netlist | pass | run 08, `813680c` |
| The routed netlist matches the RTL (signoff `rtl`) | 6 of 292 outputs and 1,206 of 15,774 register next states differ; cause not yet found | run 08, `813680c` |


## Status

The figures come from the runs recorded in `runs/`; each row names its
commit. The RTL is frozen at `726c287`. The design is **not signed off**:
run 08's `signoff run` gave SIGNOFF FAIL, and every miss stands in
`signoff/pending` with its figure.

Closed:
- Specification, interface, design review (R1 to R19) and the reference model
  with its generated cases.
- The full RTL at `SLOTS = 8`, hand-written and pipelined for 1.25 ns, frozen
  at `726c287` with 11,350.4 um2 of cells after scan and the outline
  260.28 x 130.14 um. `SLOTS = 4` would come nearer the estimated 50,000
  cells (52,051 synthesized against 72,772), but it halves the throughput below
  the specification's goal of 7.9 symbols a cycle and drops four decode-table
  macros, so the estimate is reported as missed and the design keeps its
  function.
- The bench, coverage (in CI), the four-state reset check (`make xcheck`) and
  mutant testing. `.ci/run` passed from a clean clone with an empty home
  folder in 18 min 4 s at `e79c725` (run 06).
- The first pass of the base outline to GDS (run 08): scan stitched by
  placement and reordered by clock leaf, the clock tree with the unit gates
  at the root and the SRAMs on the register tree, hold repair, global routing
  without overflow, detailed routing, fill, GDS, LEF and Liberty views, and
  the full `signoff run` in both modes at three corners.
- The own checks, each seen to fail on a bad input: scan shift
  (`scripts/scan_shift.tcl`), clock insertion and skew
  (`scripts/clock_skew.tcl`), SLVT share, utilization and outline
  (`scripts/cell_mix.tcl`), idle power (`scripts/idle_power.py`), four-state
  reset (`scripts/reset_xcheck.tcl`). All pass on run 08's routed design.

Open (each in `signoff/pending`):
- Setup -20.5 ps at SS: no repair after detailed routing yet. Hold -40.3 ps in
  mode `shift` from `scan_en`, which the flow holds at 0 while it repairs.
- IR drop 2.13% and 2.24% against 2%, at the code-length SRAM.
- 7 M4 spacing violations at decode-table SRAM pins; clock-pin slew 63.5 ps on
  10 pins; 20 to 41 pins over the 0.32 ns slew limit.
- The `rtl` check: outputs and registers differ from the RTL in its random
  cycles, while the gate-level bench runs and `equiv` pass; not yet explained.
- Constant outputs and unread inputs to be listed with reasons.
- `runs/signoff.csv` (a run with `--record`), and the short outline past
  placement.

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
| `make ci` | The test command: lint, model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the idle power check on its bad input, synthesis and global placement of the base outline, the power source check, the floorplan check and `signoff run --early` |
| `make lint` | Verilator lint at `SLOTS` 8 and 4; `SLOTS = 16` must be refused |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make place OUTLINE=base\|short THREADS=8` | Synthesis, floorplan with scan, placement and timing repair |
| `make tree cts route finish gds views` | Clock tree, repair, routing, fill, GDS, LEF and Liberty views |
| `make signoff` | Builds to GDS from a clean checkout, runs `signoff run` in full, the idle window's power, and the own checks with their bad inputs (outside CI; about four hours on eight threads, up to 31 GB) |
| `make check-scan check-clocks check-cells` | The own scan, clock and cell checks on the routed design |
| `make power-sources` | Regenerates `signoff/gdeflate_frontend.power.toml` from the grid |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make picture` | Draws a stage database into a PNG |

`.ci/run` installs what it needs and runs `make ci`. Build results go to
`build/`.
