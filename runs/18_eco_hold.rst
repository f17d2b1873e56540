..
   ===========================================================================
   18_eco_hold.rst : hold delay cells in the ECO stage
   ===========================================================================

====================================
Run 18, Hold Delay Cells in the ECO
====================================

1. Run
======

The ECO stage could only swap threshold flavours, so run 16 ended with hold
misses at the fast corner that no swap could mend. ``flow/lib/eco.tcl`` now
ends with a round of ``flow/lib/eco_route.tcl`` (run 13): each endpoint that
still misses hold at the fast corner after the swaps gets delay cells
(``HB1xp67``, LVT, up to three) ahead of it while setup through it keeps
``eco_setup_margin``, the new cells are legalized with every other cell
locked, and only the changed nets are routed. ``flow/lib/eco_round.tcl``
then checks the new wires in a session of its own and routes the nets of any
marker again, up to three rounds.

The stage ran on run 16's routed database (``5_route.odb`` of ``b31ecd6``)
with the scripts of ``83054e4``, on four threads, and its result was read by
``signoff run ... --only slack,routing`` through a copy of the configuration
whose ``files.odb`` names it.

2. Result
=========

The swaps left two endpoints under 0 ps in the flow's reading, the two that
sign-off had failed in run 16. They took three delay cells:

.. table:: Delay cells of the round

   ======================================  ==========  ==============================
   Endpoint                                Cells       Before (flow, extracted at FF)
   ======================================  ==========  ==============================
   ``u_config_regs.done_seen`` (SI)        2           -9.7 ps
   ``s_axil_rdata[17]`` (D)                1           -0.9 ps
   ======================================  ==========  ==============================

The route of the five changed nets ended with 0 violations while 77,266 nets
were held. The check in the new session found one corner spacing marker
(``net10578`` beside ``u_table_builder.place_value[0]``), which the second
round routed again (2 nets, 0 violations), and the next check found none. The
whole stage took 7 minutes.

.. table:: Sign-off on run 16's database before and after the round

   ==========================  ==================  ====================
   Item                        Run 16 (swaps)      With the round
   ==========================  ==================  ====================
   hold/func/FF                -4.1 ps, 2 paths    +0.1 ps
   hold/shift/FF               -4.1 ps, 2 paths    +0.1 ps
   setup, every mode/corner    met, +24.1 ps       met, +24.1 ps
   slack check                 open                PASS, 36 of 36 items
   routing check               PASS                PASS, 6 of 6 items
   ==========================  ==================  ====================

3. Not Run
==========

Fill, GDS and the other checks were not run on this database. The stage's
first use in a full build, with fill, GDS and the whole sign-off, is run 19.
