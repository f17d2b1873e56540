..
   ===========================================================================
   32_release.rst : both outlines signed off again after the ECO's port window
   ===========================================================================

==========================================================================
Run 32, the ECO Measures the Port Window on the Routed Parasitics
==========================================================================

1. What the Run Built
=====================

Run 32 built both outlines from ``2db148d``. Its RTL, testbench and
constraints are those of ``ef4573b`` (run 30), and its layout scripts those
of run 31 but for the ECO, which now measures the port registers against
the specification's 30 ps window on the routed parasitics (section 2), and
``38b63b9``, which removed a copy of the port registers' offset code from
``flow/lib/scan.tcl`` after run 31.

2. Cause and Mend
=================

**The window judged on the estimate alone (port window, short).** The
tree stage gives port registers beyond ``port_leaf_aim`` (25 ps) on the
placement estimate a leaf of their own (``flow/lib/port_leaves.tcl``), and
nothing measured the window again before sign-off. In run 31 the tree stage
read ``done_toggle`` at +15.7 ps at SS and +20.7 ps at FF, inside the aim,
so it kept its leaf ``clkbuf_leaf_3_clk_core_regs``; extracted, it read
+31.8 ps at FF and missed the window. The ECO (``flow/lib/eco.tcl``) now
measures every port register against its clock's mean at SS, TT and FF,
one corner to a session (``flow/lib/port_window.tcl``, which measures as
``scripts/clock_skew.tcl`` does), on the routed parasitics and the state
that the clock leaves' slew swaps leave. A leaf buffer whose port registers
lie beyond ``eco_port_aim`` (28 ps) on one side of the mean takes the
fastest flavour if they are late, the slowest if early; a flavour keeps the
footprint and pins, so the extracted parasitics stand. The port registers
are measured again, and a swap that does not lower its registers' worst
offset, or that puts its clock pins over ``eco_clock_slew``, goes back. The
setup and hold steps that follow see the swaps. The stage writes
``reports/5_eco_port_window.rpt``.

The first form of the step measured the routed database as it was saved.
On the base that read 16 skid registers of ``clkbuf_leaf_12__068536_`` at
+29.1 to +30.5 ps at SS, but the ECO's clock-leaf step had already taken
that leaf to SLVT for slew, which puts them at +21.9 ps (run 31's final
database, the same session on its final SPEF). That trial was stopped, and
the step now measures the session's own state, written to a scratch
database first.

Trials on run 31's route databases, each a copy in a scratch folder, at
twelve threads, with the ECO and then, on the short outline, the finish
stage and ``scripts/clock_skew.tcl`` at SS and FF:

- Short: the step took ``clkbuf_leaf_3_clk_core_regs`` to SLVT, and
  ``done_toggle`` went from +31.8 to +27.5 ps at FF (+26.1 to +15.7 ps at
  SS); that leaf drives no other port register. The rest of the ECO did as
  in run 31 (31 cells to SLVT, 4 delay cells, route checks of 4 nets and
  then none). The check passed at SS (worst -26.7 ps, a scan register) and
  at FF (``m_sym`` up to +27.5 ps), and the finish stage's sessions read
  setup +16.412 ps at SS and hold +3.159 ps at FF, as in run 31.
- Base: no port register beyond the aim (worst -26.2 ps at SS, on
  ``u_table_builder.limit[21][4]``), no swap, and a ``5_eco.odb``
  byte-identical to run 31's.

The trials ran so (``$B`` run 31's build folder, ``$S`` a scratch folder
with a copy of ``5_route.odb``):

.. code-block:: text

   env FLOW_DESIGN=gdeflate_frontend FLOW_OUTLINE=base|short FLOW_OUT=$S \
       FLOW_BLOCK_DIR=flow/gdeflate_frontend FLOW_SYNTH_DIR=$B/synth FLOW_LIB_DIR=$B/lib FLOW_THREADS=12 \
       openroad -no_init -no_splash -exit -threads 12 -log $S/logs/5_eco.log flow/lib/eco.tcl
   (then flow/lib/finish.tcl, and scripts/clock_skew.tcl with FLOW_CHECK_ODB=$S/6_final.odb
    and FLOW_CHECK_CORNER=slow|fast)

A third trial, after the run, exercised the step's other branches: the
same ECO on a copy of run 31's base route and its SPEF, with
``eco_port_aim`` set to 20 ps in a scratch copy of ``eco.tcl`` that ends
after the step (and skips the extraction, whose SPEF was copied in), at six
threads. Of 191
port registers beyond 20 ps, the step took ten late leaves to SLVT, three
early leaves (one ``u_table_builder`` register each, -26.2 to -18.6 ps at
worst) to RVT, and left ``clkbuf_leaf_12__068536_``, already in SLVT, as it
was; all 13 swaps were kept, and 18 registers of that leaf stayed beyond
20 ps (at most +22.0 ps). The same with a 12 ps aim on a copy of run 31's
short route took 29 port registers beyond the aim to 11 with 21 swaps,
all kept. No swap was taken back in either, so that branch has not run.

