..
   ===========================================================================
   05_cts_trial.rst : first clock tree on a placed database
   ===========================================================================

==============================================
Run 05, First Clock Tree on a Placed Database
==============================================

1. Run
======

The clock tree stage (``flow/lib/cts.tcl`` with ``flow/gdeflate_frontend/clock.tcl``)
was run at eight threads on the placed database of run 01, whose RTL still had
the port-to-counter path. It tests the tree and the hold repair, not the final
timing. Routing was not run.

.. table:: Figures after the tree and after repair

   ============  =========  ===========  ==========  ===========  =========  ===========
   Stage         WNS (ps)   TNS (ps)     Hold WNS    Hold TNS     Cells      Cell area
   ============  =========  ===========  ==========  ===========  =========  ===========
   4_tree        -241.7     -18,596.7    -60.7       -34,334.5    74,593     11,867.2
   4_cts         -186.5     -1,441.1     +5.0        0            76,845     12,109.7
   ============  =========  ===========  ==========  ===========  =========  ===========

2. Diagnosis
============

Hold closed with 2,165 delay cells (1,379 and 786 in two rounds), where an
earlier attempt with plain buffers inserted about 3,500 at the west edge and
failed legalization (DPL-0036). The input ports need 50 to 70 ps each at the
fast corner, so the repair now uses the kit's delay cells, and scan links,
which join flops of one clock leaf after the chains are reordered, are
repaired to a margin of 5 ps.

The tree is not balanced. The latency report gives 160 to 505 ps at
``clk_core`` (345 ps of skew), and the setup skew is 380 ps between the reset
synchronizer and a unit clock gate:

.. code-block:: text

   Clock clk_core
    491.41 source latency u_core_reset.second_stage$_DFF_P_/CLK ^
   -141.48 target latency g_slot[0].u_gate_slot.u_icg/CLK ^
    379.93 setup skew

3. Open
=======

The tree must be balanced between the unit clock gates and the free
registers before routing starts. The setup figure still carries the
port-to-counter path of the old RTL. Neither routing nor extraction has run.
