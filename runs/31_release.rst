..
   ===========================================================================
   31_release.rst : both outlines laid out again for three layout mends
   ===========================================================================

==============================================================================
Run 31, Both Outlines Laid Out Again for the Chain, Port-Leaf and Clock Mends
==============================================================================

1. What the Run Built
=====================

Run 31 built both outlines from ``00df413``. Its RTL, testbench and
constraints are those of ``ef4573b`` (run 30); three layout scripts changed,
each for one cause of a miss in record 30 (section 2). The documents and
records after ``00df413`` change no input of a flow stage.

2. Causes and Mends
===================

Each cause was found on run 30's databases and each mend was tried there,
in scratch folders at four threads, before the run.

**Chain ends behind late fine gates (port window, base).** Record 30 named
``g_slot[7].u_lane_slot.g_length[4].literal_limit[2]`` a scan-input register.
It is the last flop of chain 15, which drives ``scan_out[15]``, and
``g_length[11].distance_limit[9]`` is the last flop of chain 14. The chain
reorder chose each end leaf by its distance to the end's port and its
arrival at the fast corner alone. Both leaves hang below fine clock gates of
slot 7, at +43.1 and +44.6 ps from the clock's mean at SS on the estimate but
only +26 at FF, and a port leaf for a register behind a fine gate can be fed
only from that gate's output net, which is no earlier. The reorder
(``flow/lib/scan.tcl``) now ranks the leaves within reach of each end by
their mean offset from the clock's mean at the worse of SS and FF, leaves
out leaves behind a fine gate that are further than the port leaf aim
(25 ps) from the mean, and takes the nearest leaf that is not such a one
where none is left within reach. The chain report lists each chain's head
and tail offsets and its last flop. Trial on run 30's base placement: the
ends of chains 14 and 15 moved to slot 7 registers at +17.4 and +15.5 ps,
every port register was within 24.6 ps on the estimate, and no port leaf
was needed.

**A chain ending on a pin sampler (scan check, short).** The reorder ended
the last leaf of a chain with whichever flop its nearest-neighbour walk
reached last, and in run 30 that was ``u_stream_input.second_data[496]``,
whose data comes straight from ``s_axis_tdata``. The scan check refuses a
chain that ends on a flop that samples a port or another domain, as the
first stage of a synchronizer. The reorder now applies the same rule: a
last flop that samples a port or another domain trades places with the last
flop before it that may end the chain and is not the second stage just
behind its own first stage. The check is unchanged.

**Port leaves predicted with the wrong stage (port window, short).** A new
port leaf drives a few registers close by, but its feed was chosen with the
stage of the leaf those registers left, a large one. For ``done_toggle``,
``tile_ended``, ``tile_failed`` and ``beat_taken`` that stage was 38 ps too
long: the leaf was predicted at +13.2 ps, read -24.8 ps at SS on the same
estimate once placed, and -33.0 ps once extracted (a session on run 30's
4_tree database with the placement estimate, and one on its final database
with the final SPEF, both with ``clock_arrival::measure``). Extraction moved
the clock's mean 8 ps later against this leaf, which sits two buffers below
the root. ``flow/lib/port_leaves.tcl`` now places each new leaf first, on
the net above the old leaf, runs the estimate once for all of them, and
chooses each feed on the new leaf's own stage; a leaf with no better feed
is taken back. The arrivals are read after ``clock_arrival::measure`` has
brought the timing graph up to date: without it the first trial read no
stage at all and kept no leaf. Trial on run 30's short placement: the new
leaves' stages were 35.6 to 40.7 ps at SS, and 7 leaves took the 9
registers out of the window from 70.0 to 24.9 ps at worst on the estimate.

**Clock pins far along a leaf's wire (clock-pin slew, short).** The ECO's
only clock step took a leaf buffer to SLVT when one of its registers read
over ``eco_clock_slew`` (65 ps at SS). For ``pointer[0]`` to ``pointer[3]``,
31 um from a leaf of 21 registers, the wire sets the slew: 46.5 ps at SS on
the tree stage's estimate, 69.9 ps extracted, and 61.9 ps at TT in sign-off
after the swap. The ECO (``flow/lib/eco.tcl``) now reads the clock pins
again after the swap, and the registers of each leaf still over
``eco_clock_slew`` share a new buffer of the leaf's master at their centre,
fed from the leaf's input net and placed and routed with the other ECO
cells. Trial: the ECO and finish stages on run 30's short route gave
``eco_clock_1`` for the four registers and routed clean after three checks;
one TT session on each final database and SPEF read the worst register
clock-pin slew at 61.88 ps on run 30's and 48.93 ps on the trial's.

The trials and side measurements were run so (``$B`` the build folder of
run 30 or 31, ``$S`` a scratch folder holding a link to the stage's input
database, four threads for the trials, one for the sessions):

