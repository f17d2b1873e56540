..
   ===========================================================================
   08_first_pass.rst : first pass of the base outline to GDS and sign-off
   ===========================================================================

===================================================
Run 08, First Pass of the Base Outline to Sign-off
===================================================

1. Run
======

``make signoff THREADS=8 CPUS=7-14`` was started in a clean clone of commit
``fbf0d29`` with an empty ``build/``. It built synthesis, floorplan, global and
detailed placement, and was stopped by hand once ``3_place.odb`` was written,
because the clock tree stage of that commit stopped the session (see 3). The
clone was brought to ``1181779``, which splits the tree from the repair, and
``make signoff`` was started again in the same folder: the content stamps kept
the placement, and the flow went on from the tree. Each later stop was
mended in the main folder, the clone brought up to it and ``make signoff``
started again, which went on from the stage that had stopped. Tool lines,
cause, fix and outcome of each:

- ``1181779``: the tree stage of ``fbf0d29`` ran the tree, the reorder and
  the repair in one session (tried first on a copy of run 04's placement).
  The first attempt stopped at the repair after the reorder with
  ``[ERROR EST-0104] inconsistent parasitics state``; with a fresh
  ``estimate_parasitics`` ahead of the repair, the second ended the session
  after the tree without a message. Cause: the tree and the reorder edit the
  database behind the estimator. Fix: ``tree.tcl`` saves ``4_tree.odb`` and
  ``cts.tcl`` opens it afresh. After: both stages ran clean (section 2).
- ``8127e82``: ``[ERROR DPL-0050] No fillers found for RVTN.`` Cause: the
  fillers of the first flavour alone, in rows that mix L, R and SL cells.
  Fix: the fillers of every flavour. After: filled.
- ``c5bad28``: ``[ERROR RCX-0468] Can't open extraction model file``, then a
  crash on exit in ``rcx::extRCModel::~extRCModel``. Cause:
  ``define_process_corner`` took no file here. Fix: the rules on
  ``extract_parasitics -ext_model_file``. After: extracted (section 5).
- ``813680c``: ``RuntimeError: Cannot determine format from filename in
  Layout.write``. Cause: KLayout takes the format from the name, and the
  partial file was ``6_final.gds.part``. Fix: ``6_final.part.gds``. After:
  the GDS was written.

The sign-off step then ran at ``813680c``, whose sign-off configuration is
that of ``19549d5``.

The RTL is that of ``726c287`` (RTL freeze, section 8). The outline is
260.28 x 130.14 um.

2. Stages
=========

Setup is at the slow corner and hold at the fast corner. Up to ``4_tree``
the parasitics are estimated from placement, ``5_global`` and ``5_repaired``
from the global routes.

.. table:: Stage figures

   ==========  =========  =========  =========  =========  ==========  ======  =====
   Stage       WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ==========  =========  =========  =========  =========  ==========  ======  =====
   3_place     +85.5      0          -14.2      -5,131.1   11,196.0    69,875  3.3%
   4_tree      -84.2      -1,688.3   -65.8      -33,574.5  11,943.3    73,959  3.4%
   4_cts       +1.4       0          +5.0       0          12,195.1    76,426  3.3%
   5_global    -436.9     -3,470.3   -14.6      -29.9      12,195.1    76,426  3.3%
   5_repaired  -32.1      -71.8      +5.0       0          12,224.5    76,615  3.3%
   ==========  =========  =========  =========  =========  ==========  ======  =====

3. Clock tree
=============

``flow/lib/tree.tcl`` buffers the ports, builds the tree with
``flow/gdeflate_frontend/clock.tcl`` and reorders the chains by clock leaf;
``flow/lib/cts.tcl`` opens the saved ``4_tree.odb`` afresh, reads the SDC with
``clock_tree_built`` set, and repairs setup and then hold. In one session the
repair stopped with EST-0104 (inconsistent parasitics state) after the
database edits of the tree and the reorder, and a second attempt ended the
session; the split stage ran clean.

- The 13 unit clock gates stand together at the centre of the registers,
  (155.6, 65.8) um, and the synthesized gates with more than 64 registers at
  the centre of their registers. The tree builder balanced the gated branches
  with 106 delay buffers (CTS-0036).
- The 12 SRAM clock pins leave the net for the build and hang on leaf buffers
  of their own, fed from the register branch about 60 ps early at the fast
  corner. 131 registers more than 40 um from their leaf got a buffer each.
- 8 buffers at the clk_cfg root bring its mean arrival to within 5.5 ps
  (slow) and 24.3 ps (fast) of clk_core's (197.2 and 90.3 ps apart before).
- The chain reorder removed 336 link buffers. Hold repair added 1,601 and 866
  delay cells (HB*xp67) in two rounds: every path to a 15 ps margin, then the
  scan inputs to 5 ps.

Before the run, trials of the tree alone on the placed database of run 04
decided the script (about 7 min each, four threads). Register clock arrivals
at the slow corner:

.. table:: Tree trials

   ======================================  ==============  =========  ========
   Trial                                   1% to 99% (ps)  Mean (ps)  Max (ps)
   ======================================  ==============  =========  ========
   ``clock.tcl`` as committed              399 to 471      435.2      482
   no unit gate moves, default clusters    400 to 463      430.3      489
   ======================================  ==============  =========  ========

A third trial with ``-balance_levels`` was stopped after ``[WARNING CTS-0132]
-balance_levels is obsolete``, since it would have repeated the first. The
two trials are alike, and the committed script, which places the unit gates
near the root as the plan asks, was kept. The trial tree of run 05 spread
from 160 to 505 ps. The setup skew that ``report_clock_skew`` prints, 336 ps at clk_core,
is the clock gating check of a unit gate (clocked at the root, 133 ps) against
a register at the far end of a gated branch (469 ps); the gate's enable has
the rest of the cycle.

4. Routing
==========

Global routing on M2 to M7 (clock nets on M5 to M7) finished without
overflow: ``global_route`` stops on overflow and it did not, and no congestion
report was written. Repair against the global routes took the slow WNS from
-436.9 ps to -32.1 ps; the worst path runs from ``select_alphabet`` in slot 5
to the address of its decode-table SRAM, which is clocked 152 ps before the
launching register at the slow corner (the lead that its 50 ps hold needs at
the fast corner). Detailed routing started, since -32.1 ps is within the
-62.5 ps gate.

After the 0th iteration the router counted 29,400 violations, most of them on
M2 (10,263 end-of-line keep-out, 4,777 recheck, 2,442 shorts).

Detailed routing ran 64 iterations in about 2 h 10 min at eight threads, with
up to 30.9 GB of memory. The count fell to 4,187 after the 1st, 2,894 after
the 2nd and 7 after the 4th iteration, and stayed at 7 metal spacing
violations on M4, each where a slot's ``table_word[0]`` net passes a pin of
the next slot's decode-table SRAM (``build/flow/base/reports/5_route.drc.rpt``).
Detailed routing must not run twice at once here: two sessions of this design
held 50 GB between them, over the machine's 47 GB, and the second was stopped.

5. Finish and GDS
=================

``finish.tcl`` filled the rows with the fillers of all three flavours, wrote
the hand-off views and extracted the routed wires. The extracted stage:

.. table:: Extracted figures

   ==========  =========  =========  =========  =========  ==========  ======  =====
   Stage       WNS (ps)   TNS (ps)   Hold WNS   Hold TNS   Cell area   Cells   SLVT
   ==========  =========  =========  =========  =========  ==========  ======  =====
   6_final     -20.5      -98.7      +3.5       0          12,224.5    76,615  3.3%
   ==========  =========  =========  =========  =========  ==========  ======  =====

``make gds`` streamed ``6_final.gds`` with KLayout; the fakeram macros have no
layout in the kit and stay empty cells. ``make views`` wrote the abstract LEF
and Liberty models at the slow and fast corners, each in a session of its own.
The layout picture of the routed design is ``runs/figures/route_base.png``.

6. Sign-off
===========

``signoff run signoff/gdeflate_frontend.toml -j 12 --out build/signoff/full``
ran every check on the routed database and GDS, in modes ``func`` and
``shift`` at the slow, typical and fast corners, with the workload's full-load
window for power and the 288 source points of
``signoff/gdeflate_frontend.power.toml`` for IR. The verdict was SIGNOFF FAIL.
Most FAIL lines are of one kind: a pending row written before any routed
database existed, under which nothing fails now. Those checks passed on the
design, and their rows are removed.

.. table:: Checks of run 08

   =============  ======  ===================================================================
   Check          Result  Figure, or class and likely cause of the miss
   =============  ======  ===================================================================
   design         PASS    14 of 14
   bench          PASS    14 of 14
   coverage       PASS    4 of 4 (99.6% of lines and branches, as in run 07)
   mutants        PASS    2 of 2
   size           PASS    2 of 2
   goals          PASS    ``bench_symbols_per_cycle`` 7.9983
   faults         PASS    1 of 1 (idle power check on 17%)
   gatesim        pass    every run on the routed netlist (only the stale pending row failed)
   equiv          pass    routed netlist equal to the synthesized one, with ``scan_en`` at 0
   crossings      pass    resets synchronized; clk_core and clk_cfg timed as related
   placement      pass    (stale pending row only)
   macros         pass    (stale pending row only)
   grid           pass    (stale pending row only)
   antenna        pass    the kit has no antenna rules
   drc            pass    (stale pending row only)
   lvs            pass    metal and vias traced to cell pins; the kit has no LVS deck and the
                          fakeram cells are black boxes taken as their LEF pins
   power          pass    77.90 mW over the 2,428.8 ns full-load window at TT, 53.99 mW of it
                          in the SRAMs
   parasitics,    pass    (stale pending rows only)
   corners
   sdc,           pass    (stale pending rows only)
   constrained,
   exceptions
   structure      miss    29 constant outputs and 37 unread inputs not listed under
                          [[allow]]: design facts (unused address and data bits, constant
                          end bits) that each need a reason; not yet sorted
   electrical     miss    20 pins over the 0.32 ns slew limit at SS and TT, 41 at FF,
                          worst 1.40 ns at ``_125963_/A``; nets not yet traced
   slack          miss    setup func SS -20.5 ps (14 endpoints, a slot's
                          ``lane0_load_bits`` from ``pointer[2]``): no repair after
                          routing. Hold in shift -40.3 ps at SS (11 endpoints), -35.3 at TT
                          and -27.9 at FF (17 each), ``scan_en`` to scan-enable pins: the
                          flow repairs hold with ``scan_en`` held at 0
   ir             miss    2.13% on VDD, 2.24% on VSS against 2%, at the code-length SRAM
                          near the north edge: the grid's densest load under the fewest
                          M7 sources
   rtl            miss    6 of 292 outputs, 1,206 of 15,774 register next states and 7 of
                          1,226 SRAM inputs differ from the RTL; gatesim and equiv pass, so
                          the cause (the synthesized netlist against the RTL, or states the
                          bench never reaches) is not yet found
   routing        miss    7 M4 spacing violations at decode-table SRAM pins
   clocks         miss    clock-pin slew 63.5 ps at TT against 60 ps, 10 of 15,552 pins
   record         miss    no ``runs/signoff.csv`` yet
   =============  ======  ===================================================================

Figures of the run: clock latency 384 ps, clock skew 110 ps, port skew 57 ps,
clock slew 63.5 ps, wire length 576,534 um, standard-cell area 12,224.6 um2.

7. The project's own checks
===========================

.. table:: Own checks on the routed design of run 08

   ======================  ======  =============================================================
   Check                   Result  Figure
   ======================  ======  =============================================================
   ``check-scan``          pass    16 chains, 15,550 flops, 1,098 shift cycles at 10 ns with both
                                   clocks and with each alone, on ``6_final.v``
   ``check-clocks`` slow   pass    port registers within 30 ps of their clock's mean; SRAMs
   and fast                        0 to 150 ps ahead of their feeders
   ``check-cells``         pass    SLVT 3.3% of 76,615 cells; utilization 45.9% routed; outline
                                   260.28 x 130.14 um as frozen
   idle power              pass    2.245 mW of 23.908 mW standard-cell power, 9.4% (at most 15%)
   ======================  ======  =============================================================

The idle power check of ``813680c`` stopped in the make run, since a run with
``--only power`` carries no bench figures; the next commit reads both windows
from the full run's report, and gave 9.4% on the same two reports (pass). Before the
repair, on the placed and tree databases, the clock check failed by 0.9 ps on
one scan-out register and 0.8 ps on one ``m_sym`` register; routed and
extracted it passes at both corners.

The own checks were run on their bad inputs: ``check-idle-bad`` fails on
17% idle power (CI) and the sign-off fault ``idle_power_over`` catches it.
``check-cells`` fails on the base database judged as the short outline
(``cell mix check FAILED``, die 260.28 x 130.14 against 260.28 x 120.96).
In the make run, ``check-scan-bad`` failed on the routed netlist with one
scan input tied to 0 (``scan shift FAILED``), and ``check-clocks-bad`` failed
on the routed database with ``u_stream_input.second_data[0]`` clocked through
eight more buffers (+149.6 ps from the clk_core mean); each printed "as it
must".

The outcome of ``make signoff`` was a failure ("a step failed"): the sign-off
verdict FAIL (section 6) and the idle power step of ``813680c``. Every other
step passed: the idle window's power run, views, check-scan, check-clocks at
both corners, check-cells and the four bad inputs.

8. RTL freeze
=============

RTL freeze is declared at commit ``726c287``: no report of this run calls for
an RTL change yet. The standard-cell area after scan insertion, measured at
the floorplan, is 11,350.4 um2; with the 6,424.3 um2 of macros at 43%
utilization it gives the 2:1 outline 260.28 x 130.14 um, which
``flow/gdeflate_frontend/setup.tcl`` now fixes. From here an RTL change needs
a reason from a report, a review or a failing test.
