..
   ===========================================================================
   specification.rst : GDeflate front end datasheet
   ===========================================================================

=====================================
GDeflate Front End, gdeflate_frontend
=====================================

1. Design
=========

The block decodes GDeflate tiles for one decompression engine of the GPU's copy
engine cluster. Compressed tile data arrives over a 512-bit AXI4-Stream from the
fetch unit on the west edge. Each tile's bitstream is split across 32 lanes. The
block decodes the Deflate block headers, builds the Huffman tables of each block
and sends up to ``SLOTS`` decoded symbols per cycle to the LZ77 back end on the
east edge. Software starts tiles and reads status and counters over AXI4-Lite on
the north edge.

The design is one flat level, ``gdeflate_frontend``, in ASAP7 at 800 MHz. Its
sizing parameter ``SLOTS`` is the number of lanes served per cycle. It is 8, and
4 is the accepted fallback. No other value is legal, because groups must be full
and the lane loop needs ``32 / SLOTS`` cycles of at least 4. Elaboration stops
with an error for any other value.

Ports and registers are specified in the interface document. This document
specifies the stream format, the decoder's behaviour, the pipeline, memories,
clocks, resets and the physical plan.

2. Stream format
================

2.1 Words and beats
-------------------

A tile is a whole number of 512-bit beats, the last of which carries ``tlast``.
Beat ``b`` of a tile holds the 32-bit stream words ``16b`` to ``16b + 15``. Word
``k`` of a beat is ``tdata[32k+31:32k]``. Words are numbered from 0 at the first
beat of the tile. The next tile begins with the beat after ``tlast``.

2.2 Lanes
---------

The tile's Deflate data is carried in 32 lane bitstreams. A lane's bitstream is
the concatenation of the stream words that the lane takes, in the order taken,
each word read from bit 0 upward. Every lane keeps a reservoir of up to 64 bits.
Bit 0 of the reservoir is the lane's next bit. A word taken by a lane holding
``n`` bits is placed at reservoir bits ``n`` to ``n + 31``.

Stream words are taken by lanes in a single global order, so the word that a lane
takes is always the lowest-numbered word of the tile that no lane has taken.
Words are taken only by the refill rule below:

* After every consumption by a lane, if the lane holds fewer than 32 bits, it
  takes the next stream word. One consumption never exceeds 32 bits, so a lane
  holds 32 to 63 bits whenever it is about to consume.

Lanes consume in passes. In a pass, lanes act in ascending order, 0 to 31, and
each lane's refill, if any, happens before the next lane acts. A lane that does
not consume in a pass takes no word.

2.3 Codes and fields
--------------------

Fields are read as in Deflate (RFC 1951, section 3.1.1). An integer field of
``n`` bits is read least significant bit first. A Huffman code is read most
significant bit first. All Huffman codes are canonical, built from code lengths
as in RFC 1951, section 3.2.2, with a longest code of 15 bits.

2.4 Tile sequence
-----------------

A tile is decoded in the following order:

1. Fill pass. Every lane takes one word (lane ``l`` takes word ``l``), so every
   lane holds 32 bits.
2. Block header, read from lane 0 alone (section 2.5).
3. Block body: decode passes for a compressed block (section 2.6), or stored
   passes for a stored block (section 2.8).
4. For a compressed block, one tail pass (section 2.7).
5. If the block's ``BFINAL`` bit was 0, the next block follows from step 2.
   Otherwise the tile's data ends.

After the tile's data ends, the rest of the tile's beats, through the beat with
``tlast``, are discarded. Any bits left in the lanes are discarded too.

2.5 Block header
----------------

The header is read from lane 0 only, after every earlier pass has completed. It
is the Deflate block header of RFC 1951, section 3.2.3 to 3.2.7, with one change
for stored blocks:

* ``BFINAL`` (1 bit) and ``BTYPE`` (2 bits).
* ``BTYPE`` 0, stored: ``LEN`` (16 bits) and ``NLEN`` (16 bits) follow at once.
  There is no padding to a byte boundary.
* ``BTYPE`` 1, fixed codes: nothing more. The code lengths are those of RFC 1951,
  section 3.2.6, for all 288 literal/length and all 32 distance symbols.