.. code-block:: text

   env FLOW_DESIGN=gdeflate_frontend FLOW_OUTLINE=base|short FLOW_OUT=$S \
       FLOW_BLOCK_DIR=flow/gdeflate_frontend FLOW_SYNTH_DIR=$B/synth FLOW_LIB_DIR=$B/lib FLOW_THREADS=4 \
       openroad -no_init -no_splash -exit -threads 4 -log $S/logs/tree.log flow/lib/tree.tcl
   (the same with flow/lib/eco.tcl, then flow/lib/finish.tcl, on a copy of 5_route.odb)

The arrival and slew figures of this section came from two scratch
sessions, not kept in the repository. The first sources
``flow/lib/open.tcl``, opens a stage with the placement estimate or, for a
final database, with its SPEF read into each corner before the SDC, and
prints ``clock_arrival::measure``'s mean and each load of named clock nets
with its arrival at SS and FF and its offset from the mean. The second
loads the TT Liberty alone with the final SPEF and SDC and prints the worst
register clock-pin slews. Neither is a check, and neither was run on a bad
input.

3. Run
======

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record
SIGNOFF_OUTLINE_JOBS=2`` ran in a clean clone of ``00df413`` from 21:58 UTC
on 2026-12-27, with ``build/`` on the folder of run 30, so that each stage
ran again only where its inputs' content had changed. Synthesis was taken
over; the floorplan and global placement ran again, since they read
``scan.tcl``, and gave the same global placement, so placement was taken
over as well. Everything from the tree stage on ran again, the short
outline from its floorplan. No tracked file of the clone changed while it
ran, apart from ``runs/signoff.csv``, which the run's own ``--record``
renews.

The base reached its GDS at 00:17 and was signed off by 00:36 (the idle
window by 00:41); its own checks ended at 01:19 with ``make signoff-base: a
step failed``, for ``make check-rtl-synth``. The short outline was laid out beside them
from 00:17; its GDS came at 02:38, its sign-off by 03:01 (the idle window
by 03:08), and the run ended at 03:24 with ``make signoff-short: a step
failed``, for the port window at FF: 5 h 26 min in all. CI by hand on ``00df413``, with an empty ``HOME``,
passed on cores 12 to 14 beside the run (21:58 to 22:23).

``38b63b9``, after the run, makes the reorder read the port registers' offsets
through ``port_leaves::offsets`` in place of a copy of it in ``scan.tcl``.
The tree stage run again with it on run 31's base placement, at twelve
threads, wrote the same chain and port-leaf reports and a byte-identical
``4_tree.odb``.

4. Base Outline
===============

.. table:: Stage figures of run 31, base outline (setup at SS, hold at FF)

   ====================  ==========  ==========  ===========  ======
   Stage                 Setup (ps)  Hold (ps)   Area (um2)   Cells
   ====================  ==========  ==========  ===========  ======
   ``3_place``           +95.5       -14.0       11,248.8     69,667
   ``4_tree``            -65.4       -48.8       12,006.6     73,768
   ``4_cts``             +2.5        +8.0        12,275.9     76,406
   ``5_global``          -70.4       -23.6       12,275.9     76,406
   ``5_repaired_clock``  +17.2       +7.7        12,313.5     76,655
   ``5_extracted``       +3.1        -7.1        12,313.5     76,655
   ``5_eco``             +12.1       +0.6        12,313.5     76,655
   ====================  ==========  ==========  ===========  ======

``3_place`` is run 30's, taken over. The reorder left every chain end within
25 ps of the clock's mean at both corners on the estimate (worst
``u_table_builder.limit[21][4]``, the last flop of chain 9, at -24.9 ps at
SS), and the port leaves found no port register beyond the aim (worst
24.6 ps), so none was placed. No chain's last flop sampled a port.

The detailed route took 1 h 24 min at twelve threads (peak 32.8 GB), with
29,565, 4,419, 3,102, 87, 4, 4 and 0 violations over its passes. The ECO
took one clock leaf to SLVT (``clkbuf_leaf_12__068536_``; the worst
register clock-pin slew then read 60.9 ps at SS, under ``eco_clock_slew``,
so no clock buffer was added), 41 cells to SLVT for setup (+3.1 to
+12.1 ps), two cells to RVT for hold, 4 delay cells at 4 endpoints of
sign-off's sessions (one each, a rise of 10.9 to 14.6 ps on the estimate
against 0.05 to 2.45 ps needed) and 2 slew buffers (nets of 55 and 25
pins). Its route checks sent 8, then 6, then 3 nets back, then none.

Sign-off (``signoff run``, full, ``--record``): ``SIGNOFF FAIL``, 28
checks passed and ``rtl`` failed; ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``record`` not applicable. The ``rtl`` check is the subject
of section 6.

