..
   ===========================================================================
   29_release.rst : release run of ff99f6c; ECO route rounds with guards
   ===========================================================================

==============================================================================
Run 29, Release Run of ff99f6c: ECO Route Rounds with Guards
==============================================================================

1. What the Run Built
=====================

Run 29 was a release run for 1.1, at commit ``ff99f6c``. Its RTL is
release 1.0's (frozen at ``726c287``); its layout scripts are run 28's
(``8f7b875``, record 28) but for the ECO's route rounds
(``flow/lib/eco_route.tcl``, ``flow/lib/eco_round.tcl``,
``flow/lib/eco.tcl``; section 3), which stopped run 28's short outline.
The test of the route check's marker reader (``make
check-eco-markers-bad``) came after the run's commit, in ``d53f435``, and
is not part of the run; ``bae56c4`` then counts the report's markers once
in ``eco_drc_markers`` instead of twice, with the same condition and
message, so the head's ECO scripts differ from the run's in that line.

2. Run
======

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record
SIGNOFF_OUTLINE_JOBS=2`` ran in a clean clone of ``ff99f6c`` whose
``build/`` was an empty folder, from 03:51 UTC on 2026-12-27. No tracked
file of the clone changed while it ran, apart from ``runs/signoff.csv``,
which the run's own ``--record`` renews. An earlier start of the same
command at ``59d42b0``, at 03:19, was stopped at 03:50 in the base's
placement, when trial A (section 3) showed that commit's M2 guards at
fault.

The base outline went from synthesis to GDS by 06:12, was signed off by
06:36 (the idle window by 06:42), and its own checks ended by 07:27. Its
detailed route took 1 h 28 min (peak 33.1 GB) against run 28's 1 h 5 min,
its four long passes 22, 30, 22 and 13 min against 17, 23, 16 and 8 min.
Trial B of section 3 shared the run's twelve cores until 04:30, about when
the route began; the cause of the rest is not known. The passes left run
28's violation counts (29,401, 4,590, 3,150, 72, 2, 2 and 0). The short outline was laid out from the base's final netlist
from 06:12, beside the base's sign-off.

The short outline's figures in section 5 are those read up to the
hand-over, when the run was stopped inside the short outline's ECO route
rounds (section 8).

3. ECO Route Rounds
===================

Run 28's short outline stopped in the ECO's route checks: each round
rerouted both nets of every marker, with all other nets held as special
shapes, and as the router does not mark corner spacing against those
shapes, each round moved the marker along two long nets (``net7462``,
``net6621``) to other neighbours, for eight rounds (record 28, section 4).
A round now (``flow/lib/eco_route.tcl``, ``eco_check_drc``,
``eco_guard_obstructions``):

- routes again only the net of each marker that the last round routed, and
  holds the other net again;
- places a routing obstruction over the place of each marker so far, its
  area grown by 20 nm (the corner spacing of M3), for the detailed route
  alone: the router, blind to the marker, would lay the same wire again
  (record 28's first trial). The obstructions are removed before the
  database is saved;
- routes both nets again, without an obstruction, for a marker on M1, M2
  or their cuts, where an obstruction can cover the pin access of the net
  to be routed;
- stops with an error when it reads fewer markers from the router's check
  report than the report holds (``make check-eco-markers-bad``, in ``make
  test``: a report of three markers read as listed, and one whose second
  marker lacks its layer, where the reader stops).

Two trials ran the short outline's ECO stage (``flow/lib/eco.tcl``) again
on a copy of run 28's short ``build/flow`` (its ``5_route.odb`` and SPEF
unchanged), at twelve threads, with ``FLOW_OUTLINE=short FLOW_THREADS=12
FLOW_OUT=<copy>/short``, from a working tree holding each trial's
commit, with ``R`` the copy's ``build/flow``::

   FLOW_DESIGN=gdeflate_frontend FLOW_OUTLINE=short FLOW_THREADS=12 FLOW_OUT=$R/short \
       FLOW_BLOCK_DIR=flow/gdeflate_frontend FLOW_SYNTH_DIR=$R/synth FLOW_LIB_DIR=$R/lib \
       taskset -c 0-11 openroad -no_init -no_splash -exit -threads 12 \
       -log $R/short/logs/5_eco.log flow/lib/eco.tcl

after removing the copy's ``5_eco.*`` files, logs and reports. Both
reproduced run 28 up to the first check: 26
cells to SLVT, 23 delay cells at 23 endpoints, 46 nets routed in with 5
router violations, and the same 10 markers on 9 nets.

