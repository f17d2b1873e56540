..
   ===========================================================================
   17_rtl_scan_links.rst : rtl comparison through the flow's stages
   ===========================================================================

=============================================
Run 17, RTL Comparison through the Stages
=============================================

1. Run
======

Run 16's routed netlist failed sign-off's ``rtl`` check on 349 registers and
one SRAM input, while its synthesized netlist passed (run 12) and ``equiv``
(routed against synthesized) passed. The check was run on the database of
every stage of run 16 (clean clone of ``b31ecd6``), one CPU each, through a
copy of ``signoff/gdeflate_frontend.toml`` whose ``files.odb`` names the
stage, with ``signoff run ... --only rtl``.

.. table:: The rtl check on run 16's stages

   ==================================  =======  =================================================
   Database                            Result   Points not proved
   ==================================  =======  =================================================
   ``1_synth.v`` (linked, unplaced)    PASS     37 of 61,127 points on 20,000 random cycles
   ``2_floorplan.odb``                 PASS     35 of 61,127 points on 20,000 random cycles
   ``3_global.odb``                    FAIL     348 unmatched, 44 undecided, 1 differs
   ``3_place.odb``, ``4_tree.odb``,    FAIL     the same
   ``4_cts.odb``, ``5_repaired.odb``
   ==================================  =======  =================================================

Every failing stage reports the same points:

.. code-block:: text

   fail registers: 349 of 15965 registers' next states differ from the RTL: header_error_code,
     distance_counts[0], distance_counts[100], distance_counts[101], distance_counts[102] and 344 more
   fail macros: 1 of 1226 macro inputs differ from the RTL: u_header_decoder.u_lengths.u_macro/ce_in
   note: 5 registers of the RTL have no partner: header_error_code[1], header_error_code[0],
     header_error_code[2], u_header_decoder.step_fault_code[2], literal_total[8]
   note: 3 registers of the final netlist have no partner: header_error_code[0],
     header_error_code[1], header_error_code[2]

2. The step
===========

``flow/lib/global.tcl`` places the design, ties constants with
``repair_tie_fanout`` and stitches the scan chains. Each step was applied
alone to ``2_floorplan.odb`` and the result checked the same way.

.. table:: Steps of the global stage applied alone

   ====================================================  =======
   Step on ``2_floorplan.odb``                           Result
   ====================================================  =======
   ``repair_tie_fanout`` (58 tie cells)                  PASS
   ``stitch_scan_chains`` (16 chains)                    FAIL
   ====================================================  =======

Stitching changes nothing but the scan inputs (each ``SI`` moves from the
flop's own ``QN`` to the previous flop's) and the 16 ``scan_out`` buffers,
which the RTL drives low and the check does not compare. The check holds
``scan_en`` at 0, where ``SI`` does not reach any flop, so the stitched and
unstitched databases have the same function. Scan inputs of the stitched
database were then set back to the flop's own ``QN`` in sets:

.. table:: Scan inputs set back on the stitched database

   ==================================================  ==========  =======
   Flops whose SI was set back                         Flops       Result
   ==================================================  ==========  =======
   every flop but the three ``header_error_code``      15,572      PASS
   the three ``header_error_code`` flops               3           FAIL
   ``u_header_decoder.*``                              418         FAIL
   ``g_slot*``                                         8,675       PASS
   other ``u_*``                                       4,764       PASS
   the remaining top-level flops                       1,718       FAIL
   ==================================================  ==========  =======

Two disjoint sets each restore a pass, while the links into the failing
registers themselves do not matter. Every set of 4,764 or more restores a
pass and every set of 1,718 or fewer does not, so the verdict appears to
follow how many scan links the netlist holds rather than any one link. It
does not follow the function, which the held ``scan_en`` makes the same in
every row.

3. A Smaller Case
=================

The header decoder and the table builder were taken alone under a small top
(20,607 cells, 2,784 flops, with their two SRAMs), synthesized with the LVT
libraries at SS, given scan flops by ``replace_scan_flops`` of
``flow/lib/scan.tcl`` and stitched by name into two chains. The same check,
under its own configuration with ``scan_en`` held at 0, read:

.. table:: The rtl check on the smaller case

   ======================================================  =======
   Netlist                                                 Result
   ======================================================  =======
   every SI tied to the flop's own QN (twice)              FAIL
   stitched, two chains in name order                      PASS
   stitched, one chain                                     FAIL
   stitched in two shuffled orders                         PASS, FAIL
   tied, but ``step_fault`` SI on ``step_bits[5]`` QN       PASS
   tied, but ``step_bits[5]`` SI on its neighbour's QN     FAIL
   ======================================================  =======

The failing runs report the same points as the full design:
``u_header_decoder.u_lengths.u_macro/ce_in``, 368 of 2,969 registers, and no
partner for ``header_error_code``, ``step_fault_code[2]`` and
``literal_total[8]``. Two netlists that differ in one scan input, which no
flop reads while ``scan_en`` is 0, get opposite verdicts, so the check is
wrong on this design. Hand-written cases of up to 1,100 cells with the same
shapes (a renamed register with enable and synchronous reset, registers that
synthesis removes as constant, an SRAM fed by them) passed both ways. The
smaller case was built in a scratch folder and is not in the repository.

4. Status
=========

No change to the design or the flow follows from this run. The pending rows for
the ``rtl`` check carry a tool reason; they are now one row for each outline,
``gdeflate_frontend:rtl:*`` and ``gdeflate_frontend_short:rtl:*``, since the
items that fail follow the scan links. In their place the same check runs on the synthesized
netlist (``make check-rtl-synth``, which passes and fails on a netlist with one
gate changed), and ``equiv`` carries the synthesized netlist to the routed one.

5. Again under signoff 1.6d
===========================

With signoff 1.6d the check ran again on a fresh ``3_global.odb`` of the base
outline (clean clone of ``0c63d6a``, one CPU, ``--only rtl`` through a copy of
the configuration that names it). It failed as before, 380 s:

.. code-block:: text

   fail registers : 349 of 15965 registers' next states differ from the RTL:
        header_error_code, distance_counts[0], ... and 344 more
   fail macros    : 1 of 1226 macro inputs differ from the RTL:
        u_header_decoder.u_lengths.u_macro/ce_in
   note: 5 registers of the RTL have no partner: header_error_code[1],
        header_error_code[0], header_error_code[2],
        u_header_decoder.step_fault_code[2], literal_total[8]
   note: 3 registers of the final netlist have no partner:
        header_error_code[0], header_error_code[1], header_error_code[2]

In the same clone ``make check-rtl-synth`` passed (37 of 61,127 points on
20,000 random cycles, the rest proved) and ``make check-rtl-synth-bad`` failed
as it must. The routed netlists of runs 19, 20 and 21 gave the same two items.
The tool rows stay.