* ``BTYPE`` 2, dynamic codes: ``HLIT`` (5), ``HDIST`` (5), ``HCLEN`` (4), then
  ``HCLEN + 4`` code-length code lengths of 3 bits in the order 16, 17, 18, 0, 8,
  7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15, then ``HLIT + 257`` and
  ``HDIST + 1`` code lengths coded with the code-length code, as one sequence in
  which a repeat may cross from one alphabet into the other.
* ``BTYPE`` 3 is an error.

Lane 0 follows the refill rule of section 2.2 after each field, and after each
code-length symbol with its extra bits. No field or symbol is longer than 32 bits,
so the words that lane 0 takes depend only on the number of header bits.

2.6 Decode passes
-----------------

Each lane has an alphabet state, literal/length or distance. It is
literal/length at the start of a block. In a decode pass every lane decodes one
symbol of its alphabet:

* A literal (0 to 255) leaves the state at literal/length.
* A length (257 to 285) is followed by its extra bits (RFC 1951, section 3.2.5),
  and sets the state to distance. The distance of that match is the lane's next
  symbol, in its next pass.
* A distance (0 to 29) is followed by its extra bits, and sets the state back to
  literal/length.
* End-of-block (256) ends the block's decode passes. Lanes after it in the same
  pass do nothing in that pass, whatever their state.

A lane consumes the code's bits and its extra bits in one consumption (at most
15 + 13 = 28 bits), and then refills by the rule of section 2.2.

In the back end's view, the block's literal/length symbols are in the order
(pass, lane), and each length's distance is the symbol that the same lane
decodes in its next pass.

2.7 Tail pass
-------------

After the pass with end-of-block, one tail pass decodes the distances that are
still owed. Each lane whose state is distance decodes one distance, with the
block's distance code, in ascending lane order, and refills. Other lanes do
nothing. After the tail pass every lane is in the literal/length state. The tail
pass takes place even when no distance is owed, and then consumes nothing.

2.8 Stored blocks
-----------------

The ``LEN`` bytes of a stored block are carried eight bits at a time. In stored
pass ``p``, lane ``l`` consumes byte ``32p + l`` if that byte exists, and
refills. The byte is delivered as a literal. A stored block has no end-of-block
symbol and no tail pass. The next header follows in lane 0.

2.9 End of the data
-------------------

No lane takes a word from past the tile's last beat. A lane whose refill would
pass the end takes 32 zero bits instead, and the lane records that these bits
are not part of the tile. Consuming such a bit, in a decode, stored or header
read, is a truncation error. Looking at such bits without consuming them (the
15-bit code window) is not an error.

2.10 Errors
-----------

Decoding stops at the first error in the order of section 2.4. The causes, with
the codes that the block reports, are listed below.

.. table:: Error causes

   ====  ======================  ======================================================
   Code  Name                    Condition
   ====  ======================  ======================================================
   1     over-subscribed code    The code-length, literal/length or distance code has
                                 more codes than its lengths allow.
   2     incomplete code         The code-length or literal/length code leaves codes
                                 unused, or the distance code does so other than in the
                                 two legal cases below.
   3     invalid symbol          A lane meets a code that is not assigned, or decodes
                                 literal/length 286 or 287 or distance 30 or 31.
   4     bad block type          ``BTYPE`` is 3.
   5     stored length mismatch  ``NLEN`` is not the ones' complement of ``LEN``.
   6     truncation              A bit from past the tile's last beat is consumed.
   7     bad code lengths        ``HLIT`` over 29 or ``HDIST`` over 29, judged when the
                                 field is read, a repeat code 16 with no previous
                                 length, a repeat past the end of the sequence, or a
                                 literal/length code without an end-of-block code.
   ====  ======================  ======================================================

A distance code with no codes at all, or with exactly one code of length 1, is
legal (RFC 1951, section 3.2.7). A literal/length code with exactly one code of
length 1 is legal as well. In those cases a lane that meets an unassigned code
reports an invalid symbol.

Where one symbol meets two conditions, truncation is reported, because the
symbol's bits are consumed before it is judged. An unassigned code consumes
nothing, so it is reported as an invalid symbol even where the 15-bit window
lies past the end. The table checks are made in this order: literal/length
over-subscribed, literal/length without end-of-block, literal/length
incomplete, distance over-subscribed, distance incomplete. The code-length code
is checked when its lengths have been read, before any code length is decoded.

