..
   ===========================================================================
   19_release.rst : clean make signoff of both outlines
   ===========================================================================

===============================================
Run 19, Clean Build and Sign-off, Both Outlines
===============================================

1. Run
======

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record``
ran once in a clean clone of ``0c63d6a`` beside the project, with ``build/``
an empty folder, and the clone was not changed while it ran. The base outline
was built to GDS and signed off, and the short outline was laid out from the
base's final netlist beside the base's sign-off and then signed off.
Changes against run 16 (``b31ecd6``):

- the route stage repairs slew and setup on the platform's wire values after
  global routing, and hold on the scaled clock values (``282f8c6``),
- the ECO stage ends with hold delay cells routed in incrementally (run 18,
  ``83054e4``),
- the short outline's ``[frozen]`` table takes the generated list of
  reconnected scan inputs (``08f0717``),
- ``make check-rtl-synth`` among the own checks, and the two outlines' layout
  side by side.

Both outlines ran at twelve threads, against eight in run 16. The base's
stage figures up to ``5_repaired`` equal those of run 16's flow at eight
threads to the tenth of a picosecond.

2. Base Outline
===============

2.1 Stages
----------

Setup is at the slow corner and hold at the fast corner, with parasitics
estimated up to ``5_repaired`` and extracted from ``5_extracted`` on.
``5_repaired`` reads the platform's wire values and ``5_repaired_clock`` the
scaled ones on which hold is repaired.

.. table:: Stage figures of run 19, base outline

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
   5_eco, 6_final      +17.6      0          +0.4       0          12,266.8    76,101  3.8%
   ==================  =========  =========  =========  =========  ==========  ======  =====

Setup was met at extraction before the ECO (+9.7 ps, against -49.0 ps in run
16). The ECO swapped 16 cells to SLVT, which gave +17.6 ps, and moved 5 cells
to RVT for hold, which took fast hold from -5.4 to +0.4 ps. No endpoint was
left for the delay cells of run 18. Hold repair added 1,287 and 1,422 delay
cells after the tree and 23 after global routing, 2,732 in all (2,781 in run
16). Detailed routing took 1 h 7 min at twelve threads and peaked at 32.1 GB,
with 29,559, 4,200, 2,935, 77, 4, 4 and 0 violations after its passes.

2.2 Sign-off
------------

