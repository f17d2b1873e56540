..
   ===========================================================================
   integration.rst : integration notes for the GDeflate front end
   ===========================================================================

=================================
GDeflate Front End, Integration
=================================

1. Block
========

``gdeflate_frontend`` is delivered as one flat hard block in ASAP7, built for
800 MHz, with 12 SRAM macros inside. Compressed tiles enter on the west edge,
decoded symbols leave on the east edge toward the LZ77 back end, software
reaches the registers on the north edge, and clocks and resets enter on the
south edge. Signals are routed on M1 to M7. M8 and M9 over the block belong to
the top's power grid.

Two outlines are delivered from the same netlist. The base outline is fixed in
the flow settings at the RTL freeze, and the short outline gives up a strip at
the north edge for the next stepping of the back end (section 7). The outlines
are listed below.

.. table:: Outlines

   ==================  ===================  ===================  ==============================
   Figure              Base                 Short                Source
   ==================  ===================  ===================  ==============================
   Die (um)            260.28 x 130.14      260.28 x 120.96      flow settings; runs 10 and 11
   Core inset (um)     1.08                 1.08                 flow settings
   Utilization         42.7% at floorplan   46.8% at floorplan   runs 08 and 11
   Cell area (um2)     12,313.5 routed      12,179.5 routed      run 32
   Placed cells        76,703               75,370               run 32
   Sign-off            SIGNOFF OPEN (rtl,   SIGNOFF OPEN (rtl,   run 32, README
                       a tool: row)         a tool: row)
   ==================  ===================  ===================  ==============================

Figures in this document name the run that measured them. A figure that no run
has measured yet is marked so.

2. Pins
=======

2.1 Sides
---------

Pins are placed by name on the die edge, centred on tracks, M4 on the west and
east edges and M5 on the north and south edges. Each group is spread evenly in
list order over the span given below. Coordinates are in um from the lower
left corner of the die, and spans apply to the base outline.

.. table:: Pin sides

   ======  =====================================  =====  =====  ====================================
   Side    Ports                                  Pins   Layer  Span
   ======  =====================================  =====  =====  ====================================
   West    ``s_axis_tvalid``, ``s_axis_tready``,  515    M4     y = 1.58 to 120.46
           ``s_axis_tlast``, ``s_axis_tdata``
   East    ``m_sym_*`` slot by slot from the      249    M4     y = 1.58 to 120.46
           south, ``m_sym_ready`` between slots
           3 and 4
   North   ``scan_en``, ``scan_in``,              33     M5     x = 26.89 to 78.52 (10% to 30% of
           ``scan_out``                                         the core width)
   North   ``s_axil_*``, ``irq``, ``idle``        108    M5     x = 161.11 to 217.90 (62% to 84% of
                                                                the core width)
   South   ``rst_core_n``, ``clk_core``,          4      M5     x = 126.14 to 134.14
           ``clk_cfg``, ``rst_cfg_n``
   ======  =====================================  =====  =====  ====================================

No west, east or south pin lies above y = 120.46, so all of them stay where
they are in the short outline.

2.2 Timing budgets
------------------

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every
output loaded with 10 fF. External delays are taken from each clock's mean
arrival at the block's registers, at the slow corner with 5% OCV, 30 ps of
setup and 10 ps of hold uncertainty. The budgets below are the time allowed
outside the block. The rest of the period belongs to the block.

.. table:: Port budgets in mode func

   =============================  ==========  ==========  ======================================
   Ports                          Clock       Outside     Note
   =============================  ==========  ==========  ======================================
   ``s_axis_*``                   clk_core    600 ps      inputs and ``s_axis_tready``
   ``m_sym_*``                    clk_core    450 ps      outputs and ``m_sym_ready``
   ``s_axil_*``, ``irq``,         clk_cfg     1,100 ps    of the 2.5 ns period
   ``idle``
   ``scan_in``, ``scan_out``      clk_core    625 ps      held off by ``scan_en`` at 0
   ``rst_core_n``                 none        1,250 ps    maximum delay to the first synchronizer
                                                          stage, no hold requirement
   ``rst_cfg_n``                  none        2,500 ps    maximum delay to the first synchronizer
                                                          stage, no hold requirement
   =============================  ==========  ==========  ======================================

In mode shift both clocks run at 10 ns, and every port except the clocks and
resets has half the period (5,000 ps) outside the block, the scan ports as well
as the functional ports that the tester drives and strobes.

``m_sym_ready``, ``s_axil_bready`` and ``s_axil_rready`` drive the load
enables of their output registers directly, because a ready seen a cycle late
would lose or repeat a transfer. Every output is driven by a register beside
its pin. The sign-off skew at the port registers was at most 26.3 ps (slow
corner) against a limit of 62.5 ps in the base outline and 27.4 ps (fast
corner) in the short outline (run 32). The specification's own window of
30 ps around the clock's mean is met at the slow and the fast corner in
both outlines: worst -26.2 ps in the base and -26.7 ps in the short
outline, scan registers at the slow corner, and +27.5 ps in the short
outline at the fast corner, ``done_toggle`` (run 32).