.. table:: Sign-off figures of run 31, base outline

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +12.110 ps; ``shift`` +1,219.4 ps
   hold, both modes                +12.534 ps at SS, +10.491 ps at TT, +3.070 ps at FF
   port skew, ``func``, SS         ``clk_core`` 26.3 ps (limit 62.5), ``clk_cfg`` 16.7 ps
   clock-pin slew, TT              47.97 ps (limit 60), ``skid_data[196]``
   slew, SS                        0.3137 ns (limit 0.32)
   IR drop                         1.347% on VDD, 1.517% on VSS, limit 2%
   power, TT, full load            77.77 mW, 53.99 mW of it in the SRAMs (an estimate)
   cells, wire length              76,703 placed (66,060 without buffers and ties),
                                   586,104 um
   routing, DRC, LVS, ``equiv``,   pass; ``equiv`` proves 15,587 of 15,587 register next
   gate-level runs                 states equal to the synthesized netlist
   ``rtl``                         fails: 349 of 15,964 register next states and one SRAM
                                   input (section 6)
   ==============================  ==========================================================

.. table:: Own checks of run 31, base outline

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   idle power                      pass, 9.3% (2.209 mW of 23.784 mW in the standard cells)
   views, read back                pass; each Liberty model from a session of one corner
   scan shift                      pass, 16 chains, 15,574 flops
   port window, SS                 pass: ``s_axis`` -8.2 to +21.9 ps, ``m_sym`` -6.1 to
                                   +22.3 ps, ``s_axil`` -16.7 to +8.6 ps, scan -26.2 to
                                   +14.2 ps
   port window, FF                 pass: worst +22.4 ps (``s_axis``), scan -14.3 to
                                   +17.2 ps
   cell mix                        pass, 4.1% SLVT of 76,661 cells, utilization 46.3%
   timing agreement                pass, within 0.00 ps
   ``rtl`` on the synthesized      fails, as in run 30 (section 6)
   netlist
   bad inputs                      each failed as it must
   ==============================  ==========================================================

5. Short Outline
================

The short outline was placed again from the base's final netlist. Its
netlist keeps the base's logic and pin order (``[frozen]``: no change;
``equiv`` passes).

.. table:: Stage figures of run 31, short outline (setup at SS, hold at FF)

   ====================  ==========  ==========  ===========  ======
   Stage                 Setup (ps)  Hold (ps)   Area (um2)   Cells
   ====================  ==========  ==========  ===========  ======
   ``3_place``           +48.2       -14.1       11,204.2     69,106
   ``4_tree``            -19.8       -44.8       11,954.3     73,163
   ``4_cts``             +5.9        +8.0        12,160.4     75,183
   ``5_global``          -106.1      -3.8        12,160.4     75,183
   ``5_repaired_clock``  +13.9       +8.0        12,179.5     75,324
   ``5_extracted``       +6.9        +1.5        12,179.5     75,324
   ``5_eco``             +16.4       +1.5        12,179.5     75,324
   ====================  ==========  ==========  ===========  ======

In the tree stage the reorder's last-flop rule acted once: chain 0 would
have ended on ``u_stream_input.second_data[383]``, which samples
``s_axis_tdata``, and ends on ``u_header_decoder.cl_length[4][0]``
instead. That flop was +31.0 ps at SS on the estimate, and the port leaves
gave it and three late registers of ``clknet_leaf_2_clk_core_regs``
(``done_toggle`` among them) leaves of their own, with stages of 33.3 and
38.9 ps at SS, which left every port register within 24.0 ps of the mean
on the estimate (``reports/4_port_leaves.rpt``).

The detailed route took 1 h 28 min (peak 31.9 GB), with 30,546, 4,367,
3,402, 80, 13, 9, 9 and 0 violations over its passes. The ECO swapped no
clock leaf (the worst register clock-pin slew read 53.7 ps at SS) and so
added no clock buffer, took 31 cells to SLVT for setup (+6.9 to +16.4 ps),
none to RVT for hold, and added 4 delay cells at 4 endpoints (one each,
12.5 to 13.9 ps of rise on the estimate against 0.26 to 1.55 ps needed); no
pin was over the signal slew limit. Its route checks sent 4 nets back, then
none.

Sign-off (``signoff run``, full, ``--record``): ``SIGNOFF FAIL``, 27
checks passed; ``rtl`` failed as on the base (section 6), and ``clocks``
failed only on run 30's pending row for the clock-pin slew, under which
nothing failed (``remove the row``). ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable. That row is removed and the
``rtl`` row restored for this outline; sign-off was not run again in full
with the rows as they now stand, and ``signoff run --only rtl,clocks`` with
them read ``clocks`` passed (16 of 16 items) and ``rtl`` open.

