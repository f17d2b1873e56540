..
   ===========================================================================
   09_eco_trials.rst : post-route repair trials on the routed database of run 08
   ===========================================================================

==============================================
Run 09, Post-route Repair on Run 08's Database
==============================================

1. Purpose
==========

Run 08 left setup at -20.5 ps at the slow corner, 10 register clock pins over
the 60 ps clock slew limit at the typical corner, and hold misses in mode
``shift``. Each stage of the flow ran in a scratch folder, on a copy of run
08's ``5_route.odb``, with the scripts of the commit named in each section.
Four threads or more were used, so the figures below are not pinned to one
thread count.

2. Resize, buffer and reroute (``cfd591a``)
===========================================

The first ECO script extracted the routed database, upsized clock leaves,
repaired setup with ``repair_timing``, repaired hold with ``scan_en`` freed
(section 4), legalized the new cells with every old cell locked and routed the
touched nets again with ``detailed_route``. The repairs themselves worked:

.. table:: Repairs of the first ECO script

   ===========================  ===========================================
   Step                         Outcome
   ===========================  ===========================================
   Extracted, before repair     setup -20.5 ps (slow), hold +3.5 ps (fast)
   ``repair_timing -setup``     11 cells upsized, 5 pin swaps, +10.2 ps
   Hold, every path to 15 ps    42 delay cells
   Hold, scan inputs and        35 delay cells; worst ``scan_en`` path from
   ``scan_en`` to 5 ps          -38.4 to +5.0 ps
   ===========================  ===========================================

The detailed route did not. Its first pass counted 0 violations at 10% and
20% of the die, then 1,171,996 at 30% and 1,864,834 at 60%, with up to 34 GB
of memory, against 5,763 at 30% in run 08's full route. It was stopped twice,
once without ``set_routing_layers`` and once with it. A third attempt read
parasitics extracted in another session and was stopped at 10% of the first
pass, 21 GB in, because the clean run's own detailed route (run 10) was about
to start and the two would not fit in the machine's 47 GB. The cause was not
found. The 148 nets that the repair touched had already lost their wires
when the script came to remove them, so the router saw the expected nets as
unrouted.

3. Threshold swaps (``1100564``)
================================

A cell keeps its footprint and pins in every threshold flavour (the kit's LEF
views differ only in the implant layers), so swapping a flavour needs no new
routing. The second script swaps only. It extracts in a session of its own,
then takes to SLVT every clock leaf buffer whose registers see more than 65 ps
of slew at the slow corner and every logic cell on a path under 10 ps of
setup slack, round by round, and puts back any swapped cell on a path that
then misses hold at the fast corner. ``finish.tcl`` then extracted the result
afresh.

.. table:: Threshold-swap ECO on run 08's database

   ==================================  ==========  =========
   Figure                              Before      After
   ==================================  ==========  =========
   Setup WNS, slow (ps)                -20.5       +10.2
   Setup TNS, slow (ps)                -98.7       0
   Hold WNS, fast (ps)                 +3.5        +3.5
   Worst register clock-pin slew,      75.8        70.2
   slow (ps)
   Cells swapped to SLVT               .           233 logic, 3 clock leaves
   SLVT share                          3.3%        3.6%
   ==================================  ==========  =========

The clock-pin slew at the slow corner reads about 1.19 times the typical
corner's in run 08 (75.8 against 63.5 ps on the same pin), so 70.2 ps at the
slow corner comes to about 59 ps at the typical corner: at the limit, with no
margin. A larger leaf buffer would need new routing, so the margin has to come
from the tree itself.

4. Hold in mode shift
=====================

Mode ``func`` holds ``scan_en`` at 0 by case analysis, and the flow repaired
hold in that mode only, so the paths from ``scan_en`` to the SE pins were
never repaired. In the first ECO script the case was lifted and ``scan_en``
was given mode ``shift``'s hold budget (0 ps at the registers' mean clock
arrival) for the hold repair. The worst such path went from -38.4 to
+5.0 ps (fast corner, flow's view) with 35 delay cells, the first at the port
buffer. Since that script's routing failed, the same release now stands in
``repair_hold`` in ``flow/lib/open.tcl``, so the repair after the tree and
the one after global routing both cover these paths (run 10).

A sign-off run of the checks ``slack`` and ``clocks`` on the threshold-swap
ECO's database (``signoff run --only slack,clocks``, scratch clone) passed
setup in mode ``func`` at SS, and still failed hold in mode ``shift``
(-32.0 ps at SS, -29.8 at TT, -26.3 at FF, all ``scan_en`` to SE pins), as
expected, since that database had no ``scan_en`` repair.

5. Hold step on run 10's database
=================================

Run 10 left hold at -4.0 ps at FF on two scan links. The ECO gained a hold
step: a cell on a path that still misses hold at the fast corner, flops
included, takes RVT where the setup through it keeps 10 ps. A first version
swapped cells while it walked the timing paths, and OpenROAD stopped with
signal 11 in ``sta::PathExpanded::expand`` after the first swap, since the
timing update had freed the paths; each step now lists its cells first and
swaps them after. On a copy of run 10's ``5_route.odb``:

.. table:: Hold step on run 10's database

   ==========================  ==========  =========
   Figure                      Before      After
   ==========================  ==========  =========
   Hold WNS, fast (ps)         -4.0        +1.5
   Setup WNS, slow (ps)        +10.2       +10.2
   Cells swapped to RVT        .           4
   ==========================  ==========  =========

The four cells are the two launching flops (``copy_address[1]`` and
``g_slot[4].u_lane_slot.d3_bits[21]``) and two input buffers. ``finish.tcl``
extracted the result at +10.2 ps setup and +1.7 ps hold, and
``signoff run --only slack`` on it (scratch clone, sign-off configuration of
``897d0e8``) passed setup and hold in both modes at every corner: setup
+10.2 ps, hold +1.7 ps. Its only FAIL lines were the pending rows of run 08.

After a refactor of the script with no change in behaviour (``36b4ce9``), the
same copy gave the same 68 setup swaps, the same four hold swaps and the same
figures (+10.2 ps setup, +1.5 ps hold before extraction).
