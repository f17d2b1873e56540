..
   ===========================================================================
   25_release.rst : release 1.0, make signoff of both outlines
   ===========================================================================

===================================================
Run 25, Release 1.0: Sign-off of Both Outlines
===================================================

1. Run
======

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record SIGNOFF_OUTLINE_JOBS=2``
ran in two parts, each in a clean clone with no change to it while it ran:

- From 20:34, in a clean clone of ``8170225`` with an empty ``build/``: the
  base outline was synthesized, placed, given its tree and routed (the route
  stage from 20:53 to 22:08, peak 33.6 GB in the whole run), and its ECO
  stage stopped at 22:29 with ``eco: 3 nets still in check markers after 2
  rounds (the round before left 2)``. The rule of ``8170225``, that each ECO
  round leave fewer nets in markers than the one before, does not hold for
  the base outline, whose markers go from 2 nets to 3 before they clear, as
  in run 22. ``f201bca`` keeps the limit of eight rounds and drops the rule.
- From 22:29, in a clean clone of ``f201bca`` whose ``build/`` was the first
  clone's: every stage up to the routed base matched its content stamp and
  was kept, and ``make`` began at the base's ECO stage. The base outline was
  finished, written to GDS and signed off, and the short outline was laid out
  from the base's final netlist from 22:41 beside the base's sign-off and own
  checks, and then signed off.

``8170225`` and ``f201bca`` differ in the ECO's round rule alone, which no
stage before the ECO reads. This is therefore one build from an empty folder,
but not one uninterrupted ``make signoff`` of one commit.

2. Base Outline
===============

Every stage figure up to extraction equals run 22's, and so do the detailed
route's passes (29,559, 4,200, 2,935, 77, 4, 4 and 0 violations).

.. table:: Stage figures of run 25, base outline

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
   5_eco               +17.6      0          +0.4       0          12,266.8    76,101  3.8%
   6_final             +17.6      0          +0.4       0          12,266.9    76,102  3.8%
   ==================  =========  =========  =========  =========  ==========  ======  =====

The ECO swapped 16 cells to SLVT and 5 to RVT for hold, as in run 22. Its
new hold step, six sessions of one corner and one mode each (record 24),
found no endpoint under 0 ps, so the base took no delay cell. It buffered the
one pin over 316 ps of slew (``u_table_builder.table_end[6]`` ``SI``,
143.7 um from its driver), and its checks found 2, then 3, then no nets in
markers.

The full ``signoff run`` (``--record``) gave SIGNOFF OPEN: 28 checks passed
and ``rtl`` stood open under its ``tool:`` row (349 register next states and
one SRAM input, as in runs 19 to 22). ``runs/signoff.csv`` came out
unchanged in every figure: setup +17.6 ps at SS, hold +0.385 ps at FF, slew
0.2999 ns, IR drop 1.34% (VDD) and 1.52% (VSS), 77.69 mW, port skew 39.4 ps
on ``clk_core`` at SS. The own checks gave what run 22 gave: idle power 9.1%,
views written and read back, scan shift through all 16 chains, cell check
passed, ``make check-rtl-synth`` passed, every bad input failed as it must,
and the port window failed on the same 9 registers at SS (up to +39.5 ps)
and 8 at FF (up to +33.7 ps).

3. Short Outline
================

The short outline was laid out from the base's final netlist from 22:41,
beside the base's sign-off and own checks. It is the first routed run with
the code-length SRAM on the top's last VSS strap, the skid registers' clock
gate fed one buffer up its chain, and the new ECO.

.. table:: Stage figures of run 25, short outline

   ==================  =========  =========  =========  =========  ==========  ======  =====
   Stage               WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ==================  =========  =========  =========  =========  ==========  ======  =====
   3_place             +70.2      0          -13.9      -3,070.5   11,181.3    68,763  3.8%
   4_tree              -8.9       -8.9       -48.7      -10,917.9  11,938.5    72,881  3.9%
   4_cts               +5.5       0          +8.0       0          12,156.2    75,015  3.8%
   5_global            -96.4      -1,154.7   -19.0      -27.3      12,156.2    75,015  3.8%
   5_repaired          +10.0      0          -0.6       -0.6       12,190.1    75,307  4.0%
   5_repaired_clock    +12.8      0          +8.0       0          12,190.1    75,307  4.0%
   5_extracted         -7.5       -13.7      -24.3      -340.4     12,190.1    75,307  4.0%
   5_eco (swaps)       +21.6      0          -15.9      -172.3     12,190.1    75,307  4.1%
   6_final             +21.6      0          +0.2       0          12,191.5    75,332  4.1%
   ==================  =========  =========  =========  =========  ==========  ======  =====

The tree stage moved four clock gates over port registers one buffer up
their delay chains, among them the two wide gates over the 513 skid
registers (+20.8 and +15.1 ps to -6.9 and -13.7 ps at the slow corner on the
estimate). Detailed routing took 1 h 9 min at twelve threads (peak 31.8 GB),
with 30,370, 4,748, 3,172, 104, 3 and 0 violations after its passes.