Before the step was written, two scratch sessions on run 31's short route
(its ``5_route.odb`` and ``5_route.spef``, one corner each) read
``done_toggle`` at +31.8 ps at FF and +26.1 ps at SS, and with its leaf in
SLVT, RVT and LVT again at +27.5, +40.8 and +31.8 ps at FF. A third session,
with both corners loaded, listed the port registers furthest from the
mean on both outlines' routes. None of them is kept in the repository,
and none is a check.

3. Run
======

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record
SIGNOFF_OUTLINE_JOBS=2`` ran in a clean clone of ``2db148d`` from 05:50 UTC
on 2026-12-28, with ``build/`` on the folder of run 31, so that each stage
ran again only where its inputs' content had changed. No tracked file of
the clone changed while it ran, apart from ``runs/signoff.csv``, which the
run's own ``--record`` renews.

``38b63b9`` had changed ``flow/lib/scan.tcl``, which the base's floorplan,
global placement and tree stages and the short outline's tree stage read,
so those ran again. The base's global placement (05:50 to 06:06) and tree
(to 06:16) and the short outline's tree (06:35 to 06:52) wrote databases
byte-identical to run 31's (the content stamps of the stages after them
did not change), so placement, the clock tree stage and routing
were taken over on both outlines, and each ran again from the ECO, whose
inputs had changed.

The base's ECO (06:16 to 06:35) wrote run 31's ``5_eco.odb`` again, byte
for byte, so its final database, GDS and netlist are run 31's and the short
outline's netlist did not change. The base was signed off by 06:59 (the
idle window by 07:06), and its own checks ended by 07:49 with ``make
signoff-base: a step failed``, for ``make check-rtl-synth``. The short
outline's ECO ran from 06:52 to 07:05, its GDS came at 07:10, its sign-off
by 07:36 (the idle window by 07:43), and its own checks ended at 07:58 with
no step failed. The run ended at 07:59 (``make`` exit 2, for the base's
``make check-rtl-synth``): 2 h 9 min in all. CI by hand on ``2db148d``,
from a clean clone with an empty ``HOME``, passed on cores 12 to 14 beside
the run (05:51 to 06:18).

4. Base Outline
===============

The ECO's port-window step found no port register beyond 28 ps once the
clock leaf ``clkbuf_leaf_12__068536_`` was in SLVT for slew, as in run 31,
and swapped nothing (``reports/5_eco_port_window.rpt``). The rest of the
ECO did as in run 31: 41 cells to SLVT for setup (+3.1 to +12.1 ps), two
cells to RVT for hold, 4 delay cells at 4 endpoints of sign-off's sessions
and 2 slew buffers (nets of 55 and 25 pins), with route checks of 8, 6 and
3 nets, then none. Stage figures up to the ECO are those of record 31.

Sign-off (``signoff run``, full, ``--record``): ``SIGNOFF OPEN``, 28 checks
passed and ``rtl`` open under its ``tool:`` row; ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``record`` not applicable. ``rtl`` failed on
the same items as in run 31, at sign-off 1.6d (section 6).

.. table:: Sign-off figures of run 32, base outline

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +12.110 ps; ``shift`` +1,219.4 ps
   hold, both modes                +12.534 ps at SS, +10.491 ps at TT, +3.070 ps at FF
   port skew, ``func``             ``clk_core`` 26.3 ps at SS (limit 62.5), 20.5 ps at TT,
                                   22.4 ps at FF; ``clk_cfg`` 16.7 ps at SS
   clock-pin slew, TT              47.97 ps (limit 60), ``skid_data[196]``
   slew, SS                        0.3137 ns (limit 0.32)
   IR drop                         1.347% on VDD, 1.517% on VSS, limit 2%
   power, TT, full load            77.77 mW, 53.99 mW of it in the SRAMs (an estimate)
   cells, wire length              76,703 placed, 586,104 um
   routing, DRC, LVS, ``equiv``,   pass; ``equiv`` proves 15,587 of 15,587 register next
   gate-level runs                 states equal to the synthesized netlist
   ``rtl``                         open under its ``tool:`` row: 349 of 15,964 register
                                   next states and one SRAM input (section 6)
   ==============================  ==========================================================

.. table:: Own checks of run 32, base outline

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
   ``rtl`` on the synthesized      fails, as in runs 30 and 31 (section 6)
   netlist
   bad inputs                      each failed as it must
   ==============================  ==========================================================

5. Short Outline
================

