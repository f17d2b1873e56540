..
   ===========================================================================
   01_place_base.rst : first placement of the full RTL, base outline
   ===========================================================================

===============================================
Run 01, Placement of the Full RTL, Base Outline
===============================================

1. Run
======

The run was ``make place THREADS=8 CPUS=0-7`` on commit ``fd7ad6a`` (RTL of
``a70e09e``), at 1.25 ns with scan flops, clock gates, 5% derates and 30 ps of
setup uncertainty. Synthesis, floorplan and placement took 18 min 51 s of wall
time.

The stages gave the figures below (slow corner for setup, fast corner for hold,
ideal clocks).

.. table:: Stage figures

   ============  ========  ===========  ========  =========  ===========  ======
   Stage         WNS (ps)  TNS (ps)     Hold WNS  Cells      Cell area    SLVT
   ============  ========  ===========  ========  =========  ===========  ======
   2_floorplan   -485.4    -708,686.9   -16.1     70,502     11,026.6     9.5%
   3_global      -564.5    -10,331.4    -13.7     70,638     11,129.3     2.7%
   3_place       -166.7    -1,128.6     -14.0     70,658     11,132.8     2.9%
   ============  ========  ===========  ========  =========  ===========  ======

Synthesis reported 71,126 cells, 12 of them SRAM macros, and 16,182 um2 with
the macros. The base die is 257.04 x 128.52 um, with the strip line at
119.34 um, and placed utilization is 43.2%. ``make check-floorplan`` passed on
the placed database, with unstitched scan chains noted.

2. Diagnosis
============

Only 15 endpoints fail setup, and every one is the same path. The unregistered
``s_axis_tvalid`` input reaches the carry chain of the 32-bit ``beat_count``:

.. code-block:: text

     2   23.6   95.6   76.0  676.0 ^ s_axis_tvalid (in)
     1    2.5   43.4    3.2  679.2 v _104138_/Y (NAND2x2_ASAP7_75t_SL)
     ...   (17 OR stages of the count's carry)
     1    0.8   16.1   18.8 1358.1 ^ beat_count[31]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                             -166.7   slack (VIOLATED)

The next worst groups of endpoints have positive slack: lane slot to lane slot
(+2.6 ps, 56 endpoints), ``m_sym_ready`` to the stall and tile counters
(+6.5 ps), slot to header decoder (+8.2 ps), table builder length to limit
(+13.4 ps, 108 endpoints). Those margins are too thin for the clock tree and
routing.

3. Fix
======

The beat count is to count a registered handshake, and the counters behind
``m_sym_ready`` and the table builder's limit path are to be shortened in the
RTL. The early sign-off run on this database failed two checks, four
exceptions without an adjacent reason and the functional ports' shift-mode
budget, and passed once both were given (commit ``6988a2c``).
