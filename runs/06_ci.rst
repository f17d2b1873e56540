..
   ===========================================================================
   06_ci.rst : continuous integration from clean clones
   ===========================================================================

=================================================
Run 06, Continuous Integration from Clean Clones
=================================================

1. Runs
=======

``.ci/run`` was run from a fresh clone with an empty home folder, pinned to
eight cores, once for each commit below. It runs ``make ci``: lint, the model
check, the four-state reset check, ``signoff run --only
lock,design,bench,coverage,mutants``, synthesis, floorplan, global placement with
scan stitching, ``signoff run --early`` and the floorplan check. The lock check
is N/A in a clone outside the project folder.

.. table:: CI runs

   ========  ============  ============  ==================================================
   Commit    Result        Time          Note
   ========  ============  ============  ==================================================
   ddba629   failed        20 min 53 s   Floorplan check on the global placement; 4 cores
   62bc1a2   passed        19 min 20 s
   71d20c9   passed        22 min 9 s    Another placement run shared the machine
   fe3b251   passed        22 min 4 s
   ========  ============  ============  ==================================================

2. Failure and fix
==================

On ``ddba629`` every sign-off group passed, including the early run (lock,
placement, exceptions, constrained, sdc), but the floorplan check failed on the
global placement:

.. code-block:: text

   FAIL  73 cells inside the keep-out of u_input_queue.u_high.u_macro (first: _068780_)
   FAIL  40 cells inside the keep-out of u_table_builder.u_build.u_macro (first: _069166_)
   ...
   floorplan check FAILED: 9 fault(s)

Global placement leaves cells overlapping the macro halos until they are
legalized, and CI stopped before the detailed placement that would move them.
The global stage now ends with ``detailed_placement`` before the chains are
stitched (``62bc1a2``). The check then passed, on the global placement of CI
and on the placed databases of both outlines (run 04).

In the same runs, mutants took 211 s on four cores and 135 s on eight. The
early sign-off passed with the scan ports budgeted in mode ``func``.

Later, ``.ci/run`` passed from a clean clone of ``e79c725`` with an empty home
folder in 18 min 4 s (``time``: real 18m3.7s), on seven cores (``taskset -c
0-6``) while detailed routing of run 08 ran on the other eight. That commit
adds the power source check (``make power-sources-check``) and the idle power
check on its hand-written bad input (``make check-idle-bad``) to CI.
