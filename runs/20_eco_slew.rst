..
   ===========================================================================
   20_eco_slew.rst : slew buffer in the ECO stage, base outline
   ===========================================================================

=============================================
Run 20, Slew Buffer in the ECO, Base Outline
=============================================

1. Run
======

Run 19's base outline failed sign-off on one pin: the scan input of the first
flop of chain 6, 0.3232 ns of slew at SS against 0.32, at the end of 143.7 um
of wire from the input buffer of ``scan_in[6]`` (record 19, section 2.3). The
ECO stage now also gives each input pin whose extracted slew passes
``eco_slew_limit`` (316 ps) a ``BUFx4`` halfway along the wire from its
driver, in the same incremental round as the hold delay cells
(``57b3175``). The flow's extraction is sign-off's, so the limit keeps only a
small margin under 320 ps.

The ECO, fill, GDS and ``make signoff SIGNOFF_OUTLINES=base`` ran at
``57b3175`` in a clone beside the project, on a copy of run 19's base
products up to ``5_route.odb``. The content stamps of every earlier stage
matched, so ``make`` began at the ECO stage. Four threads on three CPUs
(``THREADS=4 CPUS=12-14 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record``).

2. ECO
======

The swaps were those of run 19 (16 cells to SLVT, 5 to RVT for hold) and no
hold endpoint was left. One pin passed 316 ps and took its buffer
(``eco_slew_1``), placed halfway between the input buffer and the flop,
143.7 um apart. The incremental
route and its checks took three routes:

.. table:: ECO routes of run 20

   =====  ============================================  ================================
   Route  Nets routed                                   Check after it
   =====  ============================================  ================================
   1      the two nets of the new buffer                1 corner-spacing marker, between
                                                        the buffer's input net
                                                        (``net7229``) and ``net5565``
   2      ``net7229`` and ``net5565``                   2 markers, ``net5565`` against a
                                                        clock leaf net and a signal net
   3      ``net5565``, the clock leaf net               clean
          (``clknet_leaf_3_clock_header_regs``) and
          the signal net
   =====  ============================================  ================================

The router holds the unchanged nets as special shapes and checks corner
spacing against them only in the check session, so a marker moved to the
next neighbour twice before it cleared; the stage allows three rounds after
the first route and stops with an error beyond them.

3. Result
=========

.. table:: Stage figures of run 20

   ==================  =========  =========  =========  =========  ==========  ======  =====
   Stage               WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ==================  =========  =========  =========  =========  ==========  ======  =====
   5_extracted         +9.7       0          -5.4       -9.1       12,266.8    76,101  3.8%
   5_eco (swaps)       +17.6      0          +0.4       0          12,266.8    76,101  3.8%
   5_eco_hold          +17.6      0          -11.4      -11.4      12,266.9    76,102  3.8%
   6_final             +17.6      0          +0.4       0          12,266.9    76,102  3.8%
   ==================  =========  =========  =========  =========  ==========  ======  =====

``5_eco_hold`` reads the new buffer's two nets without parasitics in the ECO
session, so its hold figure is not a measurement; ``6_final`` is extracted
again.

The full ``signoff run`` (``--record``, 6 jobs) gave SIGNOFF OPEN: 28 checks
passed and ``rtl`` stood open under its ``tool:`` row, with the same 349
register next states and one SRAM input as in run 19; ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge.
Against run 19 the slew at SS fell from 0.3232 ns to a worst of 0.2999 ns
(``_076671_/C2``; 0.314 ns at FF), and the other figures held: setup +17.6 ps
at SS, hold +0.4 ps at FF (+0.385 against +0.437), port skew 39.4 ps,
clock-pin slew 50.71 ps, IR drop 1.34% and 1.52%, 77.69 mW at full load and
9.1% idle, 76,144 placed cells.

Of the own checks, the idle power check, the views with their read-back, and
the scan shift through all 16 chains (1,099 cycles) passed, and the
port-window check failed on the same nine registers as in run 19 (up to
+39.5 ps at SS). The cell check passed (3.8% SLVT, 46.1% utilization),
``make check-rtl-synth`` passed, and each bad input failed as it must.
