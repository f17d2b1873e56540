..
   ===========================================================================
   21_short.rst : short outline, routed and signed off
   ===========================================================================

=================================================
Run 21, Short Outline, Routed and Signed Off
=================================================

1. Run
======

Run 19's short outline reached ``5_repaired`` and its detailed route was
killed for memory (record 19, section 3). Run 21 copied run 19's products,
base and short, into a clone of ``57b3175`` beside the project and ran
``make -o build/flow/base/6_final.odb -o build/flow/base/6_final.gds
signoff-short THREADS=12 CPUS=0-11 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``.
The ``-o`` options keep run 19's base database, from whose netlist the short
outline was placed, so that the ECO stage's new slew step (run 20) does not
rebuild the base. The short stages' content stamps up to ``4_cts`` matched,
so ``make`` began at the route stage; the ECO stage ran with the slew step of
``57b3175``.

2. Stages
=========

The stages up to ``5_repaired`` are run 19's (record 19, section 3); the
route stage ran again and gave the same figures to the tenth of a picosecond.

.. table:: Stage figures of run 21, short outline

   ==================  =========  =========  =========  =========  ==========  ======  =====
   Stage               WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ==================  =========  =========  =========  =========  ==========  ======  =====
   5_repaired          +9.1       0          +2.5       0          12,208.6    75,459  4.0%
   5_repaired_clock    +15.9      0          +8.0       0          12,208.6    75,459  4.0%
   5_extracted         +4.3       0          -3.1       -3.1       12,208.6    75,459  4.0%
   5_eco, 6_final      +12.3      0          +1.1       0          12,208.6    75,459  4.1%
   ==================  =========  =========  =========  =========  ==========  ======  =====

Setup was met at extraction before the ECO. The ECO swapped 49 cells to SLVT
(+12.3 ps) and one input buffer to RVT for hold (-3.1 to +1.1 ps); no
endpoint was left for delay cells and no pin passed 316 ps of slew. Detailed
routing took 1 h 24 min at twelve threads and peaked at 31.7 GB, with
30,920, 4,723, 3,522, 61, 1, 1 and 0 violations after its passes.

3. Sign-off
===========

The full ``signoff run`` of ``signoff/gdeflate_frontend_short.toml``
(``--record``, 8 jobs) gave SIGNOFF FAIL: 27 checks passed, ``ir`` failed,
``rtl`` stood open under its ``tool:`` row (349 register next states and one
SRAM input, as in the base outline), and ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` had nothing to judge.

.. table:: Checks of run 21, short outline

   ===============  ======  ===================================================================
   Check            Result  Figure, or the miss
   ===============  ======  ===================================================================
   frozen           PASS    0 logic changes and 0 pin-order changes against the base's final
                            netlist, with the generated except list; no listed name unused
   equiv            PASS    against the base's synthesized netlist
   slack            PASS    setup +12.3 ps at SS in ``func``; hold +1.3 ps at FF
                            (``scan_in[3]`` to a scan input), +5.4 ps at SS
   electrical       PASS    worst slew 0.2953 ns at SS
   clocks           PASS    port skew 35.2 ps on ``clk_core`` at SS against 62.5; clock-pin
                            slew 44.68 ps at TT against 60
   routing, drc,    PASS    0 of 76,757 signal nets open, 0 violations
   lvs, macros,
   grid
   power            PASS    77.26 mW over the full-load window at TT
   ir               FAIL    ``VSS`` 2.1104% against 2%, 14.8 mV at the code-length SRAM
                            (165.7, 112.1 um); ``VDD`` 1.3486%
   goals            PASS    die 31,483.5 um2 against the short outline's goal of 31,484 and
                            the base's 33,873
   rtl              open    as in the base outline (record 17)
   ===============  ======  ===================================================================

The IR sources are the crossings of the top's M8 straps with the block's M7
straps (``signoff/gdeflate_frontend_short.power.toml``, generated from the
grid): ``VDD`` at y = 5.4 um and every 21.6 um, six rows, and ``VSS`` half a
pitch higher, five rows, the last at 102.6 um. The base outline has a sixth
``VSS`` row at 124.2 um, which the short die (120.96 um) leaves out, so the
code-length SRAM near the north edge draws its ``VSS`` current across 10 um
or more of the block's own grid. Its drop was 1.52% in the base outline. The
row stands in ``signoff/pending``; moving the SRAM south of the last strap,
or asking the top for a ``VSS`` strap at the north edge, has not been tried.

4. Own Checks
=============

The idle power check passed (9.0%: 2.101 mW of 23.280 mW in the standard
cells). The rest of ``make signoff-short``'s own checks were then stopped:
its sub-makes do not inherit the ``-o`` options, and the first of them began
to rebuild the base's ECO stage for the new ``eco.tcl``, which would have
replaced the short outline's input netlist. The process was ended before it
wrote a database (it had renewed the stage's stamp only), and each check ran on its own with the commands of
``flow/short.mk``:

.. table:: Own checks of run 21

   ================================  ======  ======================================================
   Check                             Result  Figure
   ================================  ======  ======================================================
   ``power-sources-short-check``     pass    the committed sources equal the grid's
   ``check-floorplan-short``         pass    909 pins against the base's pin file, north pins
                                             9.180 um lower; 16 chains; 46.1% utilization placed
   ``check-scan-short``              pass    16 chains, 15,575 flops, 1,099 cycles at 10 ns
   ``check-clocks-short``            FAIL    283 registers out of the 30 ps window at SS: 281
                                             ``s_axis`` skid registers up to +35.3 ps and
                                             ``s_axil_awready``, ``s_axil_wready`` down to
                                             -38.7 ps; 1 at FF (``s_axil_wready``, -37.3 ps)
   ``check-cells-short``             pass    4.1% SLVT of 75,459 cells, 50.4% utilization
   views, ``check-views``,           pass    ``make OUTLINE=short views check-views check-views-bad``:
   ``check-views-bad``                       every view written (a session a corner) and read
                                             back; each of the four damaged copies failed
                                             with its own message
   ================================  ======  ======================================================

Mean clock insertion at SS was 385.8 ps on ``clk_core`` and 351.9 ps on
``clk_cfg``, at FF 223.1 and 228.5 ps. The short outline's tree put the
stream input's skid registers, beside the west pins, late against the mean,
where the base's misses lie in the output cone.
