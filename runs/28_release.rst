..
   ===========================================================================
   28_release.rst : release run of 8f7b875; base signed off, short stopped
   ===========================================================================

==============================================================================
Run 28, Release Run of 8f7b875: Base Signed Off, Short Outline Stopped in ECO
==============================================================================

1. What the Run Built
=====================

Run 28 was the release run for 1.1, at commit ``8f7b875``; release 1.1 was
not reached, since the short outline stopped in its ECO (section 4). Its RTL is release 1.0's (frozen at
``726c287``); against release 1.0 (``7b9dfcc``) only the layout scripts,
the own checks and the records differ (record 27):

- Port leaves (``flow/lib/port_leaves.tcl``, from ``tree.tcl`` of both
  outlines after the chain reorder): port registers beyond 25 ps of their
  clock's mean at SS or FF on the tree stage's calibrated estimate get a leaf
  buffer of their own at their centre, fed from the net of their gating
  domain whose arrival plus the leaf's stage comes nearest the mean at both
  corners (trial B's form, reach 80 um).
- Timing of extracted stages in sign-off's order
  (``flow/lib/corner_timing.tcl``): one session per corner and mode, the
  SPEF read before the SDC. The ECO's hold endpoints and the final report's
  figures (``reports/6_final.corners.rpt``) come from these sessions alone;
  ``make check-timing`` sets the final report against sign-off's.
- ECO delay cells judged on the placement estimate of their new nets, each
  endpoint's cells reported (``reports/5_eco_hold_cells.rpt``) and set
  against the final sessions (``reports/6_final.eco_cells.rpt``).
- The base's scan chain tail takes only a buffer that feeds the scan output
  alone, the short outline's rule.

2. Run
======

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record
SIGNOFF_OUTLINE_JOBS=2`` ran once, from 21:02 UTC on 2026-12-26 to
01:34 on 2026-12-27, in a clean clone of ``8f7b875`` whose ``build/`` was an empty
folder. No tracked file of the clone changed while it ran, apart from
``runs/signoff.csv``, which the run's own ``--record`` renews; its renewed
figures are committed with this record. The base outline went from synthesis
to GDS by 22:57 and was signed off; the short outline was laid out from the
base's final netlist from 22:57, beside the base's sign-off and own checks,
and stopped in its ECO at 01:34 (section 4). ``make signoff`` ended with
exit 2: the base's sign-off step and all its own checks ran and passed, and
the short outline's step was not made.

The base's layout picture (``runs/figures/route_base.png``), the slew
measurements of section 5 and the short outline's port window before its
ECO (section 4) were made from the run's databases by
``scripts/layout_picture.tcl``, ``scripts/slew_error.tcl`` and
``scripts/clock_skew.tcl`` of the same commit, on three other cores, each
writing to a folder of its own outside the clone's ``build/``.

Tool lines of the measurements beside the run, each writing to a folder of
its own (``R`` is the run's ``build/flow``, ``O`` a new
folder holding links to the files that the script reads), common
environment ``FLOW_DESIGN=gdeflate_frontend FLOW_BLOCK_DIR=flow/gdeflate_frontend
FLOW_SYNTH_DIR=$R/synth FLOW_LIB_DIR=$R/lib``, on cores 12 to 14::

   PICTURE_ODB=$R/base/6_final.odb PICTURE_PNG=route_base.png FLOW_OUTLINE=base \
       openroad -no_init -no_splash -exit -threads 3 scripts/layout_picture.tcl
   FLOW_OUTLINE=base|short FLOW_THREADS=3 FLOW_OUT=$O \
       openroad -no_init -no_splash -exit -threads 3 scripts/slew_error.tcl
   FLOW_OUTLINE=short FLOW_OUT=$O FLOW_CHECK_ODB=$O/5_route.odb FLOW_CHECK_CORNER=slow|fast \
       openroad -no_init -no_splash -exit -threads 3 scripts/clock_skew.tcl

The ECO trials of section 4 ran ``flow/lib/eco_round.tcl`` on a copy of the
stopped ``5_eco.odb`` (with its ``.sdc`` and ``.nets``), at twelve threads,
alternating ``FLOW_ECO_STEP=route`` and ``FLOW_ECO_STEP=check`` with
``FLOW_OUTLINE=short FLOW_THREADS=12 FLOW_OUT=<copy>``; the first trial
wrote its two nets into ``5_eco.recheck`` by hand.

3. Base Outline
===============

The base outline reproduced trial B of record 27 (``3beeba5``, run from the
tree stage on run 26's placement) in every figure read: the same 5 port
leaves, the same stage figures from the tree on, the same 6 ECO delay
cells, and the same sign-off figures to the last digit reported (setup
+11.786 ps, hold +5.868, +9.398 and +3.164 ps). Detailed routing took
1 h 5 min at twelve threads (peak 32.4 GB) and ended with no violations
(29,401, 4,590, 3,150, 72, 2, 2 and 0 after its passes); the ECO's route
checks found 2 nets in markers and then none.

.. table:: Stage figures of run 28, base outline (run 26, release 1.0, in brackets where it differs)

   ==================  ==============  ==========  ==============  ==========  ======  =====
   Stage               WNS (ps)        TNS (ps)    Hold WNS (ps)   Cell area   Cells   SLVT
   ==================  ==============  ==========  ==============  ==========  ======  =====
   3_place             +70.2           0           -13.9           11,196.0    69,041  3.4%
   4_tree              -95.6           -1,568.4    -78.1 (-64.2)   11,959.0    73,216  3.5%
   4_cts               +1.9            0           +8.0            12,236.9    75,935  3.4%
   5_global            -159.8 (-108)   -3,393.2    -34.0           12,236.9    75,935  3.4%
   5_repaired          +2.6 (+2.7)     0           -15.5 (-15.3)   12,270.4    76,139  3.8%
   5_repaired_clock    +13.5 (+14.9)   0           +8.0            12,270.4    76,139  3.8%
   5_extracted         -1.0 (+9.7)     -1.4        -1.9 (-5.4)     12,270.4    76,139  3.8%
   5_eco (swaps)       +11.8 (+17.6)   0           +0.3 (+0.4)     12,270.4    76,139  3.9%
   6_final, sessions   +11.786         0           +3.164          12,272.6    76,187  3.9%
   ==================  ==============  ==========  ==============  ==========  ======  =====

(``6_final`` is the six sessions' table, ``reports/6_final.corners.rpt``;
the cell count is sign-off's placed cells, 76,145 without fill by
``scripts/cell_mix.tcl``.)

Port leaves at the tree stage (``reports/4_port_leaves.rpt``): 11 port
registers were out of the window on the estimate, all in the ungated
``clk_core`` branch 13 buffers below the port (``done_toggle`` +55.7/+44.2
ps at SS/FF, ``u_tile_control.state[0..3]`` +53.5/+39.8,
``s_axis_tready`` and ``skid_count[0,1]`` +42.7/+33.7, ``block_high[18]``
+35.7/+30.3, ``tile_ended`` and ``tile_failed`` +35.1/+29.5). Two passes
gave 5 leaves, all fed from ``clknet_0_clk_core_regs``; worst 55.7 to
24.0 ps, none out.

ECO: 67 cells to SLVT and 3 to RVT for hold (run 26: 16 and 5), setup
-1.0 to +11.8 ps. The six sessions listed 6 hold endpoints under the 3 ps
margin (run 26: 8, beside a main-session list that gave none on the base);
each took one delay cell:

.. table:: ECO delay cells, base outline (reports/6_final.eco_cells.rpt)

   ==========================================  ========  ======  =========  ==========
   Endpoint (``SI``)                           ECO (ps)  Cells   Est. rise  Final (ps)
   ==========================================  ========  ======  =========  ==========
   ``g_slot[0].d3_bits[62]``                   +0.31     1       11.90      +13.16
   ``g_slot[0].d3_bits[36]``                   +0.55     1       11.96      +13.03
   ``g_slot[0].d3_bits[20]``                   +0.71     1       11.74      +13.65
   ``u_config_regs.error_cause[2]``            +1.60     1       14.68      +16.07
   ``g_slot[0].d3_bits[12]``                   +2.13     1       14.79      +14.80
   ``g_slot[0].d3_bits[56]``                   +2.73     1       12.45      +15.42
   ==========================================  ========  ======  =========  ==========

No endpoint would have reached the 3 ps margin with one cell fewer. The ECO
added no slew buffer.

Sign-off (``signoff run``, full, ``--record``): SIGNOFF OPEN, 28 checks
passed, ``rtl`` open under its ``tool:`` row; ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``record`` not applicable (``record`` writes the
figures under ``--record`` and compares none).

.. table:: Sign-off figures of run 28, base outline

   ==============================  ==========================================================
   Figure                          Value (run 26 in brackets)
   ==============================  ==========================================================
   setup, SS, ``func``             +11.786 ps, ``pointer[3]`` to ``lane0_load_bits[51]``
                                   (+17.568 ps); ``shift`` +1,216.2 ps
   hold, both modes                +5.868 ps at SS and +9.398 ps at TT (``scan_in[5]`` to
                                   ``literal_limit[4]`` ``SI``), +3.164 ps at FF
                                   (``d3_bits[59]`` to ``d3_bits[47]`` ``SI``)
                                   (+7.16, +10.0, +3.077 ps)
   slew                            0.3044 ns worst at SS, limit 0.32 (0.2999 ns)
   clock-pin slew at TT            51.045 ps, limit 60 (50.71 ps)
   port skew, ``func``             ``clk_core`` 26.2 ps at SS, 23.9 at TT, 23.8 at FF
                                   (39.4 ps at SS), limit 62.5; ``clk_cfg`` 16.3 ps at SS
   mean insertion at SS            367.8 ps (``clk_core``), 335.1 ps (``clk_cfg``)
   IR drop                         1.344% on VDD, 1.519% on VSS, limit 2%
   power at TT, full load          77.72 mW (77.69 mW)
   placed cells, area              76,187; 12,272.6 um2 of cells in 33,872.8 um2
   routing, DRC, LVS, equiv        pass; 0 router and 0 DRC violations
   ==============================  ==========================================================

The own checks of ``make signoff-base``: idle power 9.2% (2.179 mW of the
standard cells' full load); views written a session a corner and read back;
scan shift through all 16 chains with the new chain-tail rule; cell mix
3.9% SLVT of 76,145 cells, utilization 46.1%; ``make check-rtl-synth``
passed (``rtl`` 7 of 7 on the synthesized netlist); every bad input failed
as it must. The timing agreement (``make check-timing``):

.. table:: Flow's final report against sign-off, base outline

   ============  =========  =============  ==========
   Figure        Flow (ps)  Sign-off (ps)  Difference
   ============  =========  =============  ==========
   setup SS      11.79      11.79          +0.00
   hold SS       5.87       5.87           +0.00
   hold TT       9.40       9.40           +0.00
   hold FF       3.16       3.16           +0.00
   ============  =========  =============  ==========

The port window (``scripts/clock_skew.tcl`` on the final database, with its
extracted parasitics) passed at both corners:

.. table:: Port registers from their clock's mean at extraction, base outline

   ==========  ============  ==================  ==================
   Ports       Clock         SS (ps)             FF (ps)
   ==========  ============  ==================  ==================
   ``s_axis``  ``clk_core``  -16.5 to +26.3      -6.0 to +23.8
   ``m_sym``   ``clk_core``  -16.8 to -1.4       -8.9 to +3.7
   ``scan``    ``clk_core``  -11.3 to +10.9      -8.2 to +6.5
   ``s_axil``  ``clk_cfg``   -15.0 to +8.3       -14.5 to +8.2
   ``scan``    ``clk_cfg``   -16.3 to -2.3       -15.8 to -2.4
   ==========  ============  ==================  ==================

Release 1.0 missed it on 9 registers at SS (up to +39.5 ps) and 8 at FF (up
to +33.7 ps). Mean ``clk_core`` insertion at extraction 367.7 ps at SS and
213.1 ps at FF (run 26: 368.5 and 213.4).

The cost of the leaves, as in trial B: setup at SS fell from +17.6 to
+11.8 ps and the ECO took 67 cells to SLVT where it took 16, since each
leaf's wire hangs on the ungated branch's first net and the branch's other
registers came about 13 ps later (``pointer[3]``, the worst setup path's
launch, is one of them). Hold delay cells at the tree: 2,721 against 2,709
in run 26's tree stage (record 27); at the ECO 6 against 8.

.. figure:: figures/route_base.png

   The base outline's final database of run 28
   (``scripts/layout_picture.tcl``): SRAM macros (dark), flops (green),
   logic (blue), buffers (orange), clock gates (magenta) and clock buffers.

4. Short Outline
================

The short outline was laid out from the base's final netlist from 22:57,
beside the base's sign-off and own checks. It reached the ECO and stopped
there: the ECO's route checks still found nets in markers after their eighth
round, and the stage ended with its error (``eco: nets still in check markers
after 8 rounds``) at 01:34. The short outline was therefore
not finished, not signed off, and none of its own checks ran in this run.

.. table:: Stage figures of run 28, short outline (run 26 in brackets)

   ==================  ================  ==============  ==============  ==========  ======  =====
   Stage               WNS (ps)          TNS (ps)        Hold WNS (ps)   Cell area   Cells   SLVT
   ==================  ================  ==============  ==============  ==========  ======  =====
   3_place             +78.3 (+70.2)     0               -14.0 (-13.9)   11,183.8    68,789  3.9%
   4_tree              -85.6 (-8.9)      -2,402.3        -49.0 (-48.7)   11,941.1    72,923  3.9%
   4_cts               +5.0 (+5.5)       0               +8.0            12,159.8    75,066  3.8%
   5_global            -78.4 (-96.4)     -964.0          -12.7 (-19.0)   12,159.8    75,066  3.8%
   5_repaired          +2.4 (+10.0)      0               -4.0 (-0.6)     12,183.8    75,257  4.2%
   5_repaired_clock    +9.7 (+12.8)      0               +8.0            12,183.8    75,257  4.2%
   5_extracted         +0.8 (-0.7)       0               -9.2 (-25.1)    12,183.8    75,257  4.2%
   5_eco (swaps)       +12.4 (+14.9)     0               -2.2 (-23.9)    12,183.8    75,257  4.2%
   ==================  ================  ==============  ==============  ==========  ======  =====

The base's final netlist differs from run 26's by the port leaves and the
ECO cells, so every short-outline figure differs from run 26's from
placement on. Detailed routing took 1 h 21 min at twelve threads (peak
31.9 GB) and ended with no violations (30,837, 4,586, 3,376, 68, 5, 5 and 0
after its passes).

Port leaves at the tree stage: 9 port registers were out of the window on
the estimate, all in the ungated ``clk_core`` branch 13 buffers down
(``done_toggle`` +51.6/+47.0 ps at SS/FF, ``s_axis_tready`` and
``skid_count[0,1]`` +38.9/+37.9, ``state[0..3]`` +37.9/+34.9,
``beat_taken`` +34.0/+30.3). One pass gave 4 leaves, all fed from
``delaynet_44_clk_core``, one of them for an early ``m_sym`` register
(-27.4 ps); worst 51.6 to 20.5 ps, none out, as in the tree-stage trial of
record 27.

The port window at extraction, measured on the routed database before the
ECO (``5_route.odb``; ``scripts/clock_skew.tcl`` extracts it itself), since
no final database exists. The ECO adds hold delay cells and swaps data
cells, but leaves the clock tree's cells and wires in place apart from
neighbours routed again:

.. table:: Port registers from their clock's mean at extraction, short outline, before the ECO

   ==========  ============  ==================  ==================
   Ports       Clock         SS (ps)             FF (ps)
   ==========  ============  ==================  ==================
   ``s_axis``  ``clk_core``  -9.4 to +20.2       -3.7 to +15.9
   ``m_sym``   ``clk_core``  -13.9 to +14.2      -1.8 to +21.5
   ``scan``    ``clk_core``  -22.9 to +7.2       -11.8 to +4.9
   ``s_axil``  ``clk_cfg``   -9.4 to +8.5        -9.1 to +8.2
   ``scan``    ``clk_cfg``   -4.6 to -4.0        -4.4 to -3.9
   ==========  ============  ==================  ==================

Both corners passed there (run 26's final database: one register at FF,
``beat_high_plus[12]`` +30.3 ps). Mean ``clk_core`` insertion 385.4 ps at
SS and 223.0 ps at FF.

ECO, before its route checks: 26 cells to SLVT (run 26: 66), setup +0.8 to
+12.4 ps, and 6 cells to RVT for hold. The six sessions listed 23 hold
endpoints under the 3 ps margin (worst ``literal_total[2]`` ``SI``
-5.63 ps, which the ECO's main session read at +0.12 ps), and each took one
delay cell, 23 in all. Run 26 gave 42 cells: 19 behind the ``s_axil``
inputs from the main session's own list, which is gone, and up to three an
endpoint elsewhere. No ``s_axil`` endpoint took a cell here. 11 of the 23
endpoints are ``D`` pins (``d3_bits[63]`` ``D`` -2.16 ps, the
``second_data`` registers of the stream input); the rest are scan inputs.
The ECO found no pin over 316 ps of slew and added no slew buffer.

The route checks after the ECO's incremental route found 12, 9, 18, 17, 13,
17, 12 and then 4 nets in markers (the last two markers): 68 corner-spacing
markers over the eight checks, and in the first one short and four
end-of-line markers. After the first check they stood in two places: around
(66-83, 80-87) um, on the long nets ``net7462``, ``net6621`` and
``net8536``, and around (228-238, 35-48) um, on ``net7416`` and
``net7954``. Each round routes the nets of the markers again with every
other net held as special shapes, and the router does not mark corner
spacing against special shapes (``eco_route.tcl``), so each round moved the
marker to another held neighbour of the long nets. Run 26's short outline
cleared in two checks.

Two trials on a copy of the stopped database (after the seventh route
round, whose check found 2 markers: ``_049907_`` against ``net7462`` and
``_002786_`` against ``net6621``), at twelve threads:

- With ``eco_round.tcl`` of ``8f7b875`` and a list of the two short nets
  alone: the first marker cleared and ``_002786_`` against ``net6621``
  stayed in place, since the router does not see the held net's shapes for
  corner spacing; the next round, with both nets of that marker, gave 5
  nets in markers.
- With a change to ``eco_route.tcl`` and ``eco_round.tcl`` that also
  routes again every net with a wire shape within 1 um of a marker (113
  nets for the two markers), so that the router sees them as its own: the
  route ended with no violations, and the check found 20 corner-spacing
  markers on 32 nets: 18 around (57-84, 81-87) um, where the long nets
  ``net7462`` and ``net6621`` that the window took in run, and two further
  away (at x = 22.7 and 134.8 um).
  The change was not committed.

The cause stands: a marker against a held net cannot be cleared by
routing the other net alone, and routing the held net too moves the marker
along it. A route in which the nets near the marker are not special shapes
(the router's own incremental mode, or a detailed route of the whole block
from its guides) has not been tried.

5. Slew: Estimate against Extraction
====================================

``scripts/slew_error.tcl`` reads each outline's ``5_repaired.odb``, routes
it again globally as ``route.tcl`` does, and sets each input pin's slew at
SS on that estimate against ``5_route.spef``. On the base outline it gave
what trial B gave (record 27, section 5): over the 9,324 pins extracted above
200 ps the ratio averages 1.094 (95th percentile 1.378, worst 1.756 on a pin
estimated low); pins estimated above 240 ps read at most 1.244 times their
estimate, and lower ones up to 1.451 times.

On the short outline (run 28's ``5_repaired.odb`` and ``5_route.spef``)
the ratio over the 4,135 pins extracted above 200 ps averages 1.067 (95th
percentile 1.243, worst 2.068 on a pin estimated low); pins estimated above
240 ps read at most 1.110 times their estimate, and no pin read over 300 ps.

.. table:: Worst extracted pins at SS, run 28

   ========  ==============  ======  ============  ============
   Outline   Net             Pins    Est. (ps)     Ext. (ps)
   ========  ==============  ======  ============  ============
   base      ``net5704``     104     250.5         311.2
   base      ``net7229``     1       208.5         302.5
   base      ``net4669``     55      254.7         299.9
   base      ``net5687``     108     212.6         298.9
   short     ``_040834_``    5       267.7         297.2
   ========  ==============  ======  ============  ============

(``net7229`` drives ``u_table_builder.table_end[6]`` ``SI``; each row gives
the net's worst pin, and the pin count is the report's fanout.) No pin
passed sign-off's 0.32 ns on the base, and neither outline's ECO found a pin
over its 316 ps, so neither added a slew buffer in run 28. The repair at
global routing buffered 34 nets on the base (65 buffers) and 10 on the short outline
(15 buffers) at its 10% margin.

6. The ``rtl`` Rows
===================

Sign-off's ``rtl`` check ran again on the base outline's routed netlist of
run 28 under the installed signoff 1.6d (834 s): 349 of 15,965 register next
states differ (``header_error_code``, ``distance_counts[0]``,
``distance_counts[100]`` and on) and 1 of 1,226 macro inputs
(``u_header_decoder.u_lengths.u_macro/ce_in``), the counts and the named
items of runs 17 to 27. The base row stays ``tool:``. ``make
check-rtl-synth`` passed (``rtl`` 7 of 7 on the synthesized netlist, linked
unplaced) and ``equiv`` passed from that netlist to the routed one. The
short outline's row was not tried again, since its layout did not finish.

7. Against the Issue's Items
============================

.. table:: Run 28 against release 1.0 (run 26), by figure

   ==================================  ======================  ======================  ======================  ======================
   Figure                              Base, run 26            Base, run 28            Short, run 26           Short, run 28
   ==================================  ======================  ======================  ======================  ======================
   Port leaves                         .                       5                       .                       4
   Worst port register, SS             +39.5 ps (9 out)        +26.3 ps (0 out)        +27.1 ps (0 out)        -22.9 ps (0 out) [1]
   Worst port register, FF             +33.7 ps (8 out)        +23.8 ps (0 out)        +30.3 ps (1 out)        +21.5 ps (0 out) [1]
   ``clk_core`` mean insertion, SS     368.5 ps                367.7 ps                379.7 ps                385.4 ps [1]
   Sign-off port skew, SS, ``func``    39.4 ps                 26.2 ps                 27.0 ps                 not signed off
   Hold cells at the tree stage        2,709                   2,721                   .                       2,143
   ECO hold delay cells                8                       6                       42                      23
   ECO slew buffers                    1                       0                       .                       0
   Setup at SS, signed off             +17.6 ps                +11.8 ps                +14.9 ps                not signed off
   Flow's final table against          not compared            equal (0.00 ps)         -0.2 ps of hold where   no final table
   sign-off                                                                            sign-off passed
   ==================================  ======================  ======================  ======================  ======================

[1] On the routed database before the ECO, extracted by
``scripts/clock_skew.tcl``. Run 26's short figures are its final
database's; its hold cells at the tree stage and slew buffers were not
given in record 26.

- Item 1, port window: closed on the base outline in a clean-clone run
  (release-run conditions), with the leaves' cost in setup (-5.8 ps at SS)
  and in SLVT swaps (67 against 16). On the short outline it passed before
  the ECO only; its final database was not reached.
- Item 2, parasitics before the SDC: the base's final table equals
  sign-off's. ECO hold delay cells: base 8 to 6, short 42 to 23; on the
  short outline none of run 26's 19 ``s_axil`` endpoints took a cell. The
  short outline's agreement is not shown, since it had no final report.
- Item 3, delay cells on their own wires: one cell an endpoint on both
  outlines; on the base each cell's estimated rise came within 2.2 ps of the
  final sessions' reading. A second or third cell was not exercised.
- Item 4, slew: neither outline's ECO added a slew buffer in run 28, at the
  10% margin; the measured error (section 5) does not show that the margin
  prevents one in general (record 27, trial C).
- Item 5, chain tails: scan shift through all 16 chains and the gate-level
  runs passed on the base.
- Item 6, release 1.1: not reached; the short outline stopped in its ECO.

8. Not Done
===========

- Release 1.1 is not reached: the short outline stopped in its ECO's route
  checks and was not finished, signed off or checked. Release 1.0 stays the
  latest release.
- The short outline's port window at extraction was measured only before
  its ECO; no final short database exists from run 28.
- ``rtl`` was tried again on the base outline only.
- The short outline's layout picture of run 28 does not exist; the README
  keeps run 26's.
- The base's setup cost of the port leaves (+11.8 ps at SS against
  +17.6 ps) stands; the two-buffer leaf that could keep both is not written.
- A second or third ECO delay cell was not exercised.
- The slew margin does not guarantee that the ECO adds no slew buffer; run
  28's ECOs added none.