.. table:: Route checks of the short outline's ECO: markers (nets routed again) each check

   ==========================  =================================================
   Run                         Markers (nets routed again) per check
   ==========================  =================================================
   run 28, ``8f7b875``         10 (12), 7 (9), 13 (18), 10 (17), 9 (13), 13 (17),
                               9 (12), 2 (4); stopped after 8 checks
   trial A, ``59d42b0``        10 (5), 4 (4); stopped by hand
   trial B, ``ff99f6c``        10 (9), 4 (4), 2 (2), 1 (1), 1 (2), 0
   ==========================  =================================================

Trial A gave markers on every layer a guard. Its first route held 10
router violations (6 shorts and 4 end-of-line keep-outs, all on M2) through
most of its passes and ended with 3, two shorts against held nets and one
against a guard, beside the delay cell of ``eco_hold_net_712125``: the M2
guards there covered the access of the nets to be routed. Its second
check found 4 markers, two of them M2 shorts at that cell, which run 28's
rounds had cleared in one round by routing both nets. It was stopped, and
M2 and its cuts joined M1 as layers without a guard (``ff99f6c``).

Trial B (``ff99f6c``) routed 9, 4, 2, 1 and 2 nets in its five rounds, with
3, 5, 6, 7 and 7 guards, each route ending with no router violation, and
its sixth check found no marker; the rounds took 15 min, from 04:11 to
04:26 UTC. The final ``5_eco.odb`` holds no obstruction and no special
signal net. One M2 marker (``_015676_`` against ``net7416``) came back in
check 5 after round 4 had routed ``net7416`` alone beside the held
``_015676_``; routing both again cleared it.

4. Base Outline
===============

