..
   ===========================================================================
   30_release.rst : both outlines laid out again for the handshake mend
   ===========================================================================

==============================================================================
Run 30, Both Outlines Laid Out Again for the Start Handshake Mend
==============================================================================

1. What the Run Built
=====================

Run 30 built both outlines from ``ef4573b``, whose RTL differs from release
1.0's (frozen at ``726c287``) in the start handshake and in the stored block
count (``556d351``, section 3). Its layout scripts are run 29's
(``ff99f6c``) but for one comment in ``setup.tcl``, which now gives the
fast corner's temperature as the kit's FF Liberty does (0 C). The testbench's new tests
(``1c03ba9``) and the documents (``ef4573b``) are in the run's commit.
``008c3ed`` and the records after it change documents only.

2. Run
======

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record
SIGNOFF_OUTLINE_JOBS=2`` ran in a clean clone whose ``build/`` was an empty
folder. It was first started at ``556d351`` at 15:26 UTC on 2026-12-27 and
stopped at 15:48 in the base's tree stage, when the tests of section 3 were
ready; the clone was then moved on to ``ef4573b`` (testbench, cases and
documents alone, none of them an input of a flow stage) and the same command
was started again. Synthesis, floorplan, global placement and placement were
taken over by their content stamps, and the tree stage ran again from the
start. No tracked file of the clone changed after that, apart from
``runs/signoff.csv``, which the run's own ``--record`` renews.

The base reached its GDS at 17:34, was signed off by 17:49 (the idle window
by 17:53), and its own checks ended at about 18:10. The short outline was
laid out from the base's final netlist from 17:34, beside the base's
sign-off; its GDS came at 19:20, its sign-off by 19:39, and the run ended
at 19:50 with ``make signoff-short: a step failed``: 4 h 2 min from the
restart, 4 h 24 min from the first start. CI by hand on ``ef4573b`` with an
empty ``HOME`` passed beside the run on cores 12 to 14 (15:49 to 16:08).

3. RTL Change and Tests
=======================

Three faults were found in the control logic after release 1.0, at
``SLOTS = 8`` and ``SLOTS = 4``:

- After a reset of the cfg domain alone, with the core still running a
  tile, ``STATUS.busy`` read 0 and a ``START`` got OKAY. The core then took
  the next tile straight after the running one, unasked.
- When that running tile failed, the core cleared its outcome
  (``tile_error``, ``tile_cause``) as the new start reached it, a few edges
  before the cfg side sampled it, so the failure was recorded as done
  without error and ``ERROR_CAUSE`` stayed 0.
- ``BLOCK_COUNT`` counted a stored block whose last pass had been issued
  when a truncation in a group still in flight cut it short.

The mend (``556d351``): the core returns an acknowledge toggle
(``run_toggle``) that flips as it takes a start, and a cfg reset no longer
clears either toggle of the core. While either domain is in reset,
``config_regs`` loads the core's toggles into ``start_toggle``, the
retiming flops and ``done_seen``; busy is ``start_toggle`` against
``done_seen``. A tile that outlives a cfg reset so keeps busy at 1, and
``START`` refused, until it is recorded, and no start can reach the core
before the record. A completion loaded at the last reset edge is dropped,
so one that falls in the reset is not recorded, as before. The first error
clears the pending block count.

The tests (``1c03ba9``) were written from the specification apart from the
RTL. ``test=reset_cfg`` and ``test=errors`` reset the cfg domain alone for
the minimum length 300 cycles into a long tile, with the next tile queued
and ``m_sym_ready`` at 30%, and write ``START`` 30 cycles after the
release; ``test=errors`` does it on a tile cut at three quarters of its
beats. ``test=blocks`` and ``test=errors`` read ``BLOCK_COUNT`` after every
tile, and the errors case gained stored blocks of 280 and 289 bytes sent as
five beats. On the RTL of release 1.0 they print:

.. code-block:: text

   CHECK FAILED 17563000 ps [reset_cfg]: tile 6 across a cfg reset: STATUS 0x00000000 with the tile running, expected busy 1
   CHECK FAILED 17573000 ps [reset_cfg]: tile 6 across a cfg reset: START with the tile running got response 0, expected SLVERR
   CHECK FAILED 40168000 ps [errors]: after tile 53 (0 blocks, cause 6): counter 0x028 reads 39, expected 38 to 38 at the accepting edge
   CHECK FAILED 41060000 ps [errors]: tile 107 across a cfg reset: STATUS 0x00000000 with the tile running, expected busy 1
   CHECK FAILED 41070000 ps [errors]: tile 107 across a cfg reset: START with the tile running got response 0, expected SLVERR
   CHECK FAILED 42525000 ps [errors]: read of 0x010 40 cycles after the end of tile 107 across a cfg reset: 0x00000001, expected 0x00000002 (mask 0x00000003)
   CHECK FAILED 42535000 ps [errors]: read of 0x014 40 cycles after the end of tile 107 across a cfg reset: 0x00000000, expected 0x00000006 (mask 0x0000000f)