Symbols decoded before the error, in the order of section 3.1, are delivered.
The symbol in error and everything after it are not.

3. Output
=========

3.1 Beats
---------

Symbols leave in beats of ``SLOTS`` slots. A decode, tail or stored pass is
issued as ``32 / SLOTS`` groups in ascending order, group ``g`` holding lanes
``g * SLOTS`` to ``g * SLOTS + SLOTS - 1``. Lane ``l`` is carried in slot
``l % SLOTS``. Each issued group that delivers at least one symbol produces one
beat, in issue order. A slot whose lane delivers nothing has its valid bit at 0.

3.2 Slot fields
---------------

Each slot carries a valid bit, the lane number, the 9-bit symbol, the alphabet
(0 literal/length, 1 distance), the extra bits as an integer (zero for literals
and end-of-block), and the end-of-tile and error marks. Every field of a slot
whose valid bit is 0 is zero.

3.3 End-of-tile mark
--------------------

Every tile that is started ends with one marker beat, after all of its symbol
beats and after its beats through ``tlast`` have been taken from the stream.
Only slot 0 of the marker is valid. Its end-of-tile mark is 1, its error mark is
1 if the tile failed, and its symbol field holds the error code of section 2.10
(0 for a tile without error). Its lane, alphabet and extra fields are 0. No
symbol beat carries either mark.

4. Decoder operation
====================

4.1 Tiles
---------

A tile is started by a write to the ``START`` register. The block then takes the
beat at the head of the input queue as the tile's first beat. Beats may arrive
before the start: the queue accepts them whenever it has room, with or without a
tile active. A start written while a tile is active, or while the core domain is
in reset, is refused with an SLVERR response and has no effect.

A tile ends in one of two ways: its data ends (section 2.4) or an error stops it
(section 2.10). In both cases the block takes and discards beats through the
tile's ``tlast`` beat, then sends the marker beat, then reports the tile in the
status registers and raises the interrupt if enabled. Only then can another tile
start.

4.2 Lane pipeline
-----------------

Lane ``l`` belongs to group ``l / SLOTS`` and is served by slot ``l % SLOTS``.
One group is issued per cycle, so a full pass takes ``32 / SLOTS`` cycles, and a
lane's loop closes in that many cycles. The stages of one group are listed below.

.. table:: Lane pipeline stages

   =====  ==========================================================================
   Stage  Work
   =====  ==========================================================================
   D0     Take the lane's next 15 bits in code order, compare them with the 15
          length limits of the lane's alphabet and, in parallel, form the 15
          candidate table indices. Select one into the table address.
   D1     Table read, entry select, symbol and extra count, consumed length;
          end-of-block, unassigned-code and invalid-symbol detection.
   D2     Shift the reservoir by the consumed length, extract the extra bits,
          raise the refill request if fewer than 32 bits remain.
   D3     Grant the group's refill words in ascending lane order, update the word
          pointer for the next group, and shift each granted word in above the
          lane's remaining bits. The reservoir is written back.
   =====  ==========================================================================

Grants and the word pointer for the next group close in one cycle, in D3. The
lane's D0 of its next pass reads the reservoir that its D3 wrote, ``32 / SLOTS``
cycles later.

The lanes of the group to be issued next are selected one cycle ahead of D0.
Each slot registers the lane's low 15 reservoir bits, its bit counts and its
alphabet, taking the value that is written back in that cycle where the lane is
in D3 or in a header load. D0 therefore starts from registers.

Stored passes use the same stages. D0 takes 8 bits as the literal and bypasses
the compare and the table. Fill passes use D3 alone: every lane requests a word.

4.3 Issue rule
--------------

A group is issued only when all of the following hold:

* the output queue has room for every group in flight and this one;
* the decode tables and limit registers are valid for the block;
* the input queue holds at least 32 words ahead of the word pointer (the head and
  next beats and the SRAM together), or the tile's ``tlast`` beat lies within
  them.

Each group's D3 then finds all the words that it can be granted, so a group is
never stalled once issued.

At end-of-block, found in D1, the groups issued behind the end-of-block group are
cancelled, and lanes after the end-of-block lane in its group leave their
reservoirs unchanged. The tail pass is issued once the end-of-block group's D3
has written back. The next header is read from lane 0 after the tail pass's last
group has written back, so that lane 0's reservoir and the word pointer are
current. Errors found in D1 or D2 cancel in the same way.