The base outline reproduced run 28 in every figure read. The stage table
(``reports/*.summary.rpt``, synthesis to ``5_eco_hold``) is run 28's to the
last digit (record 28, section 3); the same 5 port leaves; the same 67 SLVT
swaps and 6 ECO delay cells at the same endpoints. Sign-off's item lines of
``slack``, ``corners``, ``clocks``, ``electrical``, ``ir``, ``power``,
``routing``, ``drc``, ``placement`` and ``size`` (114 lines) equal run 28's
in every figure, and of the figures that ``--record`` writes only the
routed wire length moved: 582,467 um against 582,466 um. The ECO's cell
reports (``5_eco_hold_cells.rpt``, ``5_eco_swapped.corners.rpt``) equal run
28's; in ``6_final.eco_cells.rpt`` the final sessions read the delay cell of
``g_slot[0].d3_bits[62]`` ``SI`` raising its hold by 13.54 ps against run
28's 13.16 ps, every other row being equal.

The layout picture of the base's final database
(``runs/figures/route_base.png``) was drawn after the run by
``scripts/layout_picture.tcl`` of ``ff99f6c`` on cores 12 to 14, with the
``FLOW_*`` environment of the trials' line above (``FLOW_OUTLINE=base``,
``FLOW_THREADS=3``, ``R`` the run's ``build/flow``)::

   PICTURE_ODB=$R/base/6_final.odb PICTURE_PNG=route_base.png FLOW_OUTLINE=base \
       openroad -no_init -no_splash -exit -threads 3 scripts/layout_picture.tcl

The ECO's route checks found one marker, corner spacing on M3 between the
clock net ``clknet_0__067822_`` (held) and the new delay cell's net
``eco_hold_net_110753`` (routed by the ECO). The round routed that net
alone with one guard, and the next check found none. Run 28 routed both
nets of its markers again, 2 nets, and then found none.

Sign-off (``signoff run``, full, ``--record``): SIGNOFF OPEN, 28 checks
passed, ``rtl`` open under its ``tool:`` row; ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``record`` not applicable.

.. table:: Sign-off figures of run 29, base outline (equal to run 28's)

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +11.786 ps, ``pointer[3]`` to ``lane0_load_bits[51]``;
                                   ``shift`` +1,216.2 ps
   hold, both modes                +5.868 ps at SS, +9.398 ps at TT (``scan_in[5]`` to
                                   ``literal_limit[4]`` ``SI``), +3.164 ps at FF
                                   (``d3_bits[59]`` to ``d3_bits[47]`` ``SI``)
   port skew, ``func``, SS         ``clk_core`` 26.2 ps (limit 62.5), ``clk_cfg`` 16.3 ps
   mean insertion at SS            367.8 ps (``clk_core``), 335.1 ps (``clk_cfg``)
   IR drop                         1.344% on VDD, 1.519% on VSS, limit 2%
   routing, DRC, LVS, equiv        pass
   ==============================  ==========================================================

The own checks of ``make signoff-base`` all passed: idle power 9.2%
(2.179 mW of the standard cells' full load); the views written a session a
corner and read back; scan shift through the 16 chains; cell mix 3.9% SLVT
of 76,145 cells; ``make check-timing`` within 0.00 ps at setup SS and hold
SS, TT and FF; ``make check-rtl-synth``; and every bad input failed as it
must. The port window (``scripts/clock_skew.tcl`` on the final database,
extracted) passed at both corners with run 28's figures: worst +26.3 ps at
SS and +23.8 ps at FF (``s_axis``), mean ``clk_core`` insertion 367.7 ps at
SS and 213.1 ps at FF.

5. Short Outline
================

The short outline was laid out from the base's final netlist, which is run
28's byte for byte (``6_final.v``). Up to the detailed route it reproduced
run 28 in every figure read: the same 4 port leaves
(``reports/4_port_leaves.rpt`` equal), and the stage table from
``2_floorplan`` to ``5_repaired_clock`` equal to run 28's to the last digit
(record 28, section 4: ``4_tree`` -85.6 ps, ``5_repaired`` +2.4 ps,
``5_repaired_clock`` +9.7 ps). Its route stage began at 06:51; the
detailed route took 1 h 35 min at twelve threads (run 28: 1 h 21 min),
beside the base's sign-off and own checks until 07:27, and its passes left
run 28's violation counts (30,837, 4,586, 3,376, 68, 5, 5 and 0).

Its ECO then repeated trial B of section 3 in every figure read: 26 cells
to SLVT (setup +12.4 ps), 23 delay cells at 23 hold endpoints, the same 10
markers on the first check, and the route checks' lists of 9, 4, 2, 1 and
2 nets to route again over its first five checks, trial B's to the net
(logs ``5_eco_check1.log`` to ``5_eco_check5.log``, up to 09:09 UTC).

The run was stopped at the hand-over after that, so its later checks, the
short outline's final stage, sign-off and own checks did not run in run 29.

6. The ``rtl`` Rows
===================

Sign-off's ``rtl`` check ran again on the base outline's routed netlist of
run 29 under the installed signoff 1.6d (1,231 s): 349 of 15,965 register
next states and 1 of 1,226 macro inputs
(``u_header_decoder.u_lengths.u_macro/ce_in``) differ, the counts and named
items of runs 17 to 28, so the base row stays ``tool:``. ``make
check-rtl-synth`` passed (``rtl`` 7 of 7 on the synthesized netlist) and
``equiv`` passed from it to the routed netlist. The short outline's row was
not tried again, since its layout did not finish.

7. Against the Issue's Items
============================

- Items 1 to 5 on the base outline: as in run 28 (record 28, section 7),
  reproduced in this clean-clone run: port window +26.3 ps at SS and
  +23.8 ps at FF, the flow's final table equal to sign-off's, 6 ECO delay
  cells, one an endpoint, no slew buffer, scan shift and the gate-level runs
  passing.
- The short outline's ECO stop of run 28: the cause (a marker against a
  held net, which the router does not see) is met by the guards of section
  3; trial B routed run 28's short ECO clean in five rounds, and run 29's
  short ECO repeated trial B's rounds as far as it ran (five checks). A
  clean route check in a release run is not yet shown.
- Item 6, release 1.1: not reached; run 29 was stopped inside the short
  outline's ECO at the hand-over.

8. Not Done
===========

- Release 1.1 is not reached. Run 29's base outline is signed off with
  every own check passing; its short outline was inside its ECO's route
  rounds at the hand-over, and a stop ends every run. Release 1.0 stays the
  latest release. A release run of both outlines takes about 4.5 h at twelve
  threads (run 28: 4 h 32 min to the short outline's ECO stop), so the next
  one has to start at the beginning of a session.
- The short outline's port window, timing agreement, ECO delay cells and
  layout picture at ``ff99f6c`` are not measured; the README keeps run 26's
  short figures and picture.
- ``rtl`` was tried again on the base outline only.
- The guards are judged on one ECO of each outline (trial B and run 29's
  base). A guard on M3 and above could still cover a pin access via; none
  did there. Markers on M2 route both nets again, as before, and can come
  back when one of the two is later routed alone (check 5 of trial B).
- The base's setup cost of the port leaves (+11.8 ps at SS against
  +17.6 ps) stands; the two-buffer leaf is not written.
- A second or third ECO delay cell was not exercised.
- The slew margin does not guarantee that the ECO adds no slew buffer; run
  29's base ECO added none.