The short outline's placement, tree and routes are run 31's (record 31,
section 5). The ECO's port-window step read one port register beyond
28 ps, ``done_toggle`` at +26.1 ps at SS, +29.1 ps at TT and +31.8 ps at
FF, and took its leaf ``clkbuf_leaf_3_clk_core_regs`` from
``BUFx8_ASAP7_75t_L`` to ``BUFx8_ASAP7_75t_SL``. Measured again, it read
+27.5 ps at worst and no port register was beyond the aim; the leaf's
clock pins read 38.2 ps at worst at SS, and the swap was kept. The rest of
the ECO did as in run 31: 31 cells to SLVT for setup (+6.9 to +16.4 ps),
none to RVT, 4 delay cells at 4 endpoints (12.5 to 13.9 ps of rise on the
estimate against 0.26 to 1.55 ps needed), no slew buffer, and route checks
of 4 nets, then none.

Sign-off (``signoff run``, full, ``--record``): ``SIGNOFF OPEN``, 28 checks
passed, ``[frozen]`` and ``equiv`` among them, and ``rtl`` open under its
``tool:`` row; ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable.

.. table:: Sign-off figures of run 32, short outline

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +16.412 ps; ``shift`` +1,219.0 ps
   hold, both modes                +10.088 ps at SS, +9.682 ps at TT, +3.159 ps at FF
   clock-pin slew, TT              44.07 ps (limit 60), ``u_input_queue.next_beat[186]``
   port skew, ``func``             ``clk_core`` 26.8 ps at SS (limit 62.5), 22.0 ps at TT
                                   and 27.4 ps at FF (``done_toggle``); ``clk_cfg`` 11.0 ps
   slew, SS                        0.2935 ns (limit 0.32)
   IR drop                         1.632% on VDD, 1.313% on VSS, limit 2%
   power, TT, full load            77.36 mW, 53.98 mW of it in the SRAMs (an estimate)
   cells, wire length              75,370 placed, 564,679 um
   routing, DRC, LVS, ``equiv``,   pass; ``equiv`` 15,587 of 15,587 register next states;
   ``[frozen]``                    ``[frozen]`` no change of logic or pin order
   ``rtl``                         open under its ``tool:`` row: the items of the base
   ==============================  ==========================================================

.. table:: Own checks of run 32, short outline

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   idle power                      pass, 8.7% (2.025 mW of 23.386 mW in the standard cells)
   IR sources, pins, floorplan     pass
   scan shift                      pass, 16 chains, 15,574 flops
   port window, SS                 pass: ``m_sym`` -9.8 to +15.7 ps, ``s_axis`` -12.3 to
                                   +10.3 ps, ``s_axil`` -11.0 to +4.4 ps, scan -26.7 to
                                   +19.2 ps
   port window, FF                 pass: ``m_sym`` -6.2 to +27.5 ps (``done_toggle``),
                                   ``s_axis`` -8.5 to +18.7 ps, scan -13.2 to +12.0 ps
   cell mix                        pass, 4.3% SLVT of 75,328 cells, utilization 50.2%
   views, read back                pass, and each damaged copy failed as it must
   timing agreement                pass, within 0.00 ps
   ==============================  ==========================================================

The short outline's final layout differs from run 31's by the one leaf
buffer's flavour; the layout picture (``scripts/layout_picture.tcl`` on
``6_final.odb``) came out byte-identical to run 31's, since the picture
does not tell flavours apart.

6. The ``rtl`` Check
====================

Sign-off's ``rtl`` check, run again in full on both outlines and on the
synthesized netlist (``make check-rtl-synth``) at sign-off 1.6d, gave the
items of run 31: 349 of 15,964 register next states and
``u_header_decoder.u_lengths.u_macro/ce_in``, with ``header_error_code[2:0]``,
``u_header_decoder.step_fault_code[2]`` and ``literal_total[8]`` of the RTL
and ``header_error_code[2:0]`` of the netlist without a partner. The final
netlist has registers named ``header_error_code[0]`` to ``[2]`` and none
named ``step_fault_code[2]`` or ``literal_total[8]`` (read in the base's
``6_final.v``). ``equiv`` proves each routed netlist equal to the
synthesized one (15,587 of 15,587 register next states). Under the rows
``gdeflate_frontend:rtl:*`` and ``gdeflate_frontend_short:rtl:*`` the
check reads open, and the verdict of each outline is ``SIGNOFF OPEN`` with
``rtl`` the one open item. The rows' reasons now name run 32; ``rtl_synth``
stays. The row ``clock_port_window`` is removed, since the own port-window
check passes on both outlines.

7. Not Done
===========

- Neither outline gives ``SIGNOFF PASS``: ``rtl`` stays open under the
  ``tool:`` rows of both outlines and fails the synthesized netlist (row
  ``rtl_synth``), section 6.
- The ECO's port-window step acted once in a run, on the late side. Its
  early side (a leaf to RVT) ran only in the trials with 20 and 12 ps aims
  (section 2), and its take-back has not run. A leaf with port registers
  beyond the aim on both sides is left as it is, and a leaf that already
  has the flavour it would take has no further remedy.
- The ECO's clock buffer step was exercised only in the trial on run 30's
  short route; no outline of runs 31 and 32 needed one.
- The base ECO adds 2 slew buffers; the estimate at global routing still
  reads some long nets fast.
- No ECO delay cell after the first was exercised.
