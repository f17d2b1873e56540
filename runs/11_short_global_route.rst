..
   ===========================================================================
   11_short_global_route.rst : short outline through global routing
   ===========================================================================

===================================================
Run 11, Short Outline Through Global Routing
===================================================

1. Run
======

The short outline (260.28 x 120.96 um, 46.8% utilization at the floorplan)
was built with ``make cts OUTLINE=short THREADS=6 CPUS=0-5`` at commit
``1100564``, whose scripts are run 10's, in the main working folder while run
10 routed. ``flow/lib/route.tcl`` was then started by hand on the same
database with six threads, to stop it before detailed routing and judge the
outline at global routing.

2. Stages
=========

Setup is at the slow corner and hold at the fast corner.

.. table:: Stage figures of the short outline

   ==========  =========  ===========  =========  ==========  ======  =====
   Stage       WNS (ps)   TNS (ps)     Hold WNS   Cell area   Cells   SLVT
   ==========  =========  ===========  =========  ==========  ======  =====
   3_global    +22.5      0            -13.2      11,203.5    69,953  3.3%
   3_place     +23.5      0            -13.8      11,203.5    69,953  3.3%
   4_tree      -39.1      -323.5       -68.0      11,954.5    74,039  3.5%
   4_cts       +0.2       0            +4.4       12,217.7    76,617  3.4%
   5_global    -64.5      -1,919.8     -7.9       .           .       .
   ==========  =========  ===========  =========  ==========  ======  =====

Global routing finished without overflow. The repair against the global
routes reported ``[WARNING RSZ-0062] Unable to repair all setup
violations`` after 123 resizes, 15 clones and 12 buffers, and added 85 hold
delay cells. Legalization then failed:

.. code-block:: text

   [INFO DPL-0035]  u_stream_input.second_data\[4\]$_DFFE_PP_
   [INFO DPL-0035]  u_stream_input.second_data\[5\]$_DFFE_PP_
   [INFO DPL-0035]  u_stream_input.second_data\[0\]$_DFFE_PP_
   [INFO DPL-0035]  u_stream_input.second_data\[1\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

3. Diagnosis
============

The four flops belong to the second register of the stream input, which
holds a beat next to the 515 west pins. The west pins stand at the same
places in both outlines, in the 6 um channel between the die edge and the
stacked input-queue SRAMs. The short outline keeps 9.2 um less of core above
the queue stack, so the stream input's registers and the hold delay cells of
the 515 inputs share less room in that corner; the likely cause is that the
rows there were full before the repair's own cells arrived. The density
around the failing flops was not measured. The base outline legalized the
same repairs (run 10). No fix was tried in this run, and the outline stays
open past global routing.
