..
   ===========================================================================
   interface.rst : ports and registers of the GDeflate front end
   ===========================================================================

==============================
GDeflate Front End, Interfaces
==============================

1. Ports
========

1.1 Port list
-------------

The ports are listed below for ``SLOTS = 8``. Widths of the symbol port scale
with ``SLOTS``. Slot ``s`` of a per-slot bus occupies bits ``s * W`` to
``s * W + W - 1``, where ``W`` is the field width.

.. table:: Ports

   =====================  ====  =====  ==========  ===========================================
   Port                   Dir   Width  Clock       Function
   =====================  ====  =====  ==========  ===========================================
   ``clk_core``           in    1                  core clock, 800 MHz
   ``clk_cfg``            in    1                  configuration clock, 400 MHz
   ``rst_core_n``         in    1                  core reset, active low
   ``rst_cfg_n``          in    1                  configuration reset, active low
   ``s_axis_tdata``       in    512    clk_core    stream data, word ``k`` in bits ``32k+31:32k``
   ``s_axis_tvalid``      in    1      clk_core    stream beat valid
   ``s_axis_tlast``       in    1      clk_core    last beat of a tile
   ``s_axis_tready``      out   1      clk_core    beat accepted when high with ``tvalid``
   ``m_sym_valid``        out   8      clk_core    slot holds a symbol or the marker
   ``m_sym_lane``         out   40     clk_core    lane number, 5 bits a slot
   ``m_sym_symbol``       out   72     clk_core    symbol, or error code in a marker, 9 bits a slot
   ``m_sym_dist``         out   8      clk_core    alphabet, 1 for distance
   ``m_sym_extra``        out   104    clk_core    extra bits, 13 bits a slot
   ``m_sym_end``          out   8      clk_core    end-of-tile mark
   ``m_sym_error``        out   8      clk_core    error mark
   ``m_sym_ready``        in    1      clk_core    back end takes the beat
   ``s_axil_awaddr``      in    12     clk_cfg     write address
   ``s_axil_awvalid``     in    1      clk_cfg
   ``s_axil_awready``     out   1      clk_cfg
   ``s_axil_wdata``       in    32     clk_cfg     write data
   ``s_axil_wstrb``       in    4      clk_cfg     byte strobes
   ``s_axil_wvalid``      in    1      clk_cfg
   ``s_axil_wready``      out   1      clk_cfg
   ``s_axil_bresp``       out   2      clk_cfg     OKAY (0) or SLVERR (2)
   ``s_axil_bvalid``      out   1      clk_cfg
   ``s_axil_bready``      in    1      clk_cfg
   ``s_axil_araddr``      in    12     clk_cfg     read address
   ``s_axil_arvalid``     in    1      clk_cfg
   ``s_axil_arready``     out   1      clk_cfg
   ``s_axil_rdata``       out   32     clk_cfg     read data
   ``s_axil_rresp``       out   2      clk_cfg     always OKAY (0)
   ``s_axil_rvalid``      out   1      clk_cfg
   ``s_axil_rready``      in    1      clk_cfg
   ``irq``                out   1      clk_cfg     interrupt, active high level
   ``idle``               out   1      clk_cfg     no tile active and no symbol pending
   ``scan_en``            in    1                  scan shift enable
   ``scan_in``            in    16                 scan chain inputs
   ``scan_out``           out   16                 scan chain outputs
   =====================  ====  =====  ==========  ===========================================

1.2 Stream input
----------------

