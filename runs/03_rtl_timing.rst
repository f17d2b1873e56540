..
   ===========================================================================
   03_rtl_timing.rst : RTL changes for placed timing at 1.25 ns
   ===========================================================================

================================================
Run 03, RTL Changes for Placed Timing at 1.25 ns
================================================

1. Runs
=======

Each RTL change was judged by ``make place THREADS=4`` in the base outline, on
the flow with global placement and scan stitching as separate steps. The RTL
before the changes (``fd7ad6a``) and after them (``726c287``) were placed on the
same flow. Intermediate runs placed at +20.8, +21.5, +3.0, +77.1 and +70.0 ps.

.. table:: Placed figures before and after

   ===========================  ===============  ===============
   Figure                       Before           After
   ===========================  ===============  ===============
   Setup WNS, slow (ps)         -155.7           +86.7
   Setup TNS, slow (ps)         -1,044.3         0
   Hold WNS, fast, ideal (ps)   -13.9            -13.4
   Placed cells                 69,895           69,734
   Cell area (um2)              11,068.5         11,185.3
   SLVT share                   2.9%             3.3%
   ===========================  ===============  ===============

Synthesis gave 72,785 cells at ``SLOTS = 8`` and 52,051 at ``SLOTS = 4``, both
with the SRAM macros (16,404 and 12,232 um2).

2. Changes
==========

The changes and the paths that they fixed are listed below, with placed slack
before and after in ps.

.. table:: RTL changes

   ==================  ==========================================================  ==========================
   Unit                Change                                                      Slack before, after
   ==================  ==========================================================  ==========================
   stream_input        Every counter counts a registered event; the value read     ``beat_count`` -155.7, 151.1
                       adds the event in flight. Only the low byte adds, and the
                       high bits choose a precomputed ``high + 1``
   stream_input        The skid entry's data source is chosen by the count alone   ``skid_data`` 44.9, 427.7
   tile_control,       The same counter scheme for tiles, errors, blocks, stalls   ``error_count`` 21.8, 262.3
   symbol_output       and symbols
   table_builder       Each length's count is fetched a step ahead; placement is   ``accumulator`` 101.2, 478.4;
                       split into a select and a place stage                       ``limit`` 12.2, 318.4
   lane_slot           D0's operands are registered a cycle ahead for the group    table ``addr_in`` 2.2, 108.5
                       issued next, taking the value written back that cycle
   lane_slot           D2's lane events come straight from registers               ``pop_pending`` 84.6, 140.7
   refill_window       A grant's position counts the requests before it and        ``grant_word`` 83.2, 86.7
                       ignores kills
   input_queue         The window source select is two registers of opposite       ``lane0_load_bits`` 11.9,
                       sense, one a half, to halve its fanout                      113.5
   header_decoder      Repeat count and checks of each candidate symbol are        ``after_shift`` 9.0, 199.1
                       formed beside the code match and selected by it
   ==================  ==========================================================  ==========================

3. Worst path of each stage
===========================

The worst placed path of each pipeline stage after the changes is listed below.

.. table:: Worst path by stage

   ==================  ============  ==============================================================
   Stage               Slack (ps)    Path
   ==================  ============  ==============================================================
   stream_input        151.1         ``beat_taken`` to ``beat_high_plus[22]``
   input_queue         177.9         ``head_valid`` to ``write_pointer[5]``
   refill_window       86.7          ``d2_live_request`` (slot 1) to ``grant_word[12]`` (slot 6)
   lane_slot D0        108.5         ``select_alphabet`` to decode table ``addr_in[6]``
   lane_slot D1        113.6         table ``rd_out[11]`` to ``d2_live_request``
   lane_slot D2        162.0         table ``rd_out[11]`` to ``consume``
   lane_slot D3        373.5         ``group_base[3]`` to a staged window bit
   symbol_output       139.2         ``symbols_sent[3]`` to ``symbol_high_plus[23]``
   header_decoder      113.5         ``pointer[0]`` to ``lane0_load_bits[21]``
   table_builder       153.0         ``flush_length[0]`` to ``build_word[6]``
   tile_control        176.8         ``d2_error`` to ``pass_bytes[9]``
   config_regs         388.8         ``symbols_sent[3]`` to ``s_axil_rdata[30]`` (``clk_cfg``)
   ==================  ============  ==============================================================

4. What was checked and what was not
====================================

All ten bench runs passed on the changed RTL, with ``symbols_per_cycle`` at
7.9983 as before. ``tile_symbols_per_cycle`` fell from 6.1682 to 6.1630, because
the table build takes two more cycles for each dynamic block. A counter without
the correction for the event in flight, and a wrong increment of the high half,
were each seen to fail the bench. Hold before the clock tree (-13.4 ps) is left
to the repair after the tree. Nothing after placement was run on this RTL in
these runs.
