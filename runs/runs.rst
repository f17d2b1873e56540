..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

=====================================
GDeflate Front End, Table of Runs
=====================================

1. Runs
=======

Each row is one run of the flow at 1.25 ns. Setup figures are at the slow corner
and hold figures at the fast corner, with ideal clocks before the clock tree.
Area is standard-cell area in um2. Overflow and DRC count are given once
routing has run. A record of each run that decided something is in this folder
under the run's number.

.. table:: Runs

   ===  ===========  =======  ========  =========  ========  ========  =====  ========  ==========================================
   No.  Commit       Outline  Stage     WNS (ps)   TNS (ps)  Hold WNS  Overf  DRC       Note
   ===  ===========  =======  ========  =========  ========  ========  =====  ========  ==========================================
   01   fd7ad6a      base     3_place   -166.7     -1,128.6  -14.0     .      .         Area 11,132.8; input to counter path
   02   working      short    3_place   +77.1      0         -14.2     .      .         Area 11,128.4; code-length macro faced west
   03   726c287      base     3_place   +86.7      0         -13.4     .      .         Area 11,185.3; RTL paths shortened
   04   62bc1a2      base     3_place   +86.7      0         -13.7     .      .         Area 11,185.3; 42.0% in 260.28 x 130.14
   04   62bc1a2      short    3_place   +63.6      0         -13.5     .      .         Area 11,206.6; 46.2% in 260.28 x 120.96
   05   fd7ad6a      base     4_cts     -186.5     -1,441.1  +5.0      .      .         Trial tree on run 01; 345 ps of skew
   06   ddba629      base     3_global  .          .         .         .      .         CI failed: cells in macro keep-outs
   06   62bc1a2      base     3_global  .          .         .         .      .         CI passed, 19 min 20 s
   06   fe3b251      base     3_global  .          .         .         .      .         CI passed, 22 min 4 s
   07   ddba629      base     1_synth   .          .         .         .      .         Full sign-off: function checks pass
   08   fbf0d29      base     3_place   +85.5      0         -14.2     .      .         Clean clone; 11,350.4 um2 after scan frozen
   08   1181779      base     4_cts     +1.4       0         +5.0      .      .         Tree balanced; 2,467 hold delay cells
   08   1181779      base     5_global  -32.1      -71.8     +5.0      0      .         After repair against the global routes
   08   813680c      base     6_final   -20.5      -98.7     +3.5      0      7         Extracted; full sign-off, see record 08
   08   813680c      base     signoff   -20.5      -98.7     -40.3     0      7         Hold -40.3 in mode shift; IR 2.24%
   06   e79c725      base     3_global  .          .         .         .      .         CI passed, 18 min 4 s on 7 cores
   09   cfd591a      base     5_eco     .          .         .         .      .         Resize-and-reroute ECO on run 08: stopped
   09   1100564      base     6_final   +10.2      0         +3.5      0      .         Threshold-swap ECO on run 08's database
   09   8247753      base     6_final   +10.2      0         +1.7      0      .         Hold step on run 10's database; slack passes
   10   1100564      base     3_place   +86.2      0         -14.0     .      .         Clean clone, one make signoff
   10   1100564      base     5_global  -32.4      -178.0    +5.0      0      .         After repair against the global routes
   10   1100564      base     6_final   +10.2      0         -4.0      0      0         Extracted after the ECO; see record 10
   10   1100564      base     signoff   +10.2      0         -4.0      0      0         22 checks pass; hold 2 links; rtl open
   10   897d0e8      base     3_global  .          .         .         .      .         CI passed, 17 min 36 s on 7 cores
   11   1100564      short    4_cts     +0.2       0         +4.4      .      .         Area 12,217.7; 76,617 cells
   11   1100564      short    5_global  -64.5      -1,919.8  -7.9      0      .         Legalization failed after repair
   12   557b62f      base     1_synth   .          .         .         .      .         rtl check passes on the synthesized netlist
   15   ca86697      base     4_tree    .          .         .         .      .         Wire values from extraction; port-leaf trials
   16   b31ecd6      base     3_place   +70.2      0         -13.9     .      .         Clean clone, one make signoff
   16   b31ecd6      base     5_global  -18.7      -25.0     +7.9      0      .         After repair, calibrated estimate
   16   b31ecd6      base     6_final   +24.1      0         -9.7      0      0         Extracted after the ECO; see record 16
   16   b31ecd6      base     signoff   +24.1      0         -4.1      0      0         25 checks pass; hold 2 paths, slew, rtl
   16   80ba160      base     3_global  .          .         .         .      .         CI passed, 20 min 45 s on 4 cores
   14   b31ecd6      short    4_cts     +0.7       0         +8.0      .      .         From the base's final netlist of run 16
   14   b31ecd6      short    5_global  +11.8      0         +8.0      0      .         After repair; legalization clean
   13   b31ecd6      base     5_eco     -49.0      .         -6.9      .      0         8 hold buffers routed in; before the swaps
   17   b31ecd6      base     3_global  .          .         .         .      .         rtl check fails from chain stitching on
   18   83054e4      base     5_eco     +24.1      0         +0.1      .      0         3 hold delay cells after the swaps
   19   0c63d6a      base     3_place   +70.2      0         -13.9     .      .         Clean clone, one make signoff, 12 threads
   19   0c63d6a      base     5_global  +2.7       0         +8.0      0      .         After repair; hold on the scaled values
   19   0c63d6a      base     6_final   +17.6      0         +0.4      0      0         Extracted: +9.7 before the ECO
   19   0c63d6a      base     signoff   +17.6      0         +0.4      0      0         27 checks pass; slew 1 pin; rtl open
   19   0c63d6a      short    3_place   +66.9      0         -13.5     .      .         From the base's final netlist
   19   0c63d6a      short    5_global  +9.1       0         +8.0      0      .         After repair; legalization clean
   19   0c63d6a      short    5_route   .          .         .         .      .         Detailed route killed for memory
   20   57b3175      base     6_final   +17.6      0         +0.4      0      0         Slew buffer in the ECO on run 19
   20   57b3175      base     signoff   +17.6      0         +0.4      0      0         SIGNOFF OPEN: 28 pass, rtl tool row
   20   129c5ab      base     3_global  .          .         .         .      .         CI passed, 16 min 23 s on 3 cores
   21   57b3175      short    6_final   +12.3      0         +1.1      0      0         Route resumed on run 19; +4.3 before ECO
   21   57b3175      short    signoff   +12.3      0         +1.3      0      0         27 checks pass; IR VSS 2.11%; rtl open
   21   5c9a9be      base     3_global  .          .         .         .      .         CI passed, 25 min 55 s on 3 cores
   21   64445ca      base     3_global  .          .         .         .      .         CI passed, 19 min 13 s on 15 cores
   21   e8223c5      base     3_global  .          .         .         .      .         CI passed, 20 min 41 s on 15 cores
   22   2233de5      base     6_final   +17.6      0         +0.4      0      0         Clean clone, both outlines; equals run 20
   22   2233de5      base     signoff   +17.6      0         +0.4      0      0         SIGNOFF OPEN: 28 pass, rtl tool row
   22   2233de5      short    5_route   -2.0       -3.7      +0.4      0      0         Extracted before the ECO; DRT 1 h 14 min
   22   2233de5      short    5_eco     +15.5      0         +0.4      .      .         Stopped: 43 slew buffers on one net
   22   29c94cc      base     3_global  .          .         .         .      .         CI passed, 20 min 45 s on 3 cores
   23   29c94cc      short    4_cts     +1.4       0         +7.8      .      .         Scratch: SRAM on strap, gate fed earlier
   23   f132c33      short    6_final   +15.3      0         +0.4      0      0         ECO slew group on run 22's route
   23   bf43e9f      base     3_global  .          .         .         .      .         CI passed, 15 min 44 s on 12 cores
   23   d8c779a      base     3_global  .          .         .         .      .         CI passed, 14 min 6 s on 12 cores
   24   0c8213a      short    5_eco     +15.5      0         +0.4      .      .         Trial on run 22: 3 rounds, stopped at 2 nets
   24   8170225      short    6_final   +15.3      0         +0.4      0      0         Sign-off's hold sessions; 4th round clean
   24   8170225      short    signoff   +15.3      0         +0.4      .      0         --only slack etc.: pass; SS hold +9.2
   24   2f0ac85      base     3_global  .          .         .         .      .         CI passed, 19 min 50 s on 3 cores
   25   8170225      base     5_route   +9.7       0         -5.4      0      0         Clean clone; ECO stopped on its round rule
   25   f201bca      base     6_final   +17.6      0         +0.4      0      0         Went on at the ECO; equals run 22
   25   f201bca      base     signoff   +17.6      0         +0.4      0      0         SIGNOFF OPEN: 28 pass, rtl tool row
   25   f201bca      short    5_route   -7.5       -13.7     -24.3     0      0         Extracted; SRAM on the VSS strap
   25   f201bca      short    6_final   +21.6      0         +0.2      0      0         92 SLVT, 25 hold cells, 4 ECO checks
   25   f201bca      short    signoff   +21.6      0         +0.2      0      0         SIGNOFF FAIL: SS hold -0.42 on scan_in[5]
   25   90423ad      base     3_global  .          .         .         .      .         CI passed, 15 min 44 s on 12 cores
   25   9629400      base     3_global  .          .         .         .      .         CI passed, 17 min 15 s on 3 cores
   26   7b9dfcc      short    signoff   +21.6      0         +3.2      .      0         Margin ECO trial on run 25's route, --only
   26   7b9dfcc      base     5_eco     .          .         .         .      .         Trial on run 25's route: killed for memory
   26   7b9dfcc      base     3_global  .          .         .         .      .         CI passed, 16 min on 3 cores
   26   7b9dfcc      base     5_route   +9.7       0         -5.4      0      0         Clean clone, both outlines, one make
   26   7b9dfcc      base     6_final   +17.6      0         +3.1      0      0         8 hold cells under the 3 ps margin
   26   7b9dfcc      base     signoff   +17.6      0         +3.1      0      0         SIGNOFF OPEN: 28 pass, rtl tool row
   26   7b9dfcc      short    5_route   -0.7       -0.7      -25.1     0      0         Extracted before the ECO; DRT 1 h 13 min
   26   7b9dfcc      short    6_final   +14.9      0         -0.2      0      0         66 SLVT, 42 hold cells, 2 ECO checks
   26   7b9dfcc      short    signoff   +14.9      0         +2.9      0      0         SIGNOFF OPEN: 28 pass, rtl tool row
   26   fead63d      base     3_global  .          .         .         .      .         CI passed, 13 min 50 s on 15 cores
   27   834cb84      base     4_tree    -95.6      -1,568.4  -64.2     .      .         A: 11 port registers out at SS (estimate)
   27   3beeba5      base     4_cts     +1.9       0         +8.0      .      .         B: 5 port leaves at the registers' centre
   27   3beeba5      base     5_route   -1.0       -1.4      -1.9      0      0         B: extracted before the ECO; DRT 1 h 11
   27   3beeba5      base     6_final   +11.8      0         +3.2      0      0         B: 6 hold cells from the corner sessions
   27   3beeba5      base     signoff   +11.8      0         +3.2      0      0         B: SIGNOFF OPEN, rtl row; port window pass
   27   08a845b      base     4_cts     +1.9       0         +8.0      .      .         C: leaves at their feed, none out (estimate)
   27   9df2012      short    4_tree    .          .         .         .      .         Short tree on B's netlist: none out (estimate)
   27   9df2012      base     3_global  .          .         .         .      .         CI passed, 18 min on 4 cores beside run C
   27   74942f6      short    4_tree    .          .         .         .      .         B's leaves on the short tree: none out (estimate)
   27   74942f6      base     3_global  .          .         .         .      .         CI passed, 19 min on 7 cores beside a trial
   28   8f7b875      base     4_tree    -95.6      -1,568.4  -78.1     .      .         Clean clone; 5 port leaves, none out
   28   8f7b875      base     6_final   +11.8      0         +3.2      0      0         Equals trial B of record 27; 6 hold cells
   28   8f7b875      base     signoff   +11.8      0         +3.2      0      0         SIGNOFF OPEN, rtl row; own checks pass
   28   8f7b875      short    4_tree    -85.6      -2,402.3  -49.0     .      .         4 port leaves, none out (estimate)
   28   8f7b875      short    5_route   +0.8       0         -9.2      0      0         Extracted; port window passes
   28   8f7b875      short    5_eco     +12.4      0         -2.2      0      .         Stopped: 2 markers after 8 route checks
   28   b76c227      base     3_global  .          .         .         .      .         CI passed, 19 min on 14 cores
   28   3b25c0a      base     3_global  .          .         .         .      .         CI passed, 18 min on 14 cores
   29   59d42b0      short    5_eco     +12.4      0         -2.2      0      .         Trial A on run 28's route: M2 guards fail
   29   ff99f6c      short    5_eco     +12.4      0         -2.2      0      0         Trial B on run 28's route: clean, 5 rounds
   29   ff99f6c      base     6_final   +11.8      0         +3.2      0      0         Clean clone; equals run 28; ECO 1 marker
   29   ff99f6c      base     signoff   +11.8      0         +3.2      0      0         SIGNOFF OPEN, rtl row; own checks pass
   29   ff99f6c      short    5_eco     +12.4      0         -2.2      0      .         As trial B; stopped after 5 route checks
   29   d53f435      base     3_global  .          .         .         .      .         CI passed, 28 min on 3 cores beside run 29
   30   556d351      base     4_tree    .          .         .         .      .         Started 15:26, stopped 15:48 for the tests
   30   ef4573b      base     3_place   +95.5      0         -14.0     .      .         Restart; stages taken over by content stamps
   30   ef4573b      base     4_tree    -65.4      -1,425.1  -48.8     .      .         2 port leaves; 2 scan inputs out (+37.2 est)
   30   ef4573b      base     5_route   +7.9       0         -8.8      0      0         DRT 1 h 13 min, 5 passes, 32.5 GB
   30   ef4573b      base     6_final   +10.5      0         +3.1      0      0         ECO: 4 delay cells, 3 slew buffers, 3 checks
   30   ef4573b      base     signoff   +10.5      0         +3.1      0      0         SIGNOFF PASS; window +31.4 at SS, rtl_synth
   30   ef4573b      short    4_tree    -169.4     -1,095.7  -55.8     .      .         7 port leaves, none out on the estimate
   30   ef4573b      short    5_route   +6.0       0         -7.9      0      0         DRT 1 h 4 min, 6 passes, 31.4 GB
   30   ef4573b      short    6_final   +23.4      0         +2.7      0      0         ECO: 18 SLVT, 6 delay cells, 3 checks
   30   ef4573b      short    signoff   +23.4      0         +2.7      0      0         SIGNOFF FAIL: clock slew 61.9 ps on 4 pins
   30   ef4573b      base     3_global  .          .         .         .      .         CI passed, 19 min on 3 cores beside run 30
   30   49e7a32      base     3_global  .          .         .         .      .         CI passed, 17 min on 12 cores
   31   working      base     4_tree    .          .         .         .      .         Trial on run 30's placement: no leaf needed
   31   working      short    4_tree    .          .         .         .      .         Trial on run 30's: 7 leaves, 70.0 to 24.9 est
   31   working      short    6_final   +15.7      0         +2.1      0      0         Trial ECO on run 30's route: clock slew 48.9
   31   00df413      base     3_global  .          .         .         .      .         CI passed, 25 min on 3 cores beside run 31
   31   00df413      base     4_tree    -65.4      -428.1    -48.8     .      .         Chain ends within 25 ps; no port leaf
   31   00df413      base     5_route   +11.4      0         -5.8      0      0         DRT 1 h 24 min, 7 passes, 32.8 GB
   31   00df413      base     6_final   +12.1      0         +3.1      0      0         ECO: 41 SLVT, 4 delay cells, 2 slew buffers
   31   00df413      base     signoff   +12.1      0         +3.1      0      0         SIGNOFF FAIL on rtl alone (tool row)
   31   00df413      short    4_tree    -19.8      -109.2    -44.8     .      .         Chain 0 tail swapped; 2 port leaves, none out
   31   00df413      short    5_route   +8.4       0         +2.9      0      0         DRT 1 h 28 min, 8 passes, 31.9 GB
   31   00df413      short    6_final   +16.4      0         +3.2      0      0         ECO: 31 SLVT, 4 delay cells, 2 checks
   31   00df413      short    signoff   +16.4      0         +3.2      0      0         FAIL: rtl (tool) and stale slew row; window FF
   31   673ecbc      base     3_global  .          .         .         .      .         CI passed, 26 min on 3 cores beside run 31
   31   d924f7b      base     3_global  .          .         .         .      .         CI passed, 24 min on 12 cores
   32   working      short    6_final   +16.4      0         +3.2      0      0         Trial ECO on run 31's route: window FF 27.5
   32   working      base     5_eco     +12.1      0         +0.6      .      .         Trial ECO on run 31's route: no swap, same odb
   32   2db148d      base     3_global  .          .         .         .      .         CI passed, 27 min on 3 cores beside run 32
   32   2db148d      base     6_final   +12.1      0         +3.1      0      0         ECO wrote run 31's database again
   32   2db148d      base     signoff   +12.1      0         +3.1      0      0         SIGNOFF OPEN, rtl row; own checks but rtl_synth
   32   2db148d      short    6_final   +16.4      0         +3.2      0      0         ECO: done_toggle's leaf to SLVT, 31.8 to 27.5
   32   2db148d      short    signoff   +16.4      0         +3.2      0      0         SIGNOFF OPEN, rtl row; every own check passes
   32   working      base     5_eco     .          .         .         .      .         Trial, aim 20 ps: 10 leaves SLVT, 3 RVT, kept
   32   working      short    5_eco     .          .         .         .      .         Trial, aim 12 ps: 21 swaps kept, 29 to 11 out
   ===  ===========  =======  ========  =========  ========  ========  =====  ========  ==========================================
