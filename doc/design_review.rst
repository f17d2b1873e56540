..
   ===========================================================================
   design_review.rst : faults found in the plan and their cover
   ===========================================================================

==================================
GDeflate Front End, Design Review
==================================

1. Result
=========

The plan was reviewed against the requirements by working concrete cases through
it. Each fault below was shown by a failing case. The table gives the case, its
severity, the fix now in the specification, and the test or run that covers it.
Bench runs are named by their plusargs.

.. table:: Review findings

   =====  ========  ================================================  ================================================  ===========================================
   No.    Severity  Failing case                                      Fix                                               Covered by
   =====  ========  ================================================  ================================================  ===========================================
   R1     serious   Both resets from a random state with no tile      Unit clock gates are held open while their        Bench ``test=reset_core``, ``test=reset_cfg``,
                    active: closed unit gates keep the synchronous    domain's synchronized reset is asserted; the      ``test=reset_start``, ``test=reset_done``,
                    reset from the queue, slots and output            minimum reset length includes the gate            ``test=reset_sweep`` and ``test=reset_random``,
                    registers, and ``m_sym_valid`` rises with                                                           each from random registers; ``make xcheck``;
                    random data after release                                                                           gate-level runs of sign-off (run 10)
   R2     serious   ``rst_cfg_n`` alone after a finished tile         During either reset the cfg end of the start      Bench ``test=reset_cfg``, ``test=reset_core``
                    returns the start toggle to 0 while the core      handshake takes the core end's state, which a     (START during core reset), ``test=reset_done``,
                    copy stays 1, so an unwritten tile starts;        core reset clears; each synchronized reset is     ``test=reset_start``, ``test=reset_sweep`` (every
                    ``rst_core_n`` alone repeats the last start       retimed into the other domain; a start during     cycle of both handshakes) and ``test=reset_random``
                                                                      core reset gets SLVERR
   R3     serious   ``m_sym_ready`` registered at the pin: ready      The three ready inputs drive their output         Bench ``test=random`` and ``test=control``; port budget of
                    1, 1, 0, 1, 1 loses one group and repeats         registers' load enables directly; a registered    ``m_sym_ready`` in signoff timing
                    another; ``bready`` and ``rready`` repeat a       copy of ``m_sym_ready`` feeds the credits
                    response the same way
   R4     serious   Issue waited for 32 words in the window, so it    Issue tests queue occupancy, counting the SRAM,   Bench ``test=workload`` figure;
                    stopped far too often, and after the last beat    or the tile-end mark within it; zeros past the    ``test=errors`` (truncation, last tile
                    of the last tile no group could issue             mark, truncation error if decoded                 with no beat after it)
   R5     serious   Ready held low at tile end: the output gate       The output gate stays open, and ``idle`` low,     Bench ``test=control``: ready low across the tile end
                    closes with ``m_sym_valid`` at 1 and the beat     until the output queue is empty and
                    is taken every cycle; ``idle`` rises early        ``m_sym_valid`` is 0
   R6     serious   End-of-block in lane 13 found at D1: lane 0 is    The header is read only after the end-of-block    Bench ``test=blocks``: end-of-block in
                    still in D2, so a header read then parses the     group's D3 and the tail pass have written back    lanes 0, 7, 8, 15, 16, 23, 24 and 31
                    old code and a lane 0 refill steals words         and the cancelled groups have drained
   R7     serious   Two stacked queue SRAMs (93.6 um) do not fit      Both outlines are drawn from the start; the       Floorplan check script on both outlines
                    under 0.93 H of a small frozen outline            queue SRAMs stack from the south edge only where
                                                                      0.93 H allows, else sit side by side
   R8     minor     The build SRAM north of a four-high slot column   Build and code-length SRAMs use an x range that   Floorplan check script: every macro below
                    reaches above the strip line                      no slot column uses                               the strip line
   R9     minor     ``SLOTS = 16`` gives a 2-cycle loop with D0       ``SLOTS`` is 4 or 8, checked at elaboration       Lint run with ``SLOTS = 16`` in CI
                    reading before D3 writes
   R10    minor     The decode-phase figure leaves out header,        The bench also prints                             Bench ``test=workload``
                    build and copy time                               ``tile_symbols_per_cycle``; the overhead is
                                                                      reported
   R11    minor     One bubble in 80 cycles gives exactly 7.90, not   The goal allows one bubble in 80 cycles and no    None needed
                    less                                              more
   R12    serious   A lane decodes one symbol a pass, so the          One tail pass after end-of-block decodes every    Bench ``test=blocks``: owed distances at
                    distance of a length is due in the lane's next    owed distance with the old tables before the      end-of-block; model self-check rebuilds the
                    pass; with end-of-block in lane 5, lanes 0 to 4   next header                                       bytes of every good tile
                    and lanes 6 to 31 still owe distances, and the
                    next header would read them as a block type
   R13    serious   Beats that arrive before a tile's start are       The input queue's gate opens while the stream     Bench ``test=starve``, last phase: 13 tiles
                    handed over to a clock-gated queue and lost       input holds a beat; a beat is handed over only    whose beats arrive before START
                                                                      in a cycle in which the queue is clocked
   R14    serious   A legal block with no distance codes, or one      A distance code with no codes, or one code of     Bench ``test=blocks``: both kinds of block;
                    distance code of length 1, fails a plain          length 1, is legal; an unassigned code is an
                    completeness check                                error only when a lane meets it                   ``test=errors``: unassigned codes met
   R15    serious   After an error nothing removes the rest of the    After the data's end or an error, the block       Bench ``test=errors``: a long tile with an
                    failed tile, so the next tile starts inside it    discards beats through ``tlast`` before the       early error; every failing tile is followed
                                                                      marker and before another tile can start          by a good one
   R16    minor     The fakeram macros have no write mask, so a       Each code length's run of entries starts at a     Bench ``test=blocks`` and
                    sorted list packed four entries a word needs      multiple of four; 512 entries hold the padded     ``test=workload``: every decoded symbol
                    read-modify-write where runs share a word         lists                                             compared with the model
   R17    minor     A stored block aligns to a byte of the original   ``LEN`` and ``NLEN`` follow ``BTYPE`` with no     Bench ``test=blocks``: stored blocks
                    stream, which has no meaning once bits are        padding; the bytes go one to a lane per pass
                    spread over lanes
   R18    minor     Core events of one ``clk_core`` cycle are missed  Counters are kept in the core domain and read     Bench ``test=control``: counters against
                    by a ``clk_cfg`` sampler every other cycle        as held values                                    the model's totals
   R19    minor     A second ``START`` accepted before the core has   ``STATUS.busy`` includes a start still pending    Bench ``test=control``: ``START`` while busy
                    acknowledged the first starts two tiles           in the handshake, and such a write gets SLVERR
   R20    serious   A ``START`` written after a cfg reset alone,      busy is ``start_toggle`` against the recorded     Bench ``test=reset_cfg``: ``START`` 30
                    while the core still runs a tile, is accepted:    completion, and during either reset the cfg end   cycles after a minimum cfg reset 300 cycles
                    the reset cleared busy, and the core starts the   of the handshake takes the core end's toggles,    into the longest tile of the case, with
                    next tile behind the one running                  so busy holds until the tile is recorded          ready at 30%
   R21    serious   A tile that fails after such a ``START`` is       No start reaches the core before the record       Bench ``test=errors``: the same sequence on
                    recorded as done without error: the core clears   (R20), so the outcome stays put until it is       a tile cut at three quarters of its beats,
                    the tile's outcome when the ``START`` reaches     sampled                                           then ``IRQ_STATUS`` and ``ERROR_CAUSE``
                    it, before the cfg side samples it
   R22    minor     ``BLOCK_COUNT`` counts a stored block whose last  The first error clears the pending block count    Bench ``test=blocks`` and ``test=errors``:
                    pass was issued but which a truncation cuts                                                         ``BLOCK_COUNT`` after every tile; stored
                    short in a group still in flight                                                                    blocks of 280 and 289 bytes, five beats sent
   =====  ========  ================================================  ================================================  ===========================================