3. Clocks
=========

Both clocks enter on the south edge and come from one source. ``clk_cfg`` is
synchronous to ``clk_core`` at a 2:1 ratio, with rising edges aligned at the
ports, so the block times paths between them as synchronous paths. The top
must deliver the two clocks aligned at the pins and balance them against the
block's insertion delay below.

.. table:: Clocks

   ===========================  ================  ================  ===========================
   Figure                       clk_core          clk_cfg           Source
   ===========================  ================  ================  ===========================
   Period in mode func          1.25 ns           2.5 ns            constraints
   Period in mode shift         10 ns             10 ns             constraints
   Insertion, SS, base          391.3 ps          359.6 ps          run 32, extracted
   Insertion, FF, base          227.3 ps          235.8 ps          run 32, extracted
   Insertion, SS, short         376.2 ps          325.5 ps          run 32, extracted
   Insertion, FF, short         217.4 ps          213.4 ps          run 32, extracted
   ===========================  ================  ================  ===========================

Insertion is the mean arrival at the registers from the clock pin. The worst
clock-pin slew at the typical corner was 47.97 ps in the base outline and
44.07 ps in the short outline (run 32), against the specification's 60 ps.
In the base outline ``clk_cfg`` arrives 31.7 ps before ``clk_core`` at the
slow corner and 8.5 ps after it at the fast corner (run 32). The top
balances its clock network against these figures of the outline it places.

4. Resets
=========

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins.
Each is synchronized in its own domain by two flops, and each synchronized
reset is retimed into the other domain by two more. Each reset must be held
low for at least 8 cycles of ``clk_cfg`` (20 ns), with both clocks running.
At power-up both resets must be applied, together or one after the other.

Either reset may also be applied alone. A core reset abandons the tile in
progress without a marker beat, clears the input queue and the counters, and
drops a start that is still pending. The fetch unit must then send from the
first beat of a tile, and the back end must discard the symbols of the
abandoned tile. A cfg reset clears the registers and the AXI4-Lite port, and a
tile in progress runs to its end, recorded only if it ends after the reset.
``STATUS.busy`` stays 1 until that tile has been recorded or has ended within
the reset. A start written while the core is in
reset, or while ``busy`` is 1, gets SLVERR. The full rules are in the
specification, section 6.2.

No port takes a transfer while the logic behind it is in reset. After a core
reset, a beat offered on ``s_axis`` from the first cycle after release is taken
at the fourth ``clk_core`` edge. The testbench checks this at the minimum
length, for each reset alone and both together, in mid-traffic and over every
cycle of the start and completion handshakes between the clocks (runs
``test=reset_sweep`` and ``test=reset_random``).

5. Supplies
===========

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
vertical M7 straps of its grid. The top must cross them with horizontal M8
straps of both supplies at a pitch of at most 21.6 um. The static IR drop of
the block was judged with sources at those crossings, ``VDD`` at y = 5.4 um
and every 21.6 um above, and ``VSS`` half a pitch higher. A different M8
arrangement needs the figure measured again.

.. table:: Supply layers

   =====  ==========  ==========  ============  ==========  ===============================
   Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Owner and use
   =====  ==========  ==========  ============  ==========  ===============================
   M5     vertical    0.120       0.072         5.4         block, straps
   M6     horizontal  0.288       0.096         5.4         block, straps
   M7     vertical    0.416       0.384         10.8        block, supply pins
   M8     horizontal  .           .             21.6 at     top, sources of the block's IR
                                                most        analysis
   =====  ==========  ==========  ============  ==========  ===============================

In the short outline the ``VSS`` strap at y = 124.2 um falls outside the die,
so the north 18.4 um of the block has no ``VSS`` source of its own.

The specification's limit of 2% static IR drop per rail is the block's share
of the chip's budget. It covers the drop from the M8 crossings to the cells,
and the drops of the levels add, so the top must hold its own drop down to the
M8 straps within the chip's budget less 2%. The block's drop was 1.35% on
``VDD`` and 1.52% on ``VSS`` in the base outline and 1.63% on ``VDD`` and
1.31% on ``VSS`` in the short outline (run 32; 2.11% on ``VSS`` in run 21,
before its code-length SRAM moved onto a ``VSS`` strap),
with 4 mW in each 64x256 macro, 2 mW in each 128x64
macro and 0.5 mW in the 64x21 macro. Full-load power was 77.77 mW at the
typical corner, 53.99 mW of it in the SRAMs (run 32). The SRAM part
rests on the typical-only SRAM models and is an estimate.