The port follows AXI4-Stream. A beat is transferred on a rising edge of
``clk_core`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
``s_axis_tready`` is a registered output. It is 0 while the core domain is in
reset, and 1 whenever the skid buffer has room, whether or not a tile is active.
Once the SRAMs hold a beat, the queue takes at most one beat every two cycles,
and with no tile active one beat in every two cycles until it is full. Decoding
takes at most one beat every two cycles at ``SLOTS = 8``. The queue holds 64
beats, plus two in the skid buffer and two in the head and next registers.

1.3 Symbol output
-----------------

A beat is transferred on a rising edge of ``clk_core`` where at least one bit of
``m_sym_valid`` and ``m_sym_ready`` are 1. While a beat waits, every output of
the port holds its value. ``m_sym_ready`` may change in any cycle and may be low
for any length of time. All outputs of the port are driven by registers, and
every field of a slot whose valid bit is 0 is 0. The beats and their contents are
specified in sections 3.1 to 3.3 of the specification.

1.4 AXI4-Lite
-------------

The slave takes one write and one read at a time. A write is accepted when
``s_axil_awvalid`` and ``s_axil_wvalid`` are both 1: ``s_axil_awready`` and
``s_axil_wready`` are then 1 together for one cycle, and the response follows
with ``s_axil_bvalid`` in a later cycle and is held until ``s_axil_bready``. A
read is accepted with ``s_axil_arready`` for one cycle, and its data follows with
``s_axil_rvalid`` and is held until ``s_axil_rready``. No new request is accepted
on a channel while its response waits. Addresses are byte addresses, and bits 1
and 0 are ignored. A write changes only the bytes whose strobe is 1. Unmapped
addresses read as 0 and ignore writes, with an OKAY response. A write to a
read-only register is ignored, with an OKAY response.

Where a write and a read are accepted in the same cycle, the read returns the
value from before the write. A read of a counter returns the count of events
before the ``clk_cfg`` edge that accepts the read address.

All ready and valid outputs are 0 while the cfg domain is in reset.

2. Registers
============

The registers are listed below. Reset values apply after either reset of the
register's domain, as given in the last column.

.. table:: Register map

   =======  ================  ======  ==================================================  ==========
   Offset   Name              Access  Contents                                            Reset by
   =======  ================  ======  ==================================================  ==========
   0x000    ``ID``            RO      ``0x4744`` in bits 31:16, version 1 in 15:8,        none
                                      ``SLOTS`` in 7:0
   0x004    ``CONTROL``       RW      bit 0 done interrupt enable, bit 1 error            cfg
                                      interrupt enable
   0x008    ``START``         WO      writing 1 to bit 0 starts a tile; reads 0           cfg
   0x00C    ``STATUS``        RO      bit 0 ``busy``, bit 1 ``idle``, bit 2 core in       both
                                      reset
   0x010    ``IRQ_STATUS``    RW1C    bit 0 tile done without error, bit 1 tile done      cfg
                                      with error
   0x014    ``ERROR_CAUSE``   RO      bits 3:0 error code of the last tile that failed    cfg
   0x020    ``TILE_COUNT``    RO      tiles ended, with or without error                  core
   0x024    ``SYMBOL_COUNT``  RO      symbols delivered, markers not counted              core
   0x028    ``BLOCK_COUNT``   RO      blocks whose end-of-block symbol, last stored byte  core
                                      or empty stored header was decoded
   0x02C    ``ERROR_COUNT``   RO      tiles ended with an error                           core
   0x030    ``BEAT_COUNT``    RO      stream beats accepted                               core
   0x034    ``STALL_COUNT``   RO      ``clk_core`` cycles with a beat waiting and         core
                                      ``m_sym_ready`` at 0
   =======  ================  ======  ==================================================  ==========

Bits that the map does not name read as 0 and ignore writes. Counters are 32
bits and wrap. They read 0 while the core domain is in reset.

``STATUS.busy`` is 1 from the cycle after a start is accepted until the tile's
marker beat has been transferred and the tile has been recorded in
``IRQ_STATUS``. A cfg reset alone leaves ``busy`` at 1 while the core still
runs a tile, and ``busy`` falls when that tile has been recorded, or when it
ends within the reset. ``STATUS.idle`` and the ``idle`` port are 1 when no tile is
busy, the output queue is empty and ``m_sym_valid`` is 0. Beats waiting in the
input queue for a tile that has not started do not clear ``idle``.

``irq`` is 1 while ``IRQ_STATUS`` has a bit set whose enable in ``CONTROL`` is 1.

3. Requests that meet
=====================

The outcome where requests meet on one register or resource is listed below.

.. table:: Meeting requests

   =================================================  ==============================================
   Case                                               Outcome
   =================================================  ==============================================
   A start (bit 0 of ``START`` written 1, strobe 0    SLVERR, no effect
   at 1) while ``busy`` is 1
   A start while the core is in reset                 SLVERR, no effect
   ``START`` written with bit 0 at 0, or strobe 0     OKAY, no effect, whatever ``busy`` and the core
                                                      reset
   A tile ends in the cycle that ``IRQ_STATUS`` is    The new bit is set; the write clears only the
   written to clear                                   bits that were set before
   A write and a read of one register accepted in     The read returns the old value
   the same cycle
   A counter read while it counts                     The count of events before the ``clk_cfg`` edge
                                                      that accepts the read address
   Beats arriving with no tile active                 Queued until the queue is full
   A tile started with its first beat not yet         Decoding waits for the data
   arrived
   =================================================  ==============================================