The same lines, apart from their times, came at ``SLOTS = 4`` from a local build that splits the
expected beats into four-slot ones; that build is not committed, since the
bench may not set the design's parameters. The 280-byte stored block fails
on the old RTL; the 289-byte one is counted right there (a probe over
lengths found 272 to 288 miscounted at ``SLOTS = 8`` with ready held high,
and 289 to 310 not), and stays in as a guard.

.. table:: The bench before and after the mend (``make bench``, cores 12 to 14)

   ============================  ============================  ============================
   Item                          RTL of release 1.0            RTL of ``556d351``
   ============================  ============================  ============================
   bench runs                    14 of 16 items; ``errors``    16 of 16
                                 and ``reset_cfg`` fail
   coverage, lines / branches    not run (a run fails)         99.65% / 99.60%
   mutants, all / control        not run (a run fails)         30 of 30 / 20 of 20
   ============================  ============================  ============================

An intermediate form of the mend, which let the retiming flops run on
through a cfg reset, failed the existing ``test=reset_sweep``: completions
0 and 1 cycles before the release were recorded, since their toggles crossed
after the reset had ended. Loading the toggles directly in the reset cured
that. ``make xcheck`` passed on the mended RTL.

4. Base Outline
===============

Synthesis gave 72,534 cells (release 1.0: 72,091). Every stage ran once
from the content stamps after the restart, and the base reached its GDS at
17:34, 1 h 46 min after the restart. The stage table
(``reports/*.summary.rpt``):

.. table:: Stage figures of run 30, base outline (setup at SS, hold at FF)

   ====================  ==========  ==========  ===========  ======
   Stage                 Setup (ps)  Hold (ps)   Area (um2)   Cells
   ====================  ==========  ==========  ===========  ======
   ``3_place``           +95.5       -14.0       11,248.8     69,667
   ``4_tree``            -65.4       -48.8       12,007.0     73,770
   ``4_cts``             +2.5        +8.0        12,276.3     76,407
   ``5_global``          -187.0      -36.6       12,276.3     76,407
   ``5_repaired_clock``  +14.1       +7.8        12,316.7     76,661
   ``5_extracted``       +10.5       -0.2        12,316.7     76,661
   ``5_eco``             +10.5       +0.3        12,316.7     76,661
   ====================  ==========  ==========  ===========  ======

The tree stage found two port registers out of the 30 ps window on the
estimate, both scan-input registers of chains on a fine clock gate of slot 7
(``g_length[11].distance_limit[9]`` at +44.6 ps and
``g_length[4].literal_limit[2]`` at +43.1 ps at SS). The port leaves brought
them to +34.8 and +37.2 ps and could go no further: a leaf of a gated
register can only be fed from its gate's output net, and no point of that
net is earlier (``reports/4_port_leaves.rpt``). Release 1.0's late ungated
registers (``done_toggle``, ``tile_ended`` and the rest) were inside the
window without a leaf.

The detailed route took 1 h 13 min at twelve threads (peak 32.5 GB), with
29,907, 4,519, 3,414, 104 and 0 violations over its passes. The ECO took no
cell to SLVT for setup (+10.5 ps), two cells to RVT for hold, one upsized
clock leaf (the worst clock-pin slew read 60.6 ps at SS), 4 delay cells at
4 endpoints of sign-off's sessions (each one cell, a rise of 10.8 to
15.6 ps on the estimate against 0.2 to 2.7 ps needed) and 3 slew buffers
(nets of 54 and 31 pins and a 153 um scan wire). Its route checks found 11
markers (12 nets routed again), then 3 (4 nets), then none, with 6 and 8
guards; one marker at the die's west edge was read as a marker of the
check's window edge and was not there in a window of its own.

Sign-off (``signoff run``, full, ``--record``): ``SIGNOFF PASS``, 29 checks
passed; ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` not
applicable. The ``rtl`` check passed on the routed netlist for the first
time since run 16 (section 6).

.. table:: Sign-off figures of run 30, base outline

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +10.518 ps, ``select_alphabet`` to the table SRAM's
                                   ``addr_in[4]`` (slot 3); ``shift`` +1,219.5 ps
   hold, both modes                +6.123 ps at SS and +7.906 ps at TT (``scan_in[8]`` to
                                   ``limit[24][2]`` ``SI``), +3.084 ps at FF
                                   (``u_core_reset_to_cfg`` second to first stage, ``SI``)
   port skew, ``func``, SS         ``clk_core`` 31.3 ps (limit 62.5), ``clk_cfg`` 18.35 ps
   clock-pin slew, TT              49.9 ps (limit 60)
   slew, SS                        0.2927 ns (limit 0.32)
   IR drop                         1.347% on VDD, 1.517% on VSS, limit 2%
   power, TT, full load            77.77 mW, 53.99 mW of it in the SRAMs (an estimate)
   cells, wire length              76,668 placed (66,060 without buffers and ties),
                                   587,357 um
   routing, DRC, LVS, equiv        pass
   ==============================  ==========================================================

The own checks of ``make signoff-base``:

.. table:: Own checks of run 30, base outline

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   idle power                      pass, 9.2% (2.200 mW of 23.785 mW in the standard cells)
   views, read back                pass; each Liberty model from a session of one corner
   scan shift                      pass, 16 chains, 15,574 flops
   port window, SS                 fails: ``literal_limit[2]`` (scan input of a chain) at
                                   +31.4 ps; ``s_axis`` -7.6 to +19.7 ps, ``m_sym`` -6.6
                                   to +23.6 ps, ``s_axil`` -18.3 to +8.1 ps
   port window, FF                 pass, worst +22.0 ps (scan), ``s_axis`` +21.7 ps
   cell mix                        pass, 4.0% SLVT of 76,668 cells, utilization 46.3%
   timing agreement                pass, within 0.00 ps at setup SS and hold SS, TT, FF
   ``rtl`` on the synthesized      fails: 349 register next states and one SRAM input
   netlist                         (section 6)
   bad inputs                      each failed as it must
   ==============================  ==========================================================

5. Short Outline
================

The short outline kept the base's final netlist and pin order (sign-off's
``[frozen]``: no change of logic or pin order; ``equiv`` passes).

.. table:: Stage figures of run 30, short outline (setup at SS, hold at FF)

   ====================  ==========  ==========  ===========  ======
   Stage                 Setup (ps)  Hold (ps)   Area (um2)   Cells
   ====================  ==========  ==========  ===========  ======
   ``3_place``           +63.4       -12.5       11,197.2     69,040
   ``4_tree``            -169.4      -55.8       11,945.7     73,080
   ``4_cts``             +7.2        +7.9        12,161.2     75,191
   ``5_global``          -99.1       -21.7       12,161.2     75,191
   ``5_repaired_clock``  +10.1       +8.0        12,174.6     75,285
   ``5_extracted``       +0.7        -6.9        12,174.6     75,285
   ``5_eco``             +23.4       -0.4        12,174.6     75,285
   ====================  ==========  ==========  ===========  ======

The tree stage found 9 port registers out of the window on the estimate,
among them release 1.0's late ungated ones (``done_toggle``,
``tile_ended``, ``tile_failed``, ``beat_taken`` at about +42.9 ps at SS)
and one early register (-70.0 ps), and kept 7 port leaves that brought the
worst to +24.8 ps, none out. The leaf for ``done_toggle`` and its
neighbours was fed from ``clknet_0_clk_core_regs``, the root net, and
predicted at +13.2 ps. Once extracted, these registers came out early
(section 6).

The detailed route took 1 h 4 min (peak 31.4 GB), with 29,815, 4,548,
3,399, 159, 6 and 0 violations over its passes. The ECO took one clock
leaf to SLVT (``clkbuf_leaf_11_clock_window``, whose far registers read
69.9 ps at SS), 18 cells to SLVT for setup (+23.4 ps), two cells to RVT for
hold, and 6 delay cells at 6 endpoints (one each, 9.9 to 16.2 ps of rise on
the estimate against 0.2 to 3.3 ps needed); no pin was over the signal slew
limit. Its route checks found 2 markers on one net (``_001620_``, corner
spacing on M3), then 1, then none, with 2 and 3 guards. Runs 28 and 29 had
stopped in these rounds.

Sign-off: ``SIGNOFF FAIL``, 28 checks passed and ``clocks`` failed;
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable. ``rtl`` passed, and its pending row was removed.

.. table:: Sign-off figures of run 30, short outline

   ==============================  ==========================================================
   Figure                          Value
   ==============================  ==========================================================
   setup, SS, ``func``             +23.408 ps, ``pointer[4]`` to ``lane0_load_bits[30]``
                                   (slot 0)
   hold, both modes                +20.443 ps at SS, +10.661 ps at TT, +2.710 ps at FF
                                   (``scan_in[11]`` to ``s_axil_rdata[7]`` ``SI``)
   clock-pin slew, TT              fails: 61.884 ps (limit 60) on ``pointer[2]``, 4 of
                                   15,576 pins over
   port skew, ``func``, SS         ``clk_core`` 33.1 ps (limit 62.5), ``clk_cfg`` 10.8 ps
   slew, SS                        0.2960 ns (limit 0.32)
   IR drop                         1.620% on VDD, 1.306% on VSS, limit 2%
   power, TT, full load            77.29 mW, 53.98 mW of it in the SRAMs (an estimate)
   cells, wire length              75,291 placed, 563,666 um
   routing, DRC, LVS, ``equiv``,   pass
   ``[frozen]``
   ==============================  ==========================================================

The four registers over the clock-pin slew limit (``pointer[0]`` to
``pointer[3]``) sit 31 um west of their leaf, which drives 21 registers;
the leaf's output slew is 29.6 ps and the wire takes the far pins to
61.9 ps at TT. A session on the final database at TT read the same four
pins (61.3 to 61.9 ps). Those registers clock the outline's worst setup
paths (+23.4 ps from ``pointer[4]``, another leaf), and their hold at FF is
at least +10.95 ps.

.. table:: Own checks of run 30, short outline

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   idle power                      pass, 8.6% (1.994 mW of 23.306 mW in the standard cells)
   IR sources, pins, floorplan     pass; 909 pins against the base's pin file, north pins
                                   9.180 um lower
   scan                            fails: chain 0 ends on ``u_stream_input.second_data[496]``,
                                   whose data comes from the ``s_axis_tdata`` pin; the check
                                   stops before its shift simulation
   port window, SS                 fails: 7 registers early, -30.1 to -33.0 ps
                                   (``tile_ended``); ``s_axis`` -32.9 to -9.0 ps
   port window, FF                 pass, worst -19.9 ps (``m_sym``)
   cell mix                        pass, 4.3% SLVT of 75,291 cells, utilization 50.2%
   views, read back                pass, and each damaged copy failed as it must
   timing agreement                pass, within 0.00 ps at setup SS and hold SS, TT, FF
   ==============================  ==========================================================

6. Clock Windows and the ``rtl`` Rows
=====================================

The own port-window check fails on both outlines at SS, in opposite
directions. On the base, the two scan-input registers on a fine clock gate
of slot 7 could not be brought nearer than the gate's output net allows;
the extracted arrival of ``literal_limit[2]`` is +31.4 ps. A chain reorder
that starts each chain on a register of an early branch would take them out
of the port set. On the short outline, the leaves placed for the late
ungated registers overshot: predicted at +13.2 ps on the estimate, those
registers read -32.9 to -33.0 ps once extracted. Runs 28 and 29 had passed
the window on the base with leaves on the same branch; the estimate of a
leaf fed from the root net needs a comparison with extraction before the
next attempt.

Sign-off's ``rtl`` check passed the routed netlists of both outlines in
run 30 (7 of 7 items; 19,920 of 19,954 register next states proved and the
rest matched over 64 random runs of 20,000 cycles). Both ``tool:`` rows
were removed, as sign-off asks for rows under which nothing fails. Its run
on the synthesized netlist (``make check-rtl-synth``), which had stood in
for those rows, now fails with the items that the routed netlists gave in
runs 17 to 29: 349 of 15,964 register next states and
``u_header_decoder.u_lengths.u_macro/ce_in``, with five registers of the
RTL (``header_error_code[2:0]``, ``step_fault_code[2]``,
``literal_total[8]``) and three of the netlist left without a partner.
``equiv`` proves the synthesized and routed netlists equal, so the
verdict follows the netlist's structure, not its function; the failing
check stands as row ``rtl_synth`` with a ``tool:`` reason, and ``make
check-rtl-synth-bad`` still fails as it must.

7. Not Done
===========

- The short outline is not signed off: ``clocks`` fails on four clock pins
  (row ``gdeflate_frontend_short:clocks:slew/*``). A buffer of their own in
  the ECO is the planned fix; it was not written or tried.
- The short outline's scan check fails on its chain tail (row
  ``short_scan_chain_tail``), and its shift simulation did not run. The
  chain reorder should not end a chain on a register that samples a pin.
- The port window fails on both outlines at SS (row
  ``clock_port_window``), for the causes in section 6.
- ``make check-rtl-synth`` fails (row ``rtl_synth``, ``tool:``).
- The base ECO added 3 slew buffers; the estimate at global routing still
  reads some long nets fast.
- No ECO delay cell after the first was exercised.
- Run 30 built ``ef4573b``; ``008c3ed`` and the later commits change the
  documents, the pending list and the records alone.
