# gdeflate_frontend

The GDeflate decompression front end decodes GDeflate tiles for one
decompression engine. Compressed tiles arrive over a 512-bit AXI4-Stream, each
tile's bitstream split across 32 lanes. The block decodes the Deflate block
headers, builds the Huffman tables of each block and delivers up to eight
symbols a cycle to the LZ77 back end. Software starts tiles and reads status and
counters over AXI4-Lite. It is one flat level in ASAP7 at 800 MHz, with
`SLOTS = 8` lanes served each cycle and 12 SRAM macros, delivered in two
outlines: the base outline (260.28 x 130.14 um) and the short outline
(260.28 x 120.96 um), which gives up a strip at the north edge.

![Routed base outline](runs/figures/route_base.png)

![Routed short outline](runs/figures/route_short.png)

The base picture shows the final database of run 29 (`ff99f6c`), the short
one that of run 26 (release 1.0), since the short outline did not finish in
runs 28 and 29 (`scripts/layout_picture.tcl`, as `make picture PICTURE_STAGE=6_final`
and `make picture-short` run it), by cell class: SRAM macros (dark), flops
(green), logic (blue), buffers (orange), clock gates (magenta) and clock
buffers.

## Release 1.1: not reached

Run 29 (record `runs/29_release.rst`) was a release run of `ff99f6c`: one
`make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record
SIGNOFF_OUTLINE_JOBS=2` in a clean clone with an empty `build/` folder,
from 03:51 UTC on 2026-12-27. `ff99f6c` changes only the ECO's route
rounds from `8f7b875`, whose release run (run 28, record
`runs/28_release.rst`) stopped the short outline in those rounds.

- Base outline: built from synthesis to GDS and signed off, reproducing run
  28 in every figure read (of those that `--record` writes, only the wire
  length moved, by 1 um). `SIGNOFF OPEN`: 28 checks pass and only `rtl` is
  open, under its `tool:` row (the same 349 register next states and one
  SRAM input as runs 17 to 28). Every own check passed, among them the port
  window at extraction (worst +26.3 ps at SS, +23.8 ps at FF) and the
  flow's final table against sign-off's (`make check-timing`, within
  0.00 ps).
