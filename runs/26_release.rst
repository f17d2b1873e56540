..
   ===========================================================================
   26_release.rst : release 1.0, one make signoff of both outlines
   ===========================================================================

======================================================
Run 26, Release 1.0: One Sign-Off of Both Outlines
======================================================

1. Change Under Test
====================

Run 25's short outline failed hold at SS on one path by 0.417 ps. The ECO's
sessions of one corner and one mode (``flow/lib/hold_corner.tcl``) had read
that path at +1.27 ps on the routed database before the ECO and listed only
endpoints under 0 ps; after the ECO, fill and the final extraction it read
-0.42 ps. ``7b9dfcc`` makes the sessions list each endpoint under a margin
of 3 ps (``FLOW_HOLD_MARGIN``, which ``eco.tcl`` passes and the session
requires), raises each listed endpoint to its slack at the fast corner less
its worst slack plus the margin, and makes a session fail when its list
reaches 2,000 endpoints rather than go on with a cut list (seen to fail with
a margin of 1,000 ps: ``2000 or more endpoints``). The table of the three
view corners now stands once, in ``flow/gdeflate_frontend/setup.tcl``, for
the ECO, the sessions and the views. The row
``gdeflate_frontend_short:slack:hold/*/SS`` left ``signoff/pending``.

2. Trials Before the Run
========================

On copies of run 25's products, none of them a full run:

- Probe: ``hold_corner.tcl`` with a margin of 5 ps on run 25's routed
  databases before the ECO. Endpoints under 3 ps: base outline 10 at FF
  (worst -5.39 ps before the ECO), none at SS or TT; short outline 4 at FF,
  1 at SS (``u_table_builder.accumulator[4][40]`` ``SI``, +1.27 ps), none at
  TT.
- Short outline, ECO stage of ``7b9dfcc`` on run 25's routed short database
  (three threads), then ``finish.tcl`` and ``signoff run
  signoff/gdeflate_frontend_short.toml --only slack,electrical,routing``:
  92 cells to SLVT and 23 to RVT as in run 25; 19 endpoints of the ECO's
  main session and 3 of the sessions of one corner
  (``accumulator[4][40]`` ``SI`` +1.27 ps, ``d1_valid`` ``SI`` +0.23 ps,
  ``s_axil_arready`` ``SI`` +2.37 ps) took 30 delay cells; the route checks
  found 8, 4, 2, 2 and then no nets in markers. The three checks passed:
  setup +21.6 ps, hold +16.5 ps at SS, +11.2 ps at TT and +3.2 ps at FF
  (the worst ``irq_status[0]`` to ``irq_status[1]`` ``SI``).
- Base outline, the same ECO on run 25's routed base database: it swapped 5
  cells to RVT for hold, found no endpoint in its main session and 8 in the
  sessions of one corner at FF (+0.44 to +2.95 ps, scan-input links such as
  ``d3_bits``), each raised to at least 10.8 ps at the fast corner by one
  delay cell, and buffered the slew pin of run 25. It was killed for memory
  in its incremental route, beside the release run's detailed route, and did
  not finish.

What the short trial showed of the ECO's own reading: ``insert_buffer``'s
new nets have no parasitics in the ECO's session, so a delay cell at the far
end of a long wire reads as lowering the path's slack. On
``accumulator[4][40]`` ``SI`` (``scan_in[5]`` to an input buffer, then
29 ps of wire) the fast-corner slack went from 1.15 to 1.04 ps after three
cells, against a target of 2.88 ps, and the trial's sign-off then read no
hold path at SS under +16.5 ps. The reading errs on the safe side for hold,
at the cost
of up to three cells an endpoint; setup on that path has 434.6 ps at SS.
The 19 endpoints of the main session, all behind the ``s_axil`` inputs, were
in none of the sessions' lists (each 3 ps or more there).

3. Run
======

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record
SIGNOFF_OUTLINE_JOBS=2`` ran once, from 03:44 to 08:12 UTC on 2026-12-26, in
a clean clone of ``7b9dfcc`` whose ``build/`` was an empty folder on a newly
started machine. No tracked file of the clone changed while it ran, apart from
``runs/signoff.csv``, which the run's own ``--record`` renews. The base
outline went from synthesis to GDS by 05:37 and was signed off; the short
outline was laid out from the base's final netlist from 05:37, beside the
base's sign-off and own checks, and then signed off.

CI (``.ci/run`` with an empty ``HOME``, on three cores beside the run) passed
at ``7b9dfcc`` in 16 min.

4. Base Outline
===============

Every stage figure up to extraction equals run 25's, and so do the detailed
route's passes (29,559, 4,200, 2,935, 77, 4, 4 and 0 violations; 1 h 10 min
at twelve threads, peak 32.4 GB).

.. table:: Stage figures of run 26, base outline

   ==================  =========  =========  =========  =========  ==========  ======  =====
   Stage               WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ==================  =========  =========  =========  =========  ==========  ======  =====
   3_place             +70.2      0          -13.9      -5,564.3   11,196.0    69,041  3.4%
   4_tree              -95.6      -1,568.4   -64.2      -23,674.7  11,958.1    73,211  3.5%
   4_cts               +1.9       0          +8.0       0          12,234.8    75,918  3.4%
   5_global            -108.0     -3,455.5   -33.8      -234.1     12,234.8    75,918  3.4%
   5_repaired          +2.7       0          -15.3      -42.2      12,266.8    76,101  3.8%
   5_repaired_clock    +14.9      0          +8.0       0          12,266.8    76,101  3.8%
   5_extracted         +9.7       0          -5.4       -9.1       12,266.8    76,101  3.8%
   5_eco (swaps)       +17.6      0          +0.4       0          12,266.8    76,101  3.8%
   5_eco_hold          +17.6      0          -11.4      -11.4      12,267.3    76,110  3.8%
   6_final             +17.6      0          +3.1       0          12,267.3    76,110  3.8%
   ==================  =========  =========  =========  =========  ==========  ======  =====

The ECO swapped 16 cells to SLVT and 5 to RVT for hold, as in run 25. Its
main session found no hold endpoint under 0 ps; the six sessions of one
corner and one mode listed 8 endpoints under the new margin, all at FF and
all scan-input links (``d3_bits[62]`` ``SI`` +0.44 ps the worst, up to
``d3_bits[56]`` ``SI`` +2.95 ps), and each took one delay cell, which raised
it to 10.8 to 15.6 ps at the fast corner. The ECO buffered the one pin over
316 ps of slew, as in run 25. Once the cells were in, the main session read
-11.4 ps of hold at the fast corner (``5_eco_hold``): its new nets have no
parasitics until the route and the extraction, and the final extraction read
+3.1 ps (section 2). The route checks found 6, 6 and then no nets in
markers, the second round's among them a clock leaf net
(``clknet_leaf_3_clock_header_regs``). The ECO took 12 min.

The full ``signoff run`` (``--record``) gave SIGNOFF OPEN: 28 checks passed
and ``rtl`` stood open under its ``tool:`` row, with the items of runs 19 to
25 (349 register next states and one SRAM input). Against run 25, hold at FF
rose from +0.385 ps to +3.077 ps (``d3_bits[59]`` to ``d3_bits[47]``
``SI``), at SS to +7.16 ps and at TT to +10.0 ps (``scan_in[5]`` to
``literal_limit[4]`` ``SI``); setup stayed at +17.6 ps, slew at 0.2999 ns,
IR drop at 1.34% (VDD) and 1.52% (VSS), port skew at 39.4 ps at SS, and
power at 77.69 mW. Cell area is 12,269.2 um2 and 76,152 cells are placed.

The own checks gave what run 25 gave: idle power 9.1% (2.147 mW of
23.697 mW in the standard cells), views written a session a corner and read
back (909 pins, 1,403 arcs in each model; clock to output 519.6, 376.2 and
294.5 ps at SS, TT and FF), scan shift through all 16 chains, cell check
passed, ``make check-rtl-synth`` passed, each bad input failed as it must,
and the port window failed on the same 9 registers at SS (up to +39.5 ps)
and 8 at FF (up to +33.7 ps).

5. Short Outline
================

The short outline was laid out from the base's final netlist from 05:37,
beside the base's sign-off and own checks. Its stages up to the repaired
clock equal run 25's; its detailed route differs from there on, since the
base's final netlist now holds the base ECO's eight new delay cells.

.. table:: Stage figures of run 26, short outline

   ==================  =========  =========  =========  =========  ==========  ======  =====
   Stage               WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ==================  =========  =========  =========  =========  ==========  ======  =====
   3_place             +70.2      0          -13.9      -3,070.5   11,181.3    68,763  3.8%
   4_tree              -8.9       -8.9       -48.7      -10,917.9  11,938.5    72,881  3.9%
   4_cts               +5.5       0          +8.0       0          12,156.2    75,015  3.8%
   5_global            -96.4      -1,154.7   -19.0      -27.3      12,156.2    75,015  3.8%
   5_repaired          +10.0      0          -0.6       -0.6       12,190.1    75,307  4.0%
   5_repaired_clock    +12.8      0          +8.0       0          12,190.1    75,307  4.0%
   5_extracted         -0.7       -0.7       -25.1      -356.2     12,190.1    75,307  4.0%
   5_eco (swaps)       +14.9      0          -23.9      -270.0     12,190.1    75,307  4.0%
   5_eco_hold          +14.9      0          0          0          12,192.5    75,349  4.0%
   6_final             +14.9      0          -0.2       -0.2       12,192.5    75,349  4.0%
   ==================  =========  =========  =========  =========  ==========  ======  =====

Detailed routing took 1 h 13 min at twelve threads (peak 31.9 GB), with
30,736, 4,640, 3,286, 116, 3 and 0 violations after its passes. The ECO
swapped 66 cells to SLVT (setup -0.7 to +14.9 ps) and 20 to RVT for hold. Its
main session listed 19 hold endpoints, all behind the ``s_axil`` inputs as in
run 25, and the sessions of one corner two more under the margin:
``u_table_builder.accumulator[4][40]`` ``SI`` (+1.36 ps in the sessions,
+1.77 ps at the fast corner in the main session, the path that failed in run
25) and ``g_slot[0].u_lane_slot.d1_valid`` ``SI`` (+0.51 ps). It gave 42
delay cells in all. The main session read ``accumulator[4][40]`` at 0.66 ps
at the fast corner after three cells, against a target of 3.41 ps, the
reading of new nets without parasitics of section 2; sign-off then found no
hold path at SS under +13.96 ps. The route checks found 8 and then no nets
in markers. The ECO took 13 min.

The flow's final report reads -0.2 ps of hold at the fast corner
(``s_axil_wvalid`` to ``s_axil_bresp[1]``), counted from a ``clk_cfg``
reference register at 162.1 ps that the flow's session chose before reading
the parasitics. Sign-off, which reads them first, passes hold at every
corner.

``signoff run`` of the short configuration gave SIGNOFF OPEN: 28 checks
passed and ``rtl`` stood open under its ``tool:`` row, with the base's
items.

.. table:: Sign-off figures of run 26, short outline

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +14.9 ps (``shift`` +1,212.7 ps)
   hold, both modes                +13.96 ps at SS and +10.8 ps at TT
                                   (``d3_take`` to ``next_beat[296]`` ``SI``), +2.94 ps at
                                   FF (``out_valid`` to ``idle`` ``D``); run 25: -0.417 ps
                                   at SS
   slew at SS                      0.2982 ns worst, limit 0.32
   clock-pin slew at TT            45.64 ps, limit 60
   port skew at SS, ``func``       27.0 ps on ``clk_core`` (limit 62.5), 15.9 ps on
                                   ``clk_cfg`` (limit 125)
   mean insertion at SS            379.7 ps (``clk_core``), 361.2 ps (``clk_cfg``)
   IR drop                         1.62% on VDD, 1.31% on VSS, limit 2%
   power at TT, full load          77.46 mW
   placed cells, area              75,391 placed; 12,194.4 um2 of cells in 31,483.5 um2
   routing, DRC, LVS, frozen       pass; 0 router violations, 0 DRC violations;
                                   ``[frozen]`` logic and pin order kept; ``equiv`` passes
   ==============================  ==========================================================

Of the short outline's own checks, the idle power check passed (8.8%:
2.070 mW in the standard cells), the pins matched the base's pin file (909
pins, north pins 9.180 um lower), the scan shift passed through all 16
chains (1,099 cycles), the cell check passed (4.0% SLVT, 50.3% utilization),
and the views were written a session a corner and read back (clock to
output 520.3, 379.2 and 298.4 ps at SS, TT and FF), with each damaged copy
failing the check as it must. The port window passed at SS and failed at FF
on one register, as in run 25:

.. table:: Port registers from their clock's mean, short outline, run 26

   ======  ===========================================================  ========
   Corner  Groups (count, lowest, highest in ps)                        Out
   ======  ===========================================================  ========
   SS      ``s_axis`` 1,030, -19.7, +16.3; ``m_sym`` 244, -25.6,          0
           +24.7; ``scan`` core 30, -15.0, +27.1; ``s_axil`` 44,
           -15.9, +12.2
   FF      ``s_axis`` 1,030, -11.3, +13.3; ``m_sym`` 244, -14.0,          1
           +28.1; ``scan`` core 30, -6.4, +30.3
           (``u_stream_input.beat_high_plus[12]``); ``s_axil`` 44,
           -15.4, +11.9
   ======  ===========================================================  ========

``make signoff`` ended with exit 2, as it must when the own port-window
check fails: both outlines' sign-off steps and all other own checks ran and
passed.

6. Not Done
===========

- Neither outline gives SIGNOFF PASS: the ``rtl`` check stays open under
  its ``tool:`` rows in both (349 register next states and one SRAM input,
  as in runs 19 to 25; tried again here under signoff 1.6d).
- The port window: base nine registers at SS (up to +39.5 ps) and eight at
  FF (up to +33.7 ps); short one register at FF (+30.3 ps).
- The ECO's main session still repairs hold at the ``s_axil`` ports against
  reference registers chosen before the parasitics are read: 19 endpoints
  and their delay cells on the short outline here, none of which the
  sessions of one corner listed. Dropping that step in favour of the
  sessions needs a full run and is not tried.
- The ECO reads new nets without parasitics, so it may give an endpoint
  more delay cells than sign-off needs (section 2); not measured path by
  path.
- The layout pictures were drawn from the run's final databases after it
  ended, by ``scripts/layout_picture.tcl`` of the same commit run from
  another checkout; nothing was written into the run's clone.