.. table:: Sign-off figures of run 31, short outline

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +16.412 ps; ``shift`` +1,219.0 ps
   hold, both modes                +9.987 ps at SS, +9.217 ps at TT, +3.159 ps at FF
   clock-pin slew, TT              44.07 ps (limit 60), ``u_input_queue.next_beat[186]``
   port skew, ``func``, SS         ``clk_core`` 26.8 ps (limit 62.5), ``clk_cfg`` 11.0 ps
   slew, SS                        0.2935 ns (limit 0.32)
   IR drop                         1.632% on VDD, 1.313% on VSS, limit 2%
   power, TT, full load            77.36 mW, 53.98 mW of it in the SRAMs (an estimate)
   cells, wire length              75,370 placed, 564,679 um
   routing, DRC, LVS, ``equiv``,   pass
   ``[frozen]``
   ``rtl``                         fails: the items of the base (section 6)
   ==============================  ==========================================================

.. table:: Own checks of run 31, short outline

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   idle power                      pass, 8.7% (2.023 mW of 23.384 mW in the standard cells)
   IR sources, pins, floorplan     pass
   scan shift                      pass, 16 chains, 15,574 flops
   port window, SS                 pass: ``m_sym`` -9.8 to +26.1 ps, ``s_axis`` -12.3 to
                                   +10.3 ps, ``s_axil`` -11.0 to +4.4 ps, scan -26.7 to
                                   +19.2 ps
   port window, FF                 fails: ``done_toggle`` at +31.8 ps; ``s_axis`` -8.5 to
                                   +18.6 ps, scan -13.2 to +12.0 ps
   cell mix                        pass, 4.3% SLVT of 75,328 cells, utilization 50.2%
      views, read back                pass, and each damaged copy failed as it must
   timing agreement                pass, within 0.00 ps
   ==============================  ==========================================================

``done_toggle`` kept its leaf, ``clknet_leaf_3_clk_core_regs``: a session
on the ``4_tree`` database with the placement estimate read it at +15.7 ps
at SS and +20.7 ps at FF from the clock's mean, inside the port leaves' aim
of 25 ps. Extracted, it is 11 ps later against the mean at FF. The aim
leaves 5 ps between itself and the window for what the estimate misses,
which was not enough here, and no step of the flow measures the window on
extracted parasitics before sign-off.

6. The ``rtl`` Check
====================

Sign-off's ``rtl`` check passed the routed netlists of both outlines in
run 30 and fails the base's routed netlist in run 31, with the items that
it gave on the routed netlists of runs 17 to 29 and on run 30's
synthesized netlist: 349 of 15,964 register next states and
``u_header_decoder.u_lengths.u_macro/ce_in``. Its notes name five
registers of the RTL without a partner (``header_error_code[2:0]``,
``u_header_decoder.step_fault_code[2]``, ``literal_total[8]``) and three of
the netlist (``header_error_code[2:0]``), though the netlist has registers
of those names. The synthesized netlist is the same as run 30's (the same
RTL, script and 72,534 cells), and ``make check-rtl-synth`` fails on it as
it did in run 30, again at sign-off 1.6d (by hand before the run, and in
the run). ``equiv`` proves run 31's routed netlist equal to that
synthesized netlist (15,587 of 15,587 register next states), as it proved
run 30's, so the netlists that pass and fail ``rtl`` have one function.
Between run 30's routed netlist and run 31's, the changes are the chains'
order (scan inputs, which ``rtl`` compares with ``scan_en`` at 0, as its
notes say), the tree's buffers and the ECO's cells. The verdict again
follows the netlist's structure, not its function. The row
``gdeflate_frontend:rtl:*`` is restored with a ``tool:`` reason, and
``rtl_synth`` stays.

7. Not Done
===========

- Neither outline gives ``SIGNOFF PASS``: ``rtl`` fails the routed
  netlists of both (rows ``gdeflate_frontend:rtl:*`` and
  ``gdeflate_frontend_short:rtl:*``, ``tool:``) and the synthesized netlist
  (row ``rtl_synth``, ``tool:``), section 6. With the restored row,
  ``signoff run --only rtl`` reads ``rtl`` open on the base (``SIGNOFF
  PARTIAL``, exit 0).
- The short outline misses the own port window at FF on ``done_toggle``
  (+31.8 ps), beyond release 1.0's +30.3 ps (row ``clock_port_window``,
  section 5). Measuring the port window again on extracted parasitics, in
  the ECO, would catch what the estimate misses; it is not written.
- The ECO's clock buffer step was exercised only in the trial on run 30's
  short route; neither outline of run 31 needed one.
- The base ECO added 2 slew buffers; the estimate at global routing still
  reads some long nets fast.
- No ECO delay cell after the first was exercised.