- Short outline: it reproduced run 28 up to its detailed route, and its
  ECO repeated trial B of record 29, which ran the new rounds on run 28's
  routed short database and was clean after five rounds where run 28
  stopped after eight. Run 29 was stopped at the hand-over inside those
  rounds (after five checks, with trial B's lists of 9, 4, 2, 1 and 2 nets),
  so the short outline's sign-off and own checks did not run.

Release 1.0 (`7b9dfcc`) stays the latest release. The figures of the
targets table below are run 29's for the base outline and run 26's for the
short outline.

## Release 1.0

Release 1.0 is commit `7b9dfcc`. Run 26 (record
`runs/26_release.rst`) built and signed off both outlines from it in one
`make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record
SIGNOFF_OUTLINE_JOBS=2`, in a clean clone with an empty `build/` folder and
no change to the clone while it ran (the run's own `--record` renews
`runs/signoff.csv`), from 03:44 to 08:12 UTC on 2026-12-26.

Signed off: neither outline gives `SIGNOFF PASS`.

- Base outline: `SIGNOFF OPEN`. 28 checks pass; the one open item is the
  `rtl` check, under its `tool:` row (see Tools).
- Short outline: `SIGNOFF OPEN`. 28 checks pass, among them `slack` (run
  25 failed it on one hold path at SS by 0.417 ps), `[frozen]` and `equiv`;
  the one open item is the `rtl` check, under its `tool:` row.

Both outlines miss the specification's own 30 ps port window
(`scripts/clock_skew.tcl`): the base outline on nine control registers of
the output cone at SS (up to +39.5 ps) and eight at FF (up to +33.7 ps),
the short outline on one register at FF
(`u_stream_input.beat_high_plus[12]`, +30.3 ps) and none at SS. Sign-off's
port skew passes in both.

Release notes:

- Function: the full RTL at `SLOTS = 8`, frozen at `726c287`; 7.9983 symbols
  a cycle on the bench, coverage 99.65% of lines and 99.60% of branches, 30
  of 30 mutants killed.
- Base outline, 260.28 x 130.14 um, and the short outline, 260.28 x
  120.96 um, from the base's final netlist with the north pins moved down in
  order and the others in place.
- Hand-off views of each outline (`make views`): GDS, LEF abstract, Liberty
  models at SS, TT and FF each written in a session of its own, netlist,
  SPEF, the SDC of modes `func` and `shift`, and the pin file; read back by
  `make check-views`.
- Since run 25: the ECO's hold sessions of one corner list every endpoint
  under 3 ps, not only those under 0 ps, and give each one delay cells, up
  to three, until its fast-corner slack has risen by what the sessions read
  it short of 3 ps (record 26). The short outline's path that failed at SS in
  run 25 (-0.417 ps) was listed and given cells, and sign-off now passes hold
  there at every corner; the base's hold at FF went from +0.385 to
  +3.077 ps.
- Both outlines give `SIGNOFF OPEN` with the `rtl` rows alone; the port
  window misses above and the items under Open stand at the release.

## Since release 1.0

The RTL is release 1.0's. The layout scripts differ in the following, all
but the last in run 28 (`8f7b875`), all in run 29 (`ff99f6c`), and on the
base outline through sign-off in both (records 27 to 29):

- Port leaves (`flow/lib/port_leaves.tcl`): at the tree stage of both
  outlines, after the chain reorder, port registers more than 25 ps from
  their clock's mean at SS or FF on the estimate get a leaf buffer of their
  own at their centre, fed from the net of their gating domain's tree whose
  arrival plus the leaf's stage comes nearest the mean at both corners. Run
  28: base 5 leaves, worst port register +55.7 to +24.0 ps on the estimate,
  and the own port-window check passed at extraction (+26.3 ps at SS,
  +23.8 ps at FF); short 4 leaves, +51.6 to +20.5 ps, and the window passed
  on the routed database before the ECO. The cost on the base: the leaves'
  wires on the ungated branch's first net made that branch's other
  registers about 13 ps later, setup at SS fell from +17.6 to +11.8 ps, and
  the ECO took 67 cells to SLVT where run 26 took 16. Leaves standing at
  their feed (record 27, trial C) kept setup but failed the window at SS and
  the clock-pin slew.
- Timing in sign-off's order: every session that times an extracted
  database reads the parasitics before the SDC; the ECO's hold endpoints and
  the final report's figures come from one session per corner and mode
  (`flow/lib/corner_timing.tcl`). Run 28, base: the final table equals
  sign-off's (`make check-timing`).
- ECO delay cells judged on the placement estimate of their new nets. Run
  28: one cell an endpoint on both outlines (6 on the base, 23 on the short
  outline); on the base no endpoint would have reached the margin with one
  fewer (the short outline has no final sessions to compare).
- The base's scan chain tail takes only a buffer that feeds the scan output
  alone, as the short outline's did (run 28: scan shift and the gate-level
  runs pass).
- ECO route rounds (`flow/lib/eco_route.tcl`, `ff99f6c`, record 29): the
  router does not mark corner spacing against held nets, so a round routes
  again only the net of each check marker that the last round routed, and
  lays a routing obstruction, the marker grown by 20 nm, over each marker
  so far for the detailed route alone. Markers on M1, M2 and their cuts,
  where an obstruction can cover pin access, route both nets again as
  before. Trial B on run 28's short ECO: 10, 4, 2, 1, 1 and 0 markers; run
  29's base: 1 marker, then none.

## Targets and results

