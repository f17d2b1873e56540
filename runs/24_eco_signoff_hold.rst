..
   ===========================================================================
   24_eco_signoff_hold.rst : ECO hold read in sign-off's sessions; rtl again
   ===========================================================================

=====================================================================
Run 24, ECO Hold as Sign-Off Times It, ECO Rounds, the rtl Row Again
=====================================================================

1. Builds
=========

All on copies of earlier products, none of them a full run:

- Probes: sessions of OpenROAD on the short outline's final database of
  record 23's ECO trial (``6_final.odb`` with its ``6_final.spef``), two
  threads each.
- ECO trial: the short outline's ECO stage at ``0c8213a``, restarted on the
  routed short database of run 22 (``make -o build/flow/short/5_route.odb
  short-finish THREADS=3 CPUS=12-14``), then its route rounds by hand, then
  fill and extraction at ``8170225``.
- The ``rtl`` check of the base outline, on run 22's final database, under
  signoff 1.6d (one CPU).

2. Cause of the Short Outline's Hold Miss
=========================================

Record 23 left one hold miss on the short outline: ``scan_in[3]`` to
``literal_counts[75]`` ``SI``, -5.7 ps at SS and -0.5 ps at TT in sign-off,
+1.84 ps at the slow corner in the flow's session. The port's input delay
counts from a reference register that ``at_mean_arrival`` chooses when the
SDC is read. Two sessions of the flow's corners (slow and fast) on the same
database and extraction differed only in the order of reading:

.. table:: The same path, the same database, two orders of reading

   ====================  ========================================================  ==============
   Order                 Reference register of ``clk_core``                        Slow hold
   ====================  ========================================================  ==============
   SDC, then SPEF        ``g_slot[3].u_lane_slot.d2_live_request``                 +1.84 ps
   (the flow's ECO)
   SPEF, then SDC        ``u_table_builder.limit[11][3]``                          -6.03 ps
   Sign-off, SS alone    ``g_slot[3].u_lane_slot.g_length[12].literal_offset``     -5.70 ps
   ====================  ========================================================  ==============

Read before the parasitics, the clock arrivals that choose the register are
those of unannotated wires, so the flow's ECO session counted the port's
budget from a register 7.5 ps later at the slow corner. Read after them, the
choice over slow and fast together still differs from sign-off's choice at
one corner, by 0.3 ps here. Record 23's guess (the corners alone) named the
smaller part of the cause.

3. Hold in Sessions of One Corner
=================================

``flow/lib/hold_corner.tcl`` loads one corner and one mode, reads the
parasitics and then the SDC, as sign-off does, and lists each register
endpoint under 0 ps. On the trial's final database its six sessions (SS, TT,
FF, modes ``func`` and ``shift``) gave exactly sign-off's items: the one path
at -5.70 ps at SS and -0.50 ps at TT in both modes, nothing at FF; 48 s and
1.9 GB each.

The ECO stage now writes the design as its threshold swaps left it, runs the
six sessions side by side (a sixth of the threads each), and gives each
listed endpoint delay cells until its hold slack at the fast corner, where
the cells are quickest, has risen by its worst miss and 1 ps, up to three
cells, while setup through it keeps the ECO's margin. In the trial:

::

   eco: sign-off's sessions read hold at literal_counts[75]$_SDFFCE_PN0P_/SI -5.37 ps, this one 2.03 ps at the fast corner
   eco: 0 hold endpoints, 1 more in sign-off's sessions, 43 pins over 316 ps of slew
   eco: literal_counts[75]$_SDFFCE_PN0P_/SI at 12.51 ps at the fast corner, against 8.40 ps
   eco: 3 delay cells at 0 hold endpoints and 1 of sign-off's

Each ``HB1xp67`` added about 3.5 ps at FF on that short wire, so three were
needed for the target; at SS and TT they add more.

4. ECO Route Rounds
===================

The three delay cells and the slew buffer went in by the incremental route,
which then reported no violation; the check in a session of its own found
corner-spacing markers against held nets, and each round rerouted the nets
in them:

.. table:: ECO checks of the trial

   =====  ======================================================  ===============
   Check  Markers after the route before it                       Nets in markers
   =====  ======================================================  ===============
   1      ``_020670_`` (the slew net) and ``net9004`` (the port   8
          buffer to the first delay cell) against six neighbours
   2      ``_030468_`` against three neighbours                   4
   3      ``_010075_`` against ``_067041_`` at (83.87, 106.81)    2
   4      none                                                    0
   =====  ======================================================  ===============

The stage stopped after the third check with its limit of three rounds
(``0c8213a``). The limit now follows convergence (``8170225``): the rounds go
on while each leaves fewer nets in markers than the one before, up to eight.
The fourth round was run by hand on the stage's database with the same
scripts and came out clean.

5. The rtl Row Again
====================

The ``tool:`` rows were tried again under the installed signoff (1.6d, the
version of run 22) on run 22's base database: ``signoff run ... --only rtl``
gave the same 349 register next states and one SRAM input as before, 400 s.
The rows stand.

6. Sign-Off of the Trial
========================

After fill and extraction (``make -o build/flow/short/5_eco.odb
short-finish``) the flow read setup +15.3 ps at the slow corner and hold
+0.4 ps at the fast corner, 75,474 cells, 4.1% SLVT. ``signoff run --only
electrical,slack,routing`` of the short configuration on that database, with
the short outline's hold rows taken off the pending list:

.. table:: Sign-off checks of the ECO trial, short outline

   ============  ======  ==============================================================
   Check         Result  Figure
   ============  ======  ==============================================================
   electrical    PASS    13 of 13 items
   slack         PASS    36 of 36 items; setup +15.3 ps at SS; hold +9.2 ps at SS,
                         +9.5 ps at TT, +0.4 ps at FF, the same in both modes
   routing       PASS    no router violation; 564,284 um of wire, 907,351 vias
   ============  ======  ==============================================================

The SS and TT hold figures were -5.7 and -0.5 ps on the same database
before this ECO (record 23).

7. Not Done
===========

The trial started from run 22's routed short database, whose floorplan has
the code-length SRAM at its old place; the SRAM's move, the skid registers'
clock step and this ECO come together only in the next clean ``make
signoff`` of both outlines (run 25). The base outline's ECO now also runs
the six sessions; it was not run alone for this record.