The ECO swapped 92 cells to SLVT (setup -7.5 to +21.6 ps) and 23 to RVT for
hold, and gave 25 delay cells to 19 endpoints that its own session read under
0 ps at FF, all of them behind the ``s_axil`` inputs (``s_axil_rready`` to
``s_axil_rdata`` at -24.3 ps the worst). The six sessions of one corner found
no endpoint under 0 ps. This session's port budget counts from a
``clk_cfg`` register at 161.6 ps at FF, chosen before the parasitics were
read, against the ``s_axil_rdata`` registers at about 268 ps; sign-off's
sessions read those paths as passing, so the 25 cells were likely not needed
(not checked path by path). The checks of the incremental route found 6, 5,
2 and then no nets in markers: four checks, which the former limit of three
would have stopped.

``signoff run`` of the short configuration gave SIGNOFF FAIL: 27 checks
passed, ``rtl`` stood open under its ``tool:`` row, and ``slack`` failed on
one path.

.. table:: Sign-off figures of run 25, short outline

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +21.6 ps (``shift`` +1,213.0 ps)
   hold, SS, both modes            -0.417 ps: ``scan_in[5]`` to
                                   ``u_table_builder.accumulator[4][40]`` ``SI``, 1 of
                                   32,841 endpoints; fails
   hold, TT and FF                 +4.7 ps at TT, +0.225 ps at FF
   slew at SS                      0.2937 ns worst (``_072190_/A1``), limit 0.32
   clock-pin slew at TT            45.62 ps, limit 60
   port skew at SS, ``func``       27.5 ps on ``clk_core`` (limit 62.5), 16.0 ps on
                                   ``clk_cfg`` (limit 125)
   mean insertion at SS            379.5 ps (``clk_core``), 361.0 ps (``clk_cfg``)
   IR drop                         1.31% on VSS (run 21: 2.11%), 1.62% on VDD at the
                                   code-length SRAM (run 21: 1.35%), limit 2%
   power at TT, full load          77.46 mW
   placed cells, area              75,374 placed; 12,193.4 um2 of cells in 31,483.5 um2
   routing, DRC, LVS, frozen       pass; 0 router violations, 0 DRC violations;
                                   ``[frozen]`` logic and pin order kept
   ==============================  ==========================================================

The hold miss is of the kind found in record 23: a scan input whose first
flop, after the short outline's chain reorder, is clocked 51 ps after the
port's reference register at SS (0.403 against 0.352 ns). The ECO's sessions
read it at +1.27 ps, on the routed database before the ECO with its
extraction; the same session on the final database with the final
extraction read -0.42 ps, equal to sign-off: the required time is the same
(416.6 ps) and the data arrives 1.7 ps earlier after the ECO, fill and
extraction again. The sessions listed only endpoints under 0 ps, so a path
this near zero before the ECO was left alone. What is needed is a margin in
that list, or the same sessions again after the ECO's last extraction; the
row ``gdeflate_frontend_short:slack:hold/*/SS`` now stands in
``signoff/pending`` with this figure.

Of the short outline's own checks, the idle power check passed (8.8%:
2.070 mW of 23.479 mW in the standard cells), the pins matched the base's
pin file (909 pins, north pins 9.180 um lower), the scan shift passed through
all 16 chains (1,099 cycles), the cell check passed (4.1% SLVT, 50.3%
utilization), the views were written and read back, and each bad input
failed as it must. The port window passed at SS and failed at FF on one
register:

.. table:: Port registers from their clock's mean, short outline, run 25

   ======  ===========================================================  ========
   Corner  Groups (count, lowest, highest in ps)                        Out
   ======  ===========================================================  ========
   SS      ``s_axis`` 1,030, -19.2, +17.0; ``m_sym`` 244, -25.7,          0
           +25.3; ``scan`` core 30, -15.1, +27.6; ``s_axil`` 44,
           -16.0, +12.0
   FF      ``s_axis`` 1,030, -11.1, +13.8; ``m_sym`` 244, -14.0,          1
           +28.4; ``scan`` core 30, -6.1, +30.6
           (``u_stream_input.beat_high_plus[12]``); ``s_axil`` 44,
           -15.5, +11.6
   ======  ===========================================================  ========

Run 21 had 283 registers out of the window at SS and one at FF. ``make
signoff`` ended with an error, as its own checks must when the port window
fails: 2 h 42 min for this part, peak 32.8 GB.

4. Not Done
===========

- The short outline's hold miss at SS (section 3). The ECO's sessions of one
  corner need a margin in their list, or a second pass after the final
  extraction; neither is tried yet. The row stands in ``signoff/pending``,
  and ``signoff run --only slack`` of the short configuration on run 25's
  database with that row gave OPEN on the two items.
- The base outline's port window (nine registers at SS, eight at FF) and the
  short outline's (one at FF); the ``rtl`` rows.
- No commit is tagged ``v1.0``: the short outline does not pass sign-off, and
  the run came in two parts.
- While the second part ran its last own checks, a probe script was copied
  into the clone's ``flow/lib`` for two seconds, untracked and read by no
  stage of the run, to time the hold path above on the final database.