The table compares the specification's targets with what was measured, for
each outline. The base outline's figures come from run 29 at `ff99f6c`
(equal to run 28's at `8f7b875` in every figure given here), the short
outline's from run 26 at `7b9dfcc` (release 1.0), since the short outline
stopped in its ECO in run 28 and did not finish in run 29; the Runs column
names base, then short.

| Target (specification) | Base outline | Short outline | Runs |
|---|---|---|---|
| 800 MHz: placed slow-corner WNS at least -62 ps (5% of 1.25 ns), with scan, clock gates, 5% derates, 30 ps uncertainty | +70.2 ps, TNS 0 | +70.2 ps, TNS 0 | 29, 26 |
| 800 MHz after global routing and repair | setup +2.6 ps on the platform's wire values, hold +8.0 ps on the scaled ones | setup +10.0 ps, hold +8.0 ps | 29, 26 |
| 800 MHz routed and extracted, signed off in modes `func` and `shift` at SS, TT and FF | setup +11.8 ps at SS in `func` (-1.0 before the ECO); hold +5.87 ps at SS, +9.40 ps at TT, +3.16 ps at FF; passes | setup +14.9 ps at SS in `func` (-0.7 before the ECO); hold +13.96 ps at SS, +10.8 ps at TT, +2.94 ps at FF; passes | 29, 26 |
| Throughput `bench_symbols_per_cycle` at least 7.9 | 7.9983 (`tile_symbols_per_cycle` 6.163, with header, build and copy time) | the same netlist | 29, 26 |
| About 50,000 placed cells (an estimate), at most 100,000 | 76,187 placed; 72,091 synthesized at `SLOTS = 8`; 52,051 at `SLOTS = 4` (run 03) | 75,391 placed, from the base's netlist | 29, 26 |
| 12 SRAM macros | 12 (2 queue, 8 decode tables, build table, code lengths) | 12, placed again | 29, 26 |
| Die area goal, utilization 43% at RTL freeze | 260.28 x 130.14 um, 33,872.8 um2 (goal at most 33,873 passes); 12,272.6 um2 of cells, 46.1% of the core less macros | 260.28 x 120.96 um, 31,483.5 um2 (its goal at most 31,484 passes); 12,194.4 um2 of cells | 29, 26 |
| Short outline: 7% of the height off the north edge | | 260.28 x 120.96 um; north pins moved down in order (9.180 um), the others in place | 26 |
| Coverage at least 90% of lines and branches | 99.65% of lines, 99.60% of branches | the same RTL | 29, 26 |
| Mutants: 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | the same RTL | 29, 26 |
| SLVT share at most 32% | 3.9% | 4.0% | 29, 26 |
| Detailed routing without violations, no overflow | 0 violations after 7 passes, no overflow; ECO routes clean after two checks | 0 violations after 6 passes, no overflow; ECO routes clean after two checks (run 28: still two markers after eight checks; the rounds of `ff99f6c` routed that ECO clean in six checks, trial B of record 29) | 29, 26 |
| Static IR drop at most 2%, sources at the top's M8 straps (21.6 um pitch) | 1.34% on VDD, 1.52% on VSS | 1.62% on VDD, 1.31% on VSS | 29, 26 |
| Idle power at most 15% of full-load standard-cell power | 9.2%: 2.179 mW of 23.725 mW in the standard cells (77.72 mW in all at full load, 53.99 mW of it in the SRAMs, an estimate on their typical-only views) | 8.8%: 2.070 mW in the standard cells (77.46 mW in all at full load) | 29, 26 |
| Clock-pin slew at most 60 ps at TT; port skew | 51.05 ps; sign-off port skew 26.2 ps at SS against 62.5 ps; mean insertion 367.8 ps (`clk_core`) and 335.1 ps (`clk_cfg`) at SS | 45.64 ps; sign-off port skew 27.0 ps at SS against 62.5 ps; mean insertion 379.7 ps (`clk_core`) and 361.2 ps (`clk_cfg`) at SS | 29, 26 |
| Slew at most 0.32 ns at SS | worst 0.3044 ns at SS | worst 0.2982 ns at SS | 29, 26 |
| Port registers within 30 ps of their clock's mean (own check) | passes at extraction: worst +26.3 ps at SS and +23.8 ps at FF (`s_axis`); release 1.0 missed it on 9 registers at SS and 8 at FF | misses: 1 register at FF, `u_stream_input.beat_high_plus[12]` at +30.3 ps; none at SS (run 28, routed before its ECO: passes, worst -22.9 ps at SS and +21.5 ps at FF) | 29, 26 |
| Scan: every chain shifts without loss | 16 chains, 15,575 flops, pass | 16 chains, 15,575 flops, pass | 29, 26 |
| DRC, LVS (traced), equivalence to the synthesized netlist, crossings, gate-level runs, capacitance, constant outputs and unread inputs with reasons | pass (the kit has no antenna rules and no LVS deck) | pass | 29, 26 |
| The short outline keeps the base's logic and pin order (`[frozen]`) | | pass, with the generated except list of reconnected scan inputs; `equiv` passes | 26 |
| The routed netlist matches the RTL (signoff `rtl`) | open (`tool:`): outputs, clocks and resets match; 349 register next states and 1 SRAM input differ; `make check-rtl-synth` passes | open (`tool:`), as in the base outline | 29, 26 |
| Sign-off verdict | `SIGNOFF OPEN`: 28 checks pass, `rtl` open under its `tool:` row | `SIGNOFF OPEN`: 28 checks pass, `rtl` open under its `tool:` row | 29, 26 |


## Status

Closed:
- Specification, interface, design review (R1 to R19, and the reset tests item
  by item), integration notes and the reference model with its generated
  cases.
- The full RTL at `SLOTS = 8`, frozen at `726c287`. The cell estimate of
  about 50,000 is missed at 76,187 placed cells (run 28); `SLOTS = 4` would
  come nearer, but it halves the throughput below the goal of 7.9 symbols a
  cycle.
- The bench, coverage, mutants, the four-state reset check and the reset
  tests, in CI.
- The base outline, every sign-off check but `rtl` (runs 20, 22, 25, 26 and
  28): setup and hold in both modes at every corner, slew, routing, DRC,
  LVS, IR drop, clocks, power, the die-area goal, SLVT share and
  utilization; and in runs 28 and 29 every own check, the port window among
  them (worst +26.3 ps at SS, +23.8 ps at FF), with the flow's final table
  equal to sign-off's.
- The short outline, from the base's final netlist (run 26): every sign-off
  check but `rtl`, among them hold at every corner (run 25 missed it at SS
  by 0.417 ps), IR drop, routing, slew, the die-area goal, `[frozen]` logic
  and pin order, `equiv`, and the pins against the base's pin file.
- Release 1.0 (`7b9dfcc`): both outlines built and signed off in
  one `make signoff` from a clean checkout (run 26).
- Hand-off views of both outlines, each Liberty model from a session of one
  corner, with their read-back check, seen to fail on four damaged copies.
- The own checks, each seen to fail on a bad input: scan shift, clock
  insertion and skew, SLVT share and outline, idle power, four-state reset,
  views, the short outline's pins, the `[frozen]` except list, the `rtl`
  check on the synthesized netlist, the timing agreement and the ECO route
  check's marker reader (`make check-eco-markers-bad`, in `make test`).

Open:
- Neither outline gives `SIGNOFF PASS`: sign-off's `rtl` check on the routed
  netlist of either outline finds 349 register next states and one SRAM
  input different (runs 19 to 26, and the base in runs 28 and 29). The verdict
  changes with the scan inputs' connections alone (run 17, see Tools), so
  the row stands as `tool:` in `signoff/pending`, and `make check-rtl-synth` (pass) with `equiv` (pass)
  stands in. It was tried again under signoff 1.6d in records 17 and 24 and
  in runs 25, 26, 28 and 29 (the last two on the base only), with the same
  items.
- Release 1.1: run 28 signed off the base outline of `8f7b875` but stopped
  the short outline in its ECO, whose route checks still found two
  corner-spacing markers after eight rounds: a held net is a special net to
  the router, which does not mark corner spacing against it, so each round
  moved the marker to another neighbour of two long nets. `ff99f6c` routes
  only the net of a marker that the last round routed, under an obstruction
  over the marker (M3 and above); on run 28's routed short database this
  cleared in five rounds (trial B, record 29). Run 29, the release run of
  `ff99f6c`, signed off the base outline again with every own check
  passing, but was stopped at the hand-over inside the short outline's ECO
  route rounds, which were repeating trial B's. A release run of both
  outlines, about 4.5 h, is still to come; the short outline's ECO stop
  stands as row `short_eco_route` in `signoff/pending` until one passes.
- The ECO's guards are judged on two ECOs, run 28's short one (trial B) and
  run 29's base one. An obstruction on M3 or above could still cover a via
  of pin access, though none did there; markers on M2 route both nets again
  and can come back when one of them is later routed alone (trial B,
  check 5).
- The own port-window check on the short outline: release 1.0 missed it on
  one register at FF (`u_stream_input.beat_high_plus[12]`, +30.3 ps). In
  run 28 it passed on the routed database before the ECO (worst -22.9 ps
  at SS, +21.5 ps at FF), but no final short database was checked. The
  base outline passed it in run 28. The early ungated register
  `u_stream_input.beat_taken` came into the window on the base only through
  the ungated branch's shift of about 13 ps, which the leaves' wires cause
  (record 27, trial C: -30.9 ps without that shift). The row stays in
  `signoff/pending` until a release run passes it on both outlines.
- The port leaves' cost on the base: setup at SS +11.8 ps against release
  1.0's +17.6 ps, and 67 cells to SLVT in the ECO against 16, from the
  leaves' wires on the ungated branch's first net. A leaf with one buffer
  at its feed and one beside its registers, which could keep both, is not
  written.
- The ECO's estimate of a second or third delay cell is not exercised: every
  endpoint of run 28 took one cell.
- Slew misses that the estimate at global routing does not see are still
  left to the ECO stage. The estimate at global routing reads pins over 240 ps
  up to 1.244 times short of extraction, and lower pins up to 1.45 times
  (base, run 28 and trial B, `scripts/slew_error.tcl`); the short outline's
  estimate read up to 1.110 times over 240 ps in run 28. Run 28's ECOs found
  no pin over 316 ps on either outline and added no slew buffer; a 21%
  margin (record 27, trial C) still left 32 pins of a 109-pin net for the
  ECO, so the margin stays at 10%.
- `make signoff-short` runs its own checks in sub-makes, which do not inherit
  `-o`: restarted over an older base database, as in run 21, they begin to
  rebuild the base, so those checks were run one by one there.
- The reset tests repeat their after-reset checks in a dozen short runs, and
  register contents are random only at power-up (see the design review).


## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, stream format, pipeline, memories, clocks, resets, modes, floorplan, power grid, margins |
| `doc/interface.rst` | Ports, register map and the outcome where requests meet |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them; the reset tests item by item |
| `doc/integration.rst` | Pins and budgets, clocks, resets, supplies, scan, the short outline and the hand-off views |
| `runs/runs.rst` | Table of runs and the record of each run that decided something |

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
`SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD,
KLayout, Verilator, Icarus Verilog, Tcl 8.6 with tcllib, Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

Sign-off's `rtl` check gives the routed netlist of either outline a verdict
that changes with the scan inputs' connections alone, which `scan_en` at 0
holds out of the function (run 17): it passes up to the floorplan and fails
once the chains are stitched, and on a 20,607-cell part of the design it
failed with every scan input tied to its own flop and passed with one moved.
The row stands open in `signoff/pending` with a reason that starts with
`tool:`. In its place, `make check-rtl-synth` runs the same check on the
synthesized netlist, linked unplaced, and `equiv` carries that netlist to the
routed one; `make check-rtl-synth-bad` changes one gate and must fail.

## Building

| Command | Result |
|---|---|
| `make ci` | The test command: lint, model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the idle power, timing agreement and ECO marker reader checks on their bad inputs, synthesis and global placement of the base outline, the power source check, the floorplan check and `signoff run --early` |
| `make lint` | Verilator lint at `SLOTS` 8 and 4; `SLOTS = 16` must be refused |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make place THREADS=8` | Synthesis, floorplan with scan, placement and timing repair of the base outline |
| `make tree cts route eco finish gds` | Clock tree, repair, routing with repair at global routing, the ECO on the routed database (threshold swaps, then hold delay cells routed in incrementally), fill, GDS |
| `make short-cts short-gds` | The short outline from the base's final netlist: floorplan at 260.28 x 120.96 um, placement, tree, routing, ECO and GDS |
| `make signoff` | Builds both outlines to GDS from a clean checkout and signs them off, one after the other: `signoff run` in full, the idle window's power, the views and the own checks with their bad inputs. `SIGNOFF_OUTLINES=base` leaves the short outline out; `SIGNOFF_OUTLINE_JOBS=2` lays the short outline out during the base's sign-off and own checks (run 22: the short's router peaked at 32.0 GB beside them on the 47 GB machine; in run 19 a third job beside them got it killed); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. Outside CI: at twelve threads the base took 1 h 40 to 2 h 4 min to GDS and 20 min of `signoff run`, the short outline's layout about 2 h (runs 19 to 28; run 26: 1 h 53 min to the base's GDS, 2 h 4 min for the short layout, 4 h 28 min for the whole `make signoff`; run 28: 1 h 55 min to the base's GDS, the short layout stopped in its ECO after 2 h 37 min), with up to 32.4 GB in detailed routing |
| `make signoff-short` | The short outline's sign-off (`signoff/gdeflate_frontend_short.toml`, with its `[frozen]` table against the base's final netlist) and own checks |
| `make views OUTLINE=base\|short` | Hand-off views of an outline's final database in `build/flow/OUTLINE/views/`: GDS, netlist, SPEF at each corner, the SDC of modes `func` and `shift`, the abstract LEF, Liberty models at SS, TT and FF (a session each), and the pin file; `make views-short` calls it for the short outline |
| `make check-views check-views-bad` | Reads the views back and compares their pins and arcs; the bad target damages copies (a LEF pin, a fast-corner arc, a typical arc without its related pin, a fast model with slow delays) and passes only if the check fails on each; `make check-views-short` does both for the short outline |
| `make check-rtl-synth check-rtl-synth-bad` | Sign-off's `rtl` check on the synthesized netlist, and on a copy with one gate changed, which must fail |
| `make check-scan check-clocks check-cells` | The own scan, clock and cell checks on the routed design (`-short` for the short outline) |
| `make check-timing check-timing-bad` | The flow's final table (`reports/6_final.corners.rpt`) against sign-off's slack items for the same database, within 1 ps (`-short` for the short outline); the bad target must fail on a 1.5 ps difference and on a missing corner |
| `make check-eco-markers-bad` | The ECO route check's reader of router markers (`flow/lib/eco_route.tcl`) on hand-written reports in `tests/cases/checks`: three markers must be read as listed, and a marker without its layer must stop the reader |
| `make check-pins-short check-floorplan-short check-floorplan-bad` | The short outline's pins against the base's pin file (north pins moved down with the edge in order, the others in place); the bad target moves one pin and passes only if the check fails |
| `make power-sources` | Regenerates `signoff/gdeflate_frontend.power.toml` from the grid |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make picture`, `make picture-short` | Draws a stage database of the base, or the short outline's final database, into a PNG |

`.ci/run` installs what it needs and runs `make ci`. Build results go to
`build/`.