4.4 Header decode and table build
---------------------------------

The header decoder reads lane 0's bits and takes words for lane 0 by the refill
rule. It decodes the code-length code, then the run-length coded code lengths,
and writes them into the code-length SRAM, five 4-bit lengths to a word, in
sequence order (literal/length lengths first, then distance lengths). It counts
the codes of each length for both alphabets as it goes.

The table builder computes, for each alphabet and each length ``L`` from 1 to
15, the first code, the left-justified 16-bit limit
``(first[L] + count[L]) << (15 - L)``, and the entry offset. It checks each code
for over-subscription and completeness. It writes the sorted symbol list to the
build SRAM, then copies the list into every slot's decode table and the limits
and offsets into every slot's registers.

4.5 Decode tables
-----------------

A table word holds four 16-bit entries, entry ``4w + i`` in bits ``16i + 15`` to
``16i``. An entry is ``{3'b000, extra_count[3:0], symbol[8:0]}``. The entries of
one code length form a run of consecutive entries in ascending symbol order, and
each run starts at a multiple of four. The literal/length runs come first, in
ascending length, then the distance runs. The largest literal/length list needs
288 + 15 x 3 entries of padding at most, 333, and the distance list 32 + 45, so
the 512 entries of a table hold both with room to spare.

A code ``c`` of length ``L`` reads entry ``offset[L] + c`` (modulo 512), where
``offset[L]`` is the start of the run of length ``L`` less ``first[L]``.

4.6 Per-block overhead
----------------------

The cycles between the end of one block's tail pass and the first decode issue
of the next are spent on the header, the table build and the copy. They are
measured by the workload run and reported in the README, with the whole-tile
rate ``tile_symbols_per_cycle``.

5. Throughput
=============

The workload run of the testbench prints ``FIGURE symbols_per_cycle``. For each
dynamic block of at least 4,096 symbols, with ``m_sym_ready`` held high and the
stream never empty, it counts the symbols in the beats from the block's first
symbol beat through the beat that carries its end-of-block symbol, and the clock
cycles from the first of these beats to the last, inclusive. The figure is the
sum of the symbols over the sum of the cycles. The goal at ``SLOTS = 8`` is at
least 7.9, which allows one bubble in 80 cycles and no more.

The run also prints ``FIGURE tile_symbols_per_cycle``, the symbols of whole
tiles over the cycles from each tile's start to its marker beat.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

.. table:: Clocks

   ============  ==========  ==============  =====================================
   Port          Domain      Frequency       Use
   ============  ==========  ==============  =====================================
   ``clk_core``  core        800 MHz         everything but AXI4-Lite
   ``clk_cfg``   cfg         400 MHz         AXI4-Lite, ``irq``, ``idle``
   ============  ==========  ==============  =====================================

Both clocks come from one source with rising edges aligned at the ports, so
paths between them are timed as synchronous paths. Commands from cfg to core use
a toggle and an acknowledge. Status and counters from core to cfg are sampled as
held values.

6.2 Resets
----------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins.
Each is synchronized in its own domain by two flops and is synchronous
everywhere else. Each synchronized reset is also retimed into the other domain by
two flops. While a domain's reset is asserted, every unit clock gate of that
domain is held open.

Each reset must be held low for at least 8 cycles of ``clk_cfg`` (20 ns), with
both clocks running. That covers two cycles of synchronizer, one cycle for the
clock gates to open, one cycle of synchronous reset in every register, and two
cycles of ``clk_cfg`` for the retimed copy to reach the other end of the
cross-domain handshake, with margin.

A reset of the core domain alone does the following. The tile in progress is
abandoned and no marker beat is sent for it. The input queue, the lanes, the
tables, the output queue and the counters are cleared, and ``m_sym_valid`` is 0
from the first ``clk_core`` edge of the synchronized reset. ``s_axis_tready`` is
0 during reset. The cfg end of the start handshake is cleared, a start pending
there is dropped, and ``STATUS.busy`` reads 0. After release the fetch unit must
send from the first beat of a tile.

Seen from the cfg domain, the core is in reset from the fourth ``clk_cfg`` edge
after ``rst_core_n`` falls through the third ``clk_cfg`` edge after it rises. In
that time ``START`` is refused and ``STATUS`` bit 2 reads 1. A start accepted in
the first three ``clk_cfg`` edges after the fall gets OKAY and is dropped as a
pending start, and one accepted from the fourth ``clk_cfg`` edge after the rise
runs.

A reset of the cfg domain alone clears the registers of the interface document
and the AXI4-Lite port, and holds every AXI4-Lite ready and valid output at 0.
The core end of the handshake is left as it is, and the cfg end takes its state,
so no start is created or repeated. A tile in progress continues to its end. Its
completion is not recorded if it falls within the cfg reset. Otherwise it is
recorded as for any tile, and until then ``STATUS.busy`` stays 1 and a start is
refused. ``irq`` and ``idle`` are 0 while either domain is in reset.

6.3 Modes
---------

Mode ``func`` runs both clocks at speed with ``scan_en`` at 0. Mode ``shift``
runs both clocks at 10 ns with ``scan_en`` at 1. Capture uses the functional
timing. Full scan covers every flop except the first stage of the
synchronizer of each reset pin. Chains stay within one clock domain.

7. Clock gating and idle power
==============================

Each unit's clock comes through an instantiated clock gate near the root of the
tree. Its enable is driven by the tile control while a tile is active or the
pipeline drains, and is held at 1 while its domain's reset is asserted. The
gate of the input queue is also open while the stream input holds a beat, and
the stream input hands a beat over only in a cycle in which the queue is
clocked. The gate of the symbol output stays open until its queue is empty and
``m_sym_valid`` is 0. Every gate's test enable is ``scan_en``.

With no tile active, only the root of the tree, the tile control, the stream
input, the reset synchronizers and the cfg domain are clocked. Idle power, with
clocks running and no tile, must be at most 15% of full-load standard-cell
power.

8. Memories
===========

The memories are listed below. Each is used behind a wrapper.

.. table:: Memories

   =================  ==================  =======  ==============
   Use                Macro               Count    Size (um)
   =================  ==================  =======  ==============
   input queue        fakeram7_64x256     2        33.25 x 46.8
   decode tables      fakeram7_128x64     SLOTS    16.72 x 21.6
   build table        fakeram7_128x64     1        16.72 x 21.6
   code lengths       fakeram7_64x21      1        5.51 x 11.2
   =================  ==================  =======  ==============

The input queue holds 64 beats, the low and high halves of a beat at one address
in the two macros. It reads before it writes. The macros have a typical timing
view only and are timed with a 10% derate, so read data arrives about 240 ps
after the clock.

9. Floorplan
============

9.1 Outline
-----------

The outline is a 2:1 rectangle with its long edges north and south. The core is
inset 1.08 um on every side, and the die height is a whole number of 0.54 um
rows. Utilization is standard-cell area after scan over the core area less the
macros, and it is 43% in the base outline. The core area is therefore the macro
area plus the cell area divided by 0.43. Until RTL freeze the outline is derived
from the measured cell area at every floorplan. At freeze it is fixed in the
flow settings.

The short outline is the base outline less a full-width strip of 7% of the
height at the north edge. The strip line lies at 93% of the base height, rounded
down to a row. Every macro, with its halo, and every west, east and south pin
lies below the strip line in both outlines. North pins keep their order and x
positions and move down with the edge.

The sizes below come from run 01 (``runs/01_place_base.rst``), with the
synthesized cell area after scan of 11,026.6 um2 and the macro area of
6,424.3 um2.

.. table:: Outline sizes

   ==========================  ==================  ==================
   Figure                      Base                Short
   ==========================  ==================  ==================
   Die (um)                    257.04 x 128.52     257.04 x 119.34
   Core (um)                   254.88 x 126.36     254.88 x 117.18
   Core less macros (um2)      25,782              23,443
   Utilization at synthesis    42.8%               47.0%
   ==========================  ==================  ==================

9.2 Macros
----------

The data flows from west to east, and the macros are placed to follow it. Every
fakeram macro has its pins on its west edge, so a macro in orientation ``MY``
faces its pins east and one in ``R0`` faces them west. Each macro is ``FIRM``
and has a 2 um halo in which no row is cut.

.. table:: Macro placement

   ====================  ===============================================  ===========
   Macros                Place                                            Orientation
   ====================  ===============================================  ===========
   Input queue (2)       West edge, stacked from the south edge, 6 um      ``MY``
                         in from the core edge for the stream pins
   Decode tables (8)     Two columns of four, at 34% and 86% of the        west ``MY``,
                         core width, centred under the strip line, slots   east ``R0``
                         0 to 3 west and 4 to 7 east
   Build table           North centre, under the strip line                ``MY``
   Code lengths          North centre, 14 um east of the build table       ``R0``
   ====================  ===============================================  ===========

The queue macros stack only where two of them fit under the strip line with
their halos. Otherwise they are placed side by side in the south-west, facing
each other across the queue logic. The build and code-length macros lie between
the two decode columns, in an x range that no column uses. The build table
faces east and the code-length table west, so that their pins face each other
across the 14 um gap between them.

9.3 Pins
--------

Pins are placed by name on the die edge, centred on tracks (M4 on the west and
east edges, M5 on the north and south edges).

.. table:: Pin sides

   ======  =========================================================================
   Side    Pins
   ======  =========================================================================
   West    ``s_axis_*``, spread between the core's south edge and the strip line
   East    ``m_sym_*`` slot by slot from the south, with ``m_sym_ready`` in the middle
   South   ``rst_core_n``, ``clk_core``, ``clk_cfg`` and ``rst_cfg_n`` at the centre
   North   ``scan_*`` over 10% to 30% of the core width, ``s_axil_*``, ``irq`` and
           ``idle`` over 62% to 84%
   ======  =========================================================================

10. Power grid
==============

The grid has one supply pair, ``VDD`` and ``VSS``. The block's supply pins are
its M7 straps. M8 and M9 belong to the top, and signals are routed on M1 to M7.

.. table:: Grid layers

   =====  ==========  ============  ==========  ==================================
   Layer  Width (um)  Spacing (um)  Pitch (um)  Use
   =====  ==========  ============  ==========  ==================================
   M1     0.018       .             0.54        Rails on the cell rows
   M2     0.018       .             0.54        Rails on the cell rows
   M5     0.120       0.072         5.4         Vertical straps
   M6     0.288       0.096         5.4         Horizontal straps
   M7     0.416       0.384         10.8        Vertical straps, the supply pins
   =====  ==========  ============  ==========  ==================================

The vias from M6 to M7 use a cut pitch of 0.34 um by 0.08 um, because the default
array places cuts 34 nm apart where the rules require 45 nm. The SRAMs' supply
pins run across them on M4 and join the M5 straps above them.

The top must cross the M7 straps with M8 straps of both supplies at a pitch of
at most 21.6 um. Static IR drop is judged with the supply sources at those
crossings, with 4 mW in each 64x256 macro, 2 mW in each 128x64 macro and 0.5 mW
in the 64x21 macro, against the specification's limit of 2%.

11. Sizes and margins
=====================

At the slow corner (SS, 0.63 V, 100 C) a register-to-register stage has the
1,250 ps period less 30 ps of uncertainty, about 60 ps of late derate, about
70 ps of clock-to-output and about 30 ps of setup. That leaves about 1,060 ps of
logic, or 25 to 30 gate levels. A port path has less. An input of the
``s_axis_*`` group arrives 600 ps after the clock, so it must reach its first
register through a few gates. Outputs are registered at the port.

Placed timing must reach a worst slack of -62 ps (5% of the period) before
routing. The setup repairs after placement, after the clock tree and at global
routing work to 0 ps of slack. At global routing the cells of paths under 10 ps
then take the fastest flavour, and the ECO keeps 10 ps of setup.

Every SRAM clock pin hangs on the register tree, on a leaf buffer of its own
fed from the branch of its nearest register leaf. The SRAM inputs must hold for
50 ps, so the leaf is fed about 60 ps up the branch: the SRAM is clocked 0 to
150 ps ahead of the registers that feed it, and the read paths gain that lead.
Hold is repaired at the fast corner with a margin of 15 ps, and the scan links
with 8 ps.

The unit clock gates stand together at the centre of the registers, so that
each gated tree starts where the root tree ends. Registers on port paths are
clocked within 30 ps of their clock's mean arrival, which
``scripts/clock_skew.tcl`` checks at the slow and fast corners.
