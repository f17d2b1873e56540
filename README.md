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

The pictures show the final databases of both outlines of run 32
(`2db148d`)
(`scripts/layout_picture.tcl`, as `make picture PICTURE_STAGE=6_final`
and `make picture-short` run it), by cell class: SRAM macros (dark), flops
(green), logic (blue), buffers (orange), clock gates (magenta) and clock
buffers. The base's final database is run 31's, which run 32 took over,
and the short outline's picture came out byte-identical to run 31's: the
one change, a leaf buffer's threshold flavour, does not show.

## State at `2db148d` (run 32)

Run 32 (record `runs/32_release.rst`) built both outlines from `2db148d`
with `make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12
SIGNOFF_RECORD=--record SIGNOFF_OUTLINE_JOBS=2` in a clean clone, on
2026-12-28, from 05:50 to 07:59 UTC. Its RTL and tests are those of
`ef4573b` (run 30). The clone's `build/` held run 31's results, so each
stage ran again only where its inputs' content had changed. The stages
that read `flow/lib/scan.tcl` ran again (the base's floorplan, global
placement and tree, the short outline's tree) and wrote byte-identical
global placement and tree databases, so placement, clock tree and routing
were taken over and the run went on from the ECO, which gained the
port-window step (see Since release 1.0). The base ECO changed nothing and
wrote run 31's database again, so the base's final database is run 31's.

- Base outline: `SIGNOFF OPEN`, 28 checks pass; the one open item is the
  `rtl` check, under its `tool:` row `gdeflate_frontend:rtl:*` (see
  Tools). Every own check passes but `make check-rtl-synth` (the same
  `tool:` fault, row `rtl_synth`): the port window at SS and FF (worst
  -26.2 ps at SS, on a scan register), the scan shift, idle power, views,
  cell mix, and the flow's final table against sign-off's (within
  0.00 ps); every bad input failed as it must.
- Short outline, laid out from the base's final netlist: `SIGNOFF OPEN`,
  28 checks pass, among them `clocks` (clock-pin slew 44.07 ps at TT),
  `[frozen]` and `equiv`; the one open item is `rtl`, under its `tool:`
  row `gdeflate_frontend_short:rtl:*`. Every own check passes: the port
  window at SS (worst -26.7 ps) and at FF (worst +27.5 ps, `done_toggle`,
  which read +31.8 ps in run 31), the scan shift through every chain, idle
  power, IR sources, pins, floorplan, cell mix, views and the timing
  agreement (within 0.00 ps).

Neither outline gives `SIGNOFF PASS` at `2db148d`: both leave sign-off's
`rtl` check open under a `tool:` row, a check whose verdict follows the
netlist's structure and not its function (see Tools). Every other check of
the sign-off command passes on both outlines, and every own check but
`make check-rtl-synth`, the same `tool:` fault.
Release 1.0 (`7b9dfcc`) stays the latest release.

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

RTL (`556d351`, tests in `1c03ba9`, laid out in run 30):

- The core returns an acknowledge toggle for each start it takes, and a cfg
  reset no longer clears the core's toggles. While either domain is in
  reset, the cfg side loads the core's toggles into its own, and busy is
  the start toggle against the last recorded completion. A tile that
  outlives a cfg reset therefore keeps `STATUS.busy` at 1 and START refused
  until it has been recorded, and its outcome stays put until the cfg side
  has sampled it. A completion that falls within the cfg reset is still not
  recorded (design review R20 and R21).
- The first error of a tile clears a pending block count, so `BLOCK_COUNT`
  no longer counts a stored block that a truncation cut short (R22).
- The bench checks all three in `test=reset_cfg`, `test=errors` and
  `test=blocks`; the new checks fail on release 1.0's RTL (record 30).

ECO after run 31 (`2db148d`, laid out in run 32, record 32):

- Port window on the routed parasitics (`flow/lib/eco.tcl`,
  `flow/lib/port_window.tcl`): the ECO measures every port register
  against its clock's mean at SS, TT and FF, one corner to a session, as
  the own check does. A leaf buffer whose port registers lie more than
  28 ps from the mean on one side takes the fastest threshold flavour if
  they are late, the slowest if early (same footprint, so the extracted
  parasitics stand), and goes back if its registers' worst offset does not
  fall or its clock pins pass 65 ps at SS. Run 31's short outline missed
  the window at FF on `done_toggle` (+31.8 ps), which the tree stage had
  read at +20.7 ps on the placement estimate; in run 32 its leaf went to
  SLVT and it read +27.5 ps. The base had no register beyond 28 ps.

Layout scripts after run 30 (`00df413`, laid out in runs 31 and 32, records
31 and 32):

- Chain ends (`flow/lib/scan.tcl`): after the tree, each chain's end leaf
  is the one within 40 um of its port's side nearest the clock's mean at
  the worse of SS and FF, leaving out leaves behind a fine clock gate that
  lie further than 25 ps from the mean, whose registers no port leaf can
  bring earlier. Run 30's base ended chains 14 and 15 on such leaves, and
  one of those last flops missed the port window (+31.4 ps). No chain may
  end on a flop that samples a port or another domain: such a last flop
  trades places with the last one before it that may end the chain (run 31:
  chain 0 of the short outline, in place of
  `u_stream_input.second_data[383]`).
- Port leaves (`flow/lib/port_leaves.tcl`): each new leaf is placed first
  and its feed chosen on its own stage, not on that of the leaf its
  registers leave, which was 38 ps too long for the leaf that came out
  early in run 30.
- ECO clock buffers (`flow/lib/eco.tcl`): registers whose clock pins still
  read over 65 ps at SS after their leaf's swap to SLVT share a new buffer
  at their centre, fed from the leaf's input net. Run 30's short outline
  left four such registers at 61.9 ps at TT against 60 ps.

Layout scripts, all but the last in run 28 (`8f7b875`), all in runs 29
(`ff99f6c`), 30 (`ef4573b`), 31 (`00df413`) and 32 (`2db148d`), and on the
base outline through sign-off in runs 28 to 32 (records 27 to 32):

- Port leaves (`flow/lib/port_leaves.tcl`): at the tree stage of both
  outlines, after the chain reorder, port registers more than 25 ps from
  their clock's mean at SS or FF on the estimate get a leaf buffer of their
  own at their centre, fed from the net of their gating domain's tree whose
  arrival plus the new leaf's own stage comes nearest the mean at both
  corners. Run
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
  29's base: 1 marker, then none; run 30: 11, 3 and 0 on the base, 2, 1
  and 0 on the short outline.

## Targets and results

The table compares the specification's targets with what was measured, for
each outline, in run 32 at `2db148d` (record 32). Run 32 took over the
placement, clock tree and routing of run 31 (and the base's placement of
run 30), so those rows name the run that made them; every sign-off and own
check figure was measured again in run 32. The Runs column names the run
of each outline's figure.

| Target (specification) | Base outline | Short outline | Runs |
|---|---|---|---|
| 800 MHz: placed slow-corner WNS at least -62 ps (5% of 1.25 ns), with scan, clock gates, 5% derates, 30 ps uncertainty | +95.5 ps, TNS 0 (run 30's placement, taken over by runs 31 and 32) | +48.2 ps, TNS 0 | 30, 31 |
| 800 MHz after global routing and repair | setup +17.2 ps on the platform's wire values, hold +7.7 ps on the scaled ones | setup +13.9 ps, hold +8.0 ps | 31, 31 |
| 800 MHz routed and extracted, signed off in modes `func` and `shift` at SS, TT and FF | setup +12.1 ps at SS in `func` (+3.1 before the ECO); hold +12.53 ps at SS, +10.49 ps at TT, +3.07 ps at FF; passes | setup +16.4 ps at SS in `func` (+6.9 before the ECO); hold +10.09 ps at SS, +9.68 ps at TT, +3.16 ps at FF; passes | 32, 32 |
| Throughput `bench_symbols_per_cycle` at least 7.9 | 7.9983 (`tile_symbols_per_cycle` 6.163, with header, build and copy time) | the same netlist | 32, 32 |
| About 50,000 placed cells (an estimate), at most 100,000 | 76,703 placed; 72,534 synthesized at `SLOTS = 8`; 52,051 at `SLOTS = 4` (run 03, `726c287`) | 75,370 placed, from the base's netlist | 32, 32 |
| 12 SRAM macros | 12 (2 queue, 8 decode tables, build table, code lengths) | 12, placed again | 32, 32 |
| Die area goal, utilization 43% at RTL freeze | 260.28 x 130.14 um, 33,872.8 um2 (goal at most 33,873 passes); 12,313.5 um2 of cells, 46.3% of the core less macros | 260.28 x 120.96 um, 31,483.5 um2 (its goal at most 31,484 passes); 12,179.5 um2 of cells, 50.2% of the core less macros | 32, 32 |
| Short outline: 7% of the height off the north edge | | 260.28 x 120.96 um; north pins moved down in order (9.180 um), the others in place | 31 |
| Coverage at least 90% of lines and branches | 99.65% of lines, 99.60% of branches | the same RTL | 32, 32 |
| Mutants: 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | the same RTL | 32, 32 |
| SLVT share at most 32% | 4.1% | 4.3% | 32, 32 |
| Detailed routing without violations, no overflow | 0 violations after 7 passes, no overflow; ECO routes clean after three checks (8, 6 and 3 nets routed again) | 0 violations after 8 passes, no overflow; ECO routes clean after two checks (4 nets routed again, then none), in run 32 as in run 31 | 31 (ECO 32), 31 (ECO 32) |
| Static IR drop at most 2%, sources at the top's M8 straps (21.6 um pitch) | 1.35% on VDD, 1.52% on VSS | 1.63% on VDD, 1.31% on VSS | 32, 32 |
| Idle power at most 15% of full-load standard-cell power | 9.3%: 2.209 mW of 23.784 mW in the standard cells (77.77 mW in all at full load, 53.99 mW of it in the SRAMs, an estimate on their typical-only views) | 8.7%: 2.025 mW of 23.386 mW in the standard cells (77.36 mW in all at full load) | 32, 32 |
| Clock-pin slew at most 60 ps at TT; port skew | 47.97 ps; sign-off port skew 26.3 ps at SS against 62.5 ps; mean insertion 391.3 ps (`clk_core`) and 359.6 ps (`clk_cfg`) at SS | 44.07 ps; sign-off port skew 26.8 ps at SS against 62.5 ps; mean insertion 376.2 ps (`clk_core`) and 325.5 ps (`clk_cfg`) at SS | 32, 32 |
| Slew at most 0.32 ns at SS | worst 0.3137 ns at SS | worst 0.2935 ns at SS | 32, 32 |
| Port registers within 30 ps of their clock's mean (own check) | passes: worst -26.2 ps at SS (a scan register), +22.4 ps at FF | passes: worst -26.7 ps at SS (a scan register), +27.5 ps at FF (`done_toggle`, +31.8 ps in run 31 before the ECO's port-window step) | 32, 32 |
| Scan: every chain shifts without loss | 16 chains, 15,574 flops, pass | 16 chains, 15,574 flops, pass | 32, 32 |
| DRC, LVS (traced), equivalence to the synthesized netlist, crossings, gate-level runs, capacitance, constant outputs and unread inputs with reasons | pass (the kit has no antenna rules and no LVS deck) | pass | 32, 32 |
| The short outline keeps the base's logic and pin order (`[frozen]`) | | pass (no change of logic or pin order); `equiv` passes | 32 |
| The routed netlist matches the RTL (signoff `rtl`) | fails on 349 register next states and one SRAM input, a `tool:` row (see Tools); `make check-rtl-synth` fails the same way | fails as on the base, a `tool:` row | 32, 32 |
| Sign-off verdict | `SIGNOFF OPEN`: 28 checks pass, `rtl` open under its `tool:` row | `SIGNOFF OPEN`: 28 checks pass, `rtl` open under its `tool:` row | 32, 32 |


## Status

Closed:
- Specification, interface, design review (R1 to R22, and the reset tests
  item by item), integration notes and the reference model with its
  generated cases.
- The full RTL at `SLOTS = 8`, changed after release 1.0 at `556d351` (see
  Since release 1.0). The cell estimate of about 50,000 is missed at 76,703
  placed cells (runs 31 and 32); `SLOTS = 4` would come nearer, but it halves the
  throughput below the goal of 7.9 symbols a cycle.
- The bench, coverage, mutants, the four-state reset check and the reset
  tests, in CI.
- The base outline (run 32, on run 31's layout): every check of the sign-off command but
  `rtl` (a `tool:` row, under Open); setup and hold in both modes at every
  corner, slew, routing, DRC, LVS, IR drop, clocks, power, the die-area
  goal, SLVT share and utilization; and every own check but `make
  check-rtl-synth`, among them the port window at SS and FF and the scan
  shift, with the flow's final table equal to sign-off's.
- The short outline, from the base's final netlist (run 32): every check
  of the sign-off command but `rtl` (a `tool:` row), among them `clocks`
  with the clock-pin slew (44.07 ps at TT), `[frozen]` logic and pin
  order, `equiv`, hold at every corner, IR drop, routing, slew and the
  die-area goal; and every own check, among them the port window at SS and
  FF, the scan shift through every chain, idle power, IR sources, pins,
  floorplan, views, cell mix and the timing agreement.
- Release 1.0 (`7b9dfcc`): both outlines built and signed off in one `make
  signoff` from a clean checkout (run 26).
- Hand-off views of both outlines, each Liberty model from a session of one
  corner, with their read-back check, seen to fail on four damaged copies.
- The own checks, each seen to fail on a bad input: scan shift, clock
  insertion and skew, SLVT share and outline, idle power, four-state reset,
  views, the short outline's pins, the `[frozen]` except list, the `rtl`
  check on the synthesized netlist, the timing agreement and the ECO route
  check's marker reader (`make check-eco-markers-bad`, in `make test`).

Open:
- Sign-off's `rtl` check fails the routed netlists of both outlines of
  runs 31 and 32 (rows `gdeflate_frontend:rtl:*` and
  `gdeflate_frontend_short:rtl:*`, `tool:`) and, as in runs 30 and 31, the
  synthesized netlist (`make check-rtl-synth`, row `rtl_synth`, `tool:`),
  on 349 register next states and one SRAM input, while it passed run 30's
  routed netlists and `equiv` proves every one of these netlists equal to
  the synthesized one (15,587 of 15,587 register next states). Its verdict
  follows the netlist's structure, not its function (see Tools). So
  neither outline gives `SIGNOFF PASS` at `2db148d`; with the rows, both
  read `SIGNOFF OPEN` with `rtl` the one open item (run 32).
- The ECO's port-window step has acted once in a run, on the short
  outline of run 32, on the late side (a leaf to SLVT). Its early side (a
  leaf to RVT) ran only in trials with the aim at 20 and 12 ps on run 31's
  routes (record 32), and its take-back has not run; a leaf with port
  registers beyond 28 ps on both sides is left as it is; and a leaf already
  in the flavour that it would take has no further remedy. Where the tree
  stage's estimate misses by more than the 5 ps between its aim and the
  window, the window at extraction rests on this step alone.
- The ECO's clock buffer for far clock pins was exercised only in the trial
  on run 30's short route (worst clock-pin slew at TT 61.88 to 48.93 ps):
  no outline of runs 31 and 32 had a pin over 65 ps at SS (60.9 and
  53.7 ps).
- The ECO's guards are judged on seven ECOs: run 28's short one (trial B),
  the base's of runs 29 to 31 (run 32's wrote run 31's database again) and
  the short outline's of runs 30 to 32. An obstruction on M3 or above
  could still cover a via of pin access, though none did there; markers on
  M2 route both nets again and can come back when one of them is later
  routed alone (trial B, check 5).
- The ECO's estimate of a second or third delay cell is not exercised: every
  endpoint of runs 28 to 32 took one cell.
- Slew misses that the estimate at global routing does not see are still
  left to the ECO stage: the base ECO of runs 31 and 32 added 2 slew
  buffers (nets of 55 and 25 pins), run 30's 3. The estimate at global routing read pins over
  240 ps up to 1.244 times short of extraction in run 28
  (`scripts/slew_error.tcl`); a 21% margin (record 27, trial C) still left
  32 pins of a 109-pin net for the ECO, so the margin stays at 10%.
- `make signoff-short` runs its own checks in sub-makes, which do not inherit
  `-o`: restarted over an older base database, as in run 21, they begin to
  rebuild the base, so those checks were run one by one there.
- The reset tests repeat their after-reset checks in a dozen short runs, and
  register contents are random only at power-up (see the design review).
- `BLOCK_COUNT` test: the 289-byte stored block of the errors case is
  counted right by release 1.0's RTL too; only the 280-byte one shows the
  old fault (record 30).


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

Sign-off's `rtl` check gives netlists of the same function different
verdicts. Up to run 29 it failed the routed netlist of either outline on
349 register next states and one SRAM input, and passed the synthesized
one; on a 20,607-cell part of the design it failed with every scan input
tied to its own flop and passed with one moved (run 17). In run 30 it passed
the routed netlists of both outlines and failed the synthesized one on the
same items, naming five registers of the RTL without a partner
(`header_error_code[2:0]`, `step_fault_code[2]`, `literal_total[8]`). In
run 31, whose chains are ordered otherwise, it fails the routed netlists
of both outlines on the same items again, and the synthesized one as
before, at sign-off 1.6d, and so again in run 32, while `equiv` proves each
routed netlist equal to the one synthesized netlist. `make check-rtl-synth` runs the check on the
synthesized netlist, linked unplaced, and `make check-rtl-synth-bad` changes
one gate and must fail. The failing checks stand open in `signoff/pending`
with reasons that start with `tool:`, and `equiv` with the gate-level runs
of the final netlist stand in for them.

## Building

| Command | Result |
|---|---|
| `make ci` | The test command: lint, model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the idle power, timing agreement and ECO marker reader checks on their bad inputs, synthesis and global placement of the base outline, the power source check, the floorplan check and `signoff run --early` |
| `make lint` | Verilator lint at `SLOTS` 8 and 4; `SLOTS = 16` must be refused |
| `make cases` | Regenerates `tests/cases/` from the reference model in `model/` |
| `make place THREADS=8` | Synthesis, floorplan with scan, placement and timing repair of the base outline |
| `make tree cts route eco finish gds` | Clock tree, repair, routing with repair at global routing, the ECO on the routed database (threshold swaps, then hold delay cells routed in incrementally), fill, GDS |
| `make short-cts short-gds` | The short outline from the base's final netlist: floorplan at 260.28 x 120.96 um, placement, tree, routing, ECO and GDS |
| `make signoff` | Builds both outlines to GDS from a clean checkout and signs them off, one after the other: `signoff run` in full, the idle window's power, the views and the own checks with their bad inputs. `SIGNOFF_OUTLINES=base` leaves the short outline out; `SIGNOFF_OUTLINE_JOBS=2` lays the short outline out during the base's sign-off and own checks (run 22: the short's router peaked at 32.0 GB beside them on the 47 GB machine; in run 19 a third job beside them got it killed); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. Outside CI: at twelve threads the base took 1 h 40 to 2 h 4 min to GDS and 20 min of `signoff run`, the short outline's layout about 2 h (runs 19 to 28; run 26: 1 h 53 min to the base's GDS, 2 h 4 min for the short layout, 4 h 28 min for the whole `make signoff`; run 28: 1 h 55 min to the base's GDS, the short layout stopped in its ECO after 2 h 37 min; run 30: 1 h 46 min from placement to the base's GDS, 1 h 46 min for the short layout, 4 h 2 min in all from its restart after placement; run 31: 2 h 19 min from its start to the base's GDS, synthesis and placement taken over by their stamps; run 32, from the ECO on with the rest taken over: 2 h 8 min in all), with up to 32.8 GB in detailed routing |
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
