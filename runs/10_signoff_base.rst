..
   ===========================================================================
   10_signoff_base.rst : clean make signoff of the base outline
   ===========================================================================

==============================================
Run 10, Clean Build and Sign-off, Base Outline
==============================================

1. Run
======

``make signoff THREADS=8 CPUS=7-14 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record``
was started once in a clean clone of commit ``23e9753`` with an empty
``build/``, and ran to its end without a restart. While detailed routing ran,
the clone was brought to ``1100564``, which changes only
``flow/lib/eco.tcl`` and adds ``flow/lib/extract.tcl``, because the first ECO
script had failed in trials (run 09). No stage had read either file by then,
and no input of an earlier stage changed, so the build is that of
``1100564``. The RTL is that of the freeze, ``726c287``.

Changes against run 08: one tie cell beside each tie load, SRAMs stacked
0.54 um apart, four M5 strap pairs of its own over the code-length SRAM, hold
repair of the ``scan_en`` paths with the case lifted, the threshold-swap ECO
after routing, and the constant outputs and unread inputs listed under
``[[allow]]`` with their reasons.

2. Stages
=========

Setup is at the slow corner and hold at the fast corner, with parasitics
estimated up to ``5_repaired`` and extracted from ``5_extracted`` on.

.. table:: Stage figures of run 10

   ===========  =========  =========  =========  =========  ==========  ======  =====
   Stage        WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ===========  =========  =========  =========  =========  ==========  ======  =====
   3_place      +86.2      0          -14.0      -5,123.4   11,187.4    69,774  3.3%
   4_tree       -40.3      -285.4     -70.7      -37,172.6  11,942.4    73,939  3.4%
   4_cts        +2.1       0          +4.8       0          12,194.9    76,413  3.4%
   5_global     -77.9      -1,444.1   -12.4      -31.8      12,194.9    76,413  3.4%
   5_repaired   -32.4      -178.0     +5.0       0          12,222.1    76,583  3.4%
   5_extracted  -13.2      -16.0      -4.8       -10.1      12,222.1    76,583  3.4%
   5_eco        +10.2      0          -4.0       -9.7       12,222.1    76,583  3.4%
   6_final      +10.2      0          -4.0       -6.1       12,222.1    76,583  3.4%
   ===========  =========  =========  =========  =========  ==========  ======  =====

Global routing had no overflow and left slow setup at -77.9 ps, against
-436.9 ps in run 08. Hold repair added 1,653 and 822 delay cells after the
tree and 22 and 76 after global routing, the second of each pair for the scan
inputs and ``scan_en``. Detailed routing took 1 h 54 min at eight threads,
with up to 30.6 GB. The violation count after each pass was 28,842, 4,164,
3,030, 94, 11, 7, 7 and 0, and the router stopped after the 7th pass. The M4
spacing violations of run 08 did not come back.

The ECO swapped one clock leaf buffer (``clkbuf_leaf_0_clk_core``) and 68
logic cells to SLVT, and restored none for hold. It had no hold step yet, so
the two hold misses of ``5_extracted`` stayed.

3. Sign-off
===========

The full ``signoff run`` (``--record``, 12 jobs) gave SIGNOFF FAIL. 22 checks
passed on the design. Every FAIL line of routing, ir, clocks and electrical
was a pending row written for run 08 under which nothing fails any more.

.. table:: Checks of run 10

   ===============  ======  ===================================================================
   Check            Result  Figure, or class and likely cause of the miss
   ===============  ======  ===================================================================
   design, bench,   PASS    bench ``bench_symbols_per_cycle`` 7.9983; coverage 99.6% of lines
   coverage,                and of branches; mutants 100%; gate-level runs on the routed
   mutants,                 netlist; routed netlist equal to the synthesized one; the two
   gatesim, equiv           resets synchronized
   crossings
   size,            PASS    76,625 placed cells; 12,223.9 um2 of cells
   placement
   structure        PASS    29 constant outputs and 37 unread inputs, each listed with its reason
   macros, grid     PASS
   routing          PASS    0 violations, 0 opens, 0 shorts (the pending row for run 08's 7
                            spacing violations was stale)
   drc, lvs         PASS    lvs traced: the kit has no LVS deck, and the fakeram cells are black
                            boxes taken as their LEF pins
   antenna          N/A     the kit has no antenna rules
   power            PASS    77.85 mW over the full-load window at TT, 53.99 mW of it in the SRAMs
   ir               PASS    1.35% on VDD at a slot-1 decode table, 1.51% on VSS at the
                            code-length SRAM, against 2%
   parasitics,      PASS
   corners
   electrical       PASS    worst slew 0.306 ns against 0.32 ns; no capacitance miss
   clocks           PASS    clock-pin slew 52.96 ps at TT against 60; port skew 42.3 ps at SS
                            against 62.5; latency 397.5 ps; skew 121.3 ps
   slack            miss    setup met in both modes at every corner (+10.2 ps at SS in
                            ``func``); hold in ``func`` and ``shift`` at FF -4.0 ps on 2 of
                            32,784 endpoints, ``copy_address[1]`` QN straight to a scan input of
                            slot 2. Class: hold on a scan link. Likely cause: hold was repaired
                            on estimated wires (+5.0 ps) and came out 9.8 ps lower extracted.
   rtl              open    6 outputs, 1,207 register next states and 7 SRAM inputs differ from
                            the RTL, as in run 08; cause not found
   sdc,             PASS
   constrained,
   exceptions
   goals, faults    PASS
   record           PASS    ``runs/signoff.csv`` written by this run (its pending row was stale)
   ===============  ======  ===================================================================

Figures of the run: wire length 568,031 um, 897,625 vias, utilization 45.9%
of the free core (the sign-off figure with the macros is 56.9%), standard-cell
power 23.87 mW, leakage 1.65 mW.

4. The project's own checks
===========================

.. table:: Own checks of run 10

   ======================  ======  =============================================================
   Check                   Result  Figure
   ======================  ======  =============================================================
   idle power              pass    9.4% of full-load standard-cell power (limit 15%)
   ``check-scan``          pass    16 chains, 15,550 flops, on ``6_final.v``
   ``check-clocks`` slow   miss    242 ``m_sym`` port registers from -1.2 to +42.4 ps of the
                                   clk_core mean, 234 over the 30 ps window; SRAMs 67 to 125 ps
                                   ahead of their feeders
   ``check-clocks`` fast   pass
   ``check-cells``         pass    SLVT 3.4% of 76,583 cells, utilization 45.9%, outline as frozen
   bad inputs              pass    each of the four checks failed on its bad input, as it must
   ======================  ======  =============================================================

The ``m_sym`` registers sit at the east edge, far from the unit gates at the
centre; the likely cause is that the tree builder balances each gated branch
on its own and not against the clock's mean, which was not traced further. Sign-off's own port skew limit (62.5 ps) passes; the
specification's 30 ps window for the project's check does not. The cure lies in
the tree (a leaf of their own for the output registers, fed earlier), not in
the check.

``make signoff`` ended with "a step failed": the sign-off verdict and
``check-clocks`` at the slow corner.

5. After the run
================

The ECO gained a hold step: a cell on a path that still misses hold at the
fast corner takes RVT where the setup through it keeps 10 ps. On a copy of
this run's ``5_route.odb`` it took fast hold from -4.0 to +1.5 ps with four
cells (the two launching flops and two input buffers), and slow setup stayed
at +10.2 ps (run 09, section 5). This run's database does not have it.
