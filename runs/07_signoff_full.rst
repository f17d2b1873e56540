..
   ===========================================================================
   07_signoff_full.rst : first full sign-off run on the placed design
   ===========================================================================

====================================================
Run 07, First Full Sign-off Run on the Placed Design
====================================================

1. Run
======

``signoff run signoff/gdeflate_frontend.toml -j 3`` was run in full at commit
``ddba629``, with the synthesized netlist of run 04 in ``build/flow/base``. No
routed database existed, so every check that reads ``6_final.odb`` stopped with
an error, as expected. Those checks are listed in ``signoff/pending``.

.. table:: Checks that ran

   ==========  ======  ====================================================================
   Check       Result  Figure
   ==========  ======  ====================================================================
   lock        PASS    .
   design      PASS    14 of 14 items
   bench       PASS    10 runs, BENCH PASS each
   coverage    PASS    lines 99.65% (1,138 of 1,142), branches 99.60% (502 of 504)
   mutants     PASS    30 of 30 caught (2 proved equivalent), 20 of 20 in control logic
   gatesim     ERROR   every run passes on the synthesized netlist from three random starts
                       and all ones; the routed netlist is missing
   size        PASS    66,462 cells, buffers and ties aside, at most 150,000
   goals       PASS    ``bench_symbols_per_cycle`` 7.9983, at least 7.9
   record      ERROR   ``runs/signoff.csv`` has no row yet
   ==========  ======  ====================================================================

The uncovered points are the ``default`` arms of the state cases in
``header_decoder`` (line 411) and ``tile_control`` (line 373), which no input
reaches after reset. They were left in the figures, not excluded.

2. Not run
==========

equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions need the routed database. The verdict was SIGNOFF
FAIL.