The full ``signoff run`` (``--record``, 12 jobs) gave SIGNOFF FAIL: 27 checks
passed, ``electrical`` failed and ``rtl`` stood open under its ``tool:`` row;
``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` had nothing to
judge.

.. table:: Checks of run 19, base outline

   ===============  ======  ===================================================================
   Check            Result  Figure, or the miss
   ===============  ======  ===================================================================
   lock, design,    PASS    12 bench runs; ``bench_symbols_per_cycle`` 7.9983; lines 99.65%,
   bench,                   branches 99.60%; mutants 30 of 30 and 20 of 20 in control logic;
   coverage,                24 gate-level items; routed netlist equal to the synthesized one
   mutants,                 (292 outputs, 15,588 registers, 1,226 SRAM inputs)
   gatesim, equiv
   size,            PASS    65,712 logic cells; 76,143 placed; 12,268.6 um2 of cells in
   placement,               33,872.8 um2 of die; taps within 12.42 um
   structure,
   crossings
   macros, grid,    PASS    0 of 77,419 nets open, 0 routing violations; IR drop 1.344% on
   routing, drc,            VDD at a slot-1 decode table, 1.519% on VSS at the code-length
   lvs, ir                  SRAM, against 2%
   power            PASS    77.69 mW over the full-load window at TT, 53.99 mW of it in the
                            SRAMs (typical-only views: an estimate); idle window 9.1% of
                            full-load standard-cell power (2.147 against 23.697 mW)
   clocks           PASS    port skew at SS 39.4 ps on ``clk_core`` against 62.5 and 16.4 ps
                            on ``clk_cfg`` against 125; clock-pin slew 50.71 ps at TT
                            against 60
   slack            PASS    setup +17.6 ps at SS in ``func``; hold +0.4 ps at FF, +7.2 ps
                            at SS, both modes; 36 of 36 items
   electrical       FAIL    slew at SS: 1 pin, ``u_table_builder.table_end[6]`` SI, 0.3232
                            ns against 0.32 (section 2.3)
   rtl              open    outputs, clocks and resets equal the RTL; 349 register next
                            states and 1 SRAM input differ, as in run 16 (record 17)
   sdc,             PASS
   constrained,
   exceptions,
   corners,
   parasitics,
   goals, faults
   ===============  ======  ===================================================================

The idle power check, the views and their read-back, the scan shift through
all 16 chains and the cell check passed. The own port-window check failed on
nine registers, as in run 16 (section 2.4).

2.3 Slew
--------

The one pin over the limit is the head of scan chain 6:
``scan_in[6]`` enters at the north edge, and its input buffer
(``BUFx2``, at x = 38.7 um) drives 143.7 um of wire with 28.0 fF to the first
flop of the chain, which the tree stage's reorder had put at x = 155.8 um.
The repair at global routing leaves a 10% slew margin, so its estimate of that
wire read at least 11% fast. The next pins read 0.314 ns (fast corner) and
0.302 ns (typical corner). Record 20 repairs the pin in the ECO stage.

2.4 Worst setup paths at SS
---------------------------

.. table:: Five worst setup paths at SS of each clock, base outline

   ======  =======  ======  =============================================================  =====
   Mode    Clock    Slack   Start and end                                                  Cells
   ======  =======  ======  =============================================================  =====
   func    core     +17.6   ``pointer[3]`` to slot 0 ``lane0_load_bits[51]``               20
   func    core     +17.9   ``pointer[4]`` to slot 0 ``lane0_load_bits[33]``               21
   func    core     +23.4   ``pointer[1]`` to slot 0 ``lane0_load_bits[30]``               21
   func    core     +24.7   ``pointer[3]`` to slot 0 ``lane0_load_bits[35]``               21
   func    core     +24.8   slot 7 ``select_alphabet`` to its decode table SRAM            20
   func    cfg      +347.9  ``scan_in[11]`` to ``u_config_regs.done_seen`` (the 2.5 ns     4
                            period less the input budget)
   func    cfg      +395.4  ``u_tile_control.block_seen`` to ``s_axil_rdata[25]``          12
   shift   core     +1968   ``scan_en`` to two clock gates                                 31
   shift   core     +2005   ``scan_en`` to slot 5 ``literal_offset`` bits                  31
   shift   cfg      +3221   ``scan_en`` to ``s_axil_rdata[29]``                             18
   ======  =======  ======  =============================================================  =====

Cells are counted from the start flop's output or the input port to the end
pin. The core paths are the refill window's shift select: ``pointer`` fans
out through two buffer levels to every lane's load bits, with long wires to
slot 0 at the west of the die; the decode-table path ends at an SRAM whose
setup comes from its typical-only view. In mode ``shift`` the 10 ns period
leaves about 2 ns, and ``scan_en``'s own tree sets the order.

2.5 Port window
---------------

``scripts/clock_skew.tcl`` failed on nine port registers at SS, as in run 16:
``u_tile_control.state[0..3]`` at +39.4 to +39.5 ps, ``done_toggle`` +38.9,
``block_high[18]`` +35.2, ``tile_ended`` and ``tile_failed`` +34.6, and
``u_stream_input.beat_taken`` -33.7 ps from the ``clk_core`` mean, against
the specification's 30 ps window. Sign-off's own port skew passed (39.4 ps
against 62.5).

3. Short Outline
================

The short outline was placed again from the base's final netlist at
260.28 x 120.96 um, beside the base's sign-off.

.. table:: Stage figures of run 19, short outline

   ==================  =========  =========  =========  =========  ==========  ======  =====
   Stage               WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ==================  =========  =========  =========  =========  ==========  ======  =====
   3_place             +66.9      0          -13.5      -2,993.2   11,179.0    68,720  3.8%
   4_tree              -39.4      -145.5     -34.6      -17,511.8  11,927.3    72,756  3.9%
   4_cts               +0.9       0          +8.0       0          12,163.3    75,069  3.7%
   5_global            -63.0      -1,130.8   -38.3      -39.6      12,163.3    75,069  3.7%
   5_repaired          +9.1       0          +2.5       0          12,208.6    75,459  4.0%
   5_repaired_clock    +15.9      0          +8.0       0          12,208.6    75,459  4.0%
   ==================  =========  =========  =========  =========  ==========  ======  =====

Legalization after the repair at global routing placed every cell (run 11
had failed there). Detailed routing started at about 09:45 and was killed by
the kernel's out-of-memory handler at 10:07, with the router at 28.5 GB,
while this run's own checks of the base and run 20 ran beside it on the same
47 GB machine. ``make -k`` let the base's checks finish, and ``make signoff``
ended with an error. Run 21 routed and signed off the short outline from this
run's products.

4. Own Checks
=============

On the base outline: the idle power check passed (9.1%), the views were
written and read back, the scan shift passed through all 16 chains, the cell
check passed (3.8% SLVT, 46.1% utilization), ``make check-rtl-synth`` passed
(37 of 61,127 points on 20,000 random cycles, the rest proved), and each bad
input failed as it must: the cut scan chain, the idle power at 17% and from
two layouts, the four damaged views, the moved pin of the short outline, the
``[frozen]`` list from two equal netlists, the late port register, the wrong
outline and the changed gate. The port-window check failed (section 2.5).
