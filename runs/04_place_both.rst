..
   ===========================================================================
   04_place_both.rst : placement of the timing-fixed RTL in both outlines
   ===========================================================================

==========================================================
Run 04, Placement of the Timing-Fixed RTL in Both Outlines
==========================================================

1. Runs
=======

Both outlines were placed from one synthesis of the RTL of commit ``726c287``,
with the flow of commit ``62bc1a2``, by ``make place THREADS=4`` (base) and
``make place OUTLINE=short THREADS=3`` (short), at 1.25 ns with scan flops,
stitched chains, clock gates, 5% derates and 30 ps of setup uncertainty. The
base run took 15 min 12 s and the short run 16 min 28 s. An earlier pair of
runs without the legalization after global placement gave the same base
figures (+86.7 ps) and +63.8 ps in the short outline.

.. table:: Stage figures (setup slow, hold fast, ideal clocks)

   =======  ============  ========  ===========  ========  =========  ===========  =====
   Outline  Stage         WNS (ps)  TNS (ps)     Hold WNS  Cells      Cell area    SLVT
   =======  ============  ========  ===========  ========  =========  ===========  =====
   base     2_floorplan   -240.0    -701,459.3   -16.1     72,772     11,350.4     10.0%
   base     3_global      +87.3     0            -13.3     69,734     11,185.3     3.3%
   base     3_place       +86.7     0            -13.7     69,734     11,185.3     3.3%
   short    3_global      +61.0     0            -12.8     69,987     11,206.6     3.3%
   short    3_place       +63.6     0            -13.5     69,987     11,206.6     3.3%
   =======  ============  ========  ===========  ========  =========  ===========  =====

Synthesis gave 72,785 cells with the 12 macros, and 16,404 um2. The outlines
follow that area until RTL freeze.

.. table:: Outlines

   ========  ==================  ============  ===================  ===========
   Outline   Die (um)            Strip line    Placed utilization   Check
   ========  ==================  ============  ===================  ===========
   base      260.28 x 130.14     120.96        42.0%                passed
   short     260.28 x 120.96     120.96        46.2%                passed
   ========  ==================  ============  ===================  ===========

2. Results
==========

The worst base path is in the refill window, from one slot's request to another
slot's grant position:

.. code-block:: text

   Startpoint: g_slot[1].u_lane_slot.d2_live_request$_SDFF_PN0_
   Endpoint: g_slot[6].u_lane_slot.grant_word[12]$_DFF_P_
                               1179.6   data required time
                               -1092.9   data arrival time
                                 86.7   slack (MET)

``make check-floorplan`` passed in both outlines, on the placed databases and
on the base global placement, with 15 chains of 1,033 to
1,034 flops on ``clk_core`` and one of 54 on ``clk_cfg``, and every supply pin
on ``VDD`` or ``VSS``. The code-length macro now faces its logic (run 02). The
early sign-off on the base global placement failed the ``sdc`` check for the
scan ports in mode ``func``, which had no budget there once the chains were
stitched. They now carry the shift-mode budget (commit ``ddba629``).

3. Not run
==========

Hold is repaired only after the clock tree, so the -13.7 ps above stands
before repair. No clock tree, routing or extraction was run on this RTL in
this run.