2. Reset tests
==============

The bench runs below test the resets of section 6.2 of the specification. Every
minimum-length reset is held for 16 ``clk_core`` cycles (20 ns), from the
bench's ``RESET_CFG_CYCLES`` of 8, so that exactly 8 ``clk_cfg`` edges see the
pin low. During every reset the bench checks that ``s_axis_tready`` and
``m_sym_valid`` are 0 from the fourth ``clk_core`` edge of a core reset, that
every AXI4-Lite ready and valid output is 0 from the fourth ``clk_cfg`` edge of a
cfg reset, and that ``irq`` and ``idle`` are 0 once the reset has reached
``clk_cfg``.

.. table:: Reset tests

   ==============================  ==============================  ===================================================================
   Item                            Bench run                       Checks
   ==============================  ==============================  ===================================================================
   Core reset alone, mid-traffic   ``test=reset_core``,            Reset after a third of a tile's symbol beats, long and minimum,
                                   ``test=reset_random``           with random ready. ``STATUS`` reads core in reset, counters read 0
                                                                   and ``START`` gets SLVERR during the reset. No beat of the
                                                                   abandoned tile follows, and the next tile decodes exactly
   Cfg reset alone, mid-traffic    ``test=reset_cfg``,             Minimum reset after two symbol beats. A read offered during the
                                   ``test=reset_random``,          reset returns ``CONTROL`` at 0, and the tile runs to its end and
                                   ``test=reset_start``            is recorded. A register access or ``START`` in flight at the reset
                                                                   ends, and the next tile decodes exactly
   First cycle after release       ``test=reset_sweep``,           A read offered in the first ``clk_cfg`` cycle after release
                                   ``test=reset_random``,          returns ``CONTROL`` at 0 (cfg or both), ``ID`` (both) or
                                   ``test=reset_core``,            ``STATUS.busy`` at 0 (core alone). After a core reset, a beat
                                   ``test=reset_cfg``              offered on ``s_axis`` in the first cycle is taken by the fourth
                                                                   ``clk_core`` edge. The start sweep also writes ``START`` in the
                                                                   first cycle after release
   Minimum length, each alone and  ``test=reset_sweep``,           Reset values of every register and the counters, then a tile
   both together                   ``test=reset_random``           against the model. ``test=reset_random`` resets a random domain
                                                                   at a random cycle of a tile in each of 40 rounds
   Random start state              All six reset runs              Registers start random (``+verilator+rand+reset+2`` in the
                                                                   sign-off build, own seed for each run) and the inputs are random
                                                                   for 24 ``clk_cfg`` cycles. The first resets are of minimum
                                                                   length, core first (``test=reset_core``), cfg first
                                                                   (``test=reset_cfg``), both together (``test=reset_start``,
                                                                   ``test=reset_done``, ``test=reset_sweep``) or in a drawn order
                                                                   (``test=reset_random``). No symbol beat may follow the core
                                                                   release, and the ``ID`` read in the first cycle after the last
                                                                   release and every reset value are checked
   Start transfer, every cycle     ``test=reset_sweep``,           Assertion at every ``clk_core`` cycle from 16 before to 12 after
                                   ``test=reset_start``            the ``START`` request, so release from the request to 28 after, for
                                                                   each reset alone and both. A start accepted after release runs,
                                                                   one accepted before a core release never runs, and across a cfg
                                                                   reset alone a start runs whole or not at all
   Completion transfer, every      ``test=reset_sweep``,           Assertion at every ``clk_core`` cycle from 4 before (30 for cfg
   cycle                           ``test=reset_done``             alone) to 16 after the marker is released, for each reset alone
                                                                   and both. A cfg reset drops a completion before its release and
                                                                   records one more than 10 ``clk_core`` cycles after it. A core
                                                                   reset alone keeps the record from one offset on
   ==============================  ==============================  ===================================================================

Register contents are random only at power-up, one draw for the seed of each
run. The later minimum-length resets start from the state left by the preceding
tile. For a core reset, alone or with the cfg reset, only the assertion is swept
across the completion transfer. The reset clears the core end of that transfer
and no tile can end while it is asserted, so no completion is in flight at the
release. ``make xcheck`` applies both resets together at the minimum length from
unknown register values in four-state simulation and checks that no control
output is unknown after them.