6. Scan
=======

Full scan covers every flop except the first stage of the synchronizer of each
reset pin.
Chains stay within one clock domain. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and chains take the port indices in order from west to east.
Every scan flop shifts through its inverting output, so a chain inverts once
for each flop in it.

.. table:: Scan chains

   ========================  ======================================  ================
   Figure                    Value                                   Source
   ========================  ======================================  ================
   Chains                    16                                      run 32
   Scan flops                15,574                                  run 32
   Chains on clk_core        15, of 1,034 or 1,035 flops             run 32
   Chains on clk_cfg         1, of 54 flops                          run 32
   Shift clock               both clocks at 10 ns, ``scan_en`` 1     constraints
   Shift cycles to flush     1,099, the longest chain and 64 more    run 32
   ========================  ======================================  ================

After the clock tree the chains are reordered by clock leaf, which keeps each
chain's flops and ports. Each chain's first and last flop, which sample
``scan_in`` and drive ``scan_out``, are taken from leaves near the clock's
mean at both corners, and no chain ends on a flop that samples a port or
another domain. The shift simulation passed through every chain on the
routed netlist in runs 08, 10, 16, 20, 25, 26, 30 and 31, and in the short
outline in runs 21, 25, 26 and 31.

7. Shorter outline
==================

In the short outline, ``gdeflate_frontend_short``, the die becomes
260.28 x 120.96 um. A full-width strip of 7% of the base height leaves the
north edge, and the strip line, rounded down to a row, lies at y = 120.96 um.
The netlist is that of the base apart from buffering, sizing and scan
reordering, and it must be proved equivalent to the base. The changes at the
boundary are listed below.

.. table:: Changes in the short outline

   ===========================  ====================================================
   Item                         Short outline
   ===========================  ====================================================
   North pins                   same order and x positions, moved down with the edge
                                to y = 120.96
   West, east and south pins    same coordinates as in the base outline
   Macros                       placed again for the new outline; the
                                code-length SRAM is centred on the top's last
                                ``VSS`` strap inside the die (y = 102.6 um)
   Clock tree                   built again, so its insertion delay is the short
                                outline's own
   Supply pins                  M7 straps over the shorter height
   Targets                      unchanged
   ===========================  ====================================================

In run 31 the short outline was placed again from the base's final netlist
of the same run. Its netlist keeps the base's logic and pin order (sign-off's
``[frozen]`` check, with the scan inputs that the chain reorder reconnects
listed as exceptions) and is proved equivalent to the base's synthesized
netlist. Setup, hold at every corner (+3.16 ps at FF the worst), slew, the
clock-pin slew (44.07 ps at TT), routing, DRC, LVS and IR drop pass.
Sign-off's ``rtl`` check fails it, as it fails the base, on a fault of the
check (README, Tools), so the short outline is not signed off.
The top's last ``VSS`` strap inside the short die lies at y = 102.6 um, and
the floorplan centres the code-length SRAM on it: the drop on ``VSS`` went
from 2.11% (run 21, SRAM near the north edge) to 1.31% (runs 25, 26 and 30
to 32).

8. Views
========

``make views OUTLINE=base`` and ``make views OUTLINE=short`` write the hand-off
views of an outline from its final database. They are generated and not kept
in the repository. Each view and what it rests on is listed below.

.. table:: Hand-off views

   ==========================  ==========================================================
   View                        Rests on
   ==========================  ==========================================================
   GDS                         the routed database; LVS is traced only, since the kit
                               has no LVS deck, and the SRAMs are taken as their LEF pins
   LEF abstract                the routed database: pins, obstructions on M1 to M7 and
                               the supply pins on the M7 straps
   Liberty at SS, TT and FF    the final netlist with its extracted parasitics and the
                               kit's cell Liberty of that corner; the SRAM arcs come from
                               the typical-only SRAM models at every corner, so figures
                               that pass through an SRAM are estimates
   Netlist                     the final database, with scan
   SPEF per corner             extraction with the kit's rules
   SDC per mode                the constraints of modes func and shift, as sign-off
                               reads them
   Pin file                    the placed pins: name, side, layer and coordinates in um
   ==========================  ==========================================================

The SRAMs are timed with a 10% derate in place of 5%, because only a typical
view exists. The port timing of the Liberty views has not yet been measured
against the top.

Each Liberty view is written in an OpenROAD session that loads its corner
alone, since with several corners loaded the fast view would take the slow
corner's clock-to-output and hide hold misses at the top. The block's own
hold slack at FF is small (+3.07 ps in the base outline and +3.16 ps in the
short outline, run 32), and a top that times
the block flat, with its own extraction and its own choice of the ports'
reference registers, may read internal hold a few picoseconds worse than the
block's sign-off did (not measured here): a top that does so should repair hold at its own level
or keep the block's views as the reference.
