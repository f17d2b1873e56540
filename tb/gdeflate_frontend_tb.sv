// =============================================================================
// gdeflate_frontend_tb.sv   self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module gdeflate_frontend_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int SLOTS      = 8;
  localparam int MAX_BEATS  = 16384;
  localparam int MAX_EXPECT = 65536;
  localparam int MAX_TILES  = 512;

  localparam int RESET_CFG_CYCLES = 8;
  localparam int FILLER_BEATS     = 150;

  // Output reset latency in cycles of the reset's own clock: two synchronizer
  // flops, then the first edge that sees the synchronized reset.
  localparam int LOCAL_RESET_LATENCY = 4;

  // irq and idle follow a core reset through the retiming flops of clk_cfg.
  localparam int CROSS_RESET_LATENCY = 10;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_START        = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h010;
  localparam logic [11:0] REG_ERROR_CAUSE  = 12'h014;
  localparam logic [11:0] REG_TILE_COUNT   = 12'h020;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h024;
  localparam logic [11:0] REG_BLOCK_COUNT  = 12'h028;
  localparam logic [11:0] REG_ERROR_COUNT  = 12'h02C;
  localparam logic [11:0] REG_BEAT_COUNT   = 12'h030;
  localparam logic [11:0] REG_STALL_COUNT  = 12'h034;

  localparam logic [31:0] ID_VALUE = {16'h4744, 8'd1, 8'(SLOTS)};

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // counter indices, in register order
  localparam int CNT_TILE   = 0;
  localparam int CNT_SYMBOL = 1;
  localparam int CNT_BLOCK  = 2;
  localparam int CNT_ERROR  = 3;
  localparam int CNT_BEAT   = 4;
  localparam int CNT_STALL  = 5;

  // slot word of the expect file
  localparam int F_FLAG  = 31;
  localparam int F_END   = 30;
  localparam int F_ERROR = 29;
  localparam int F_VALID = 28;
  localparam int F_DIST  = 27;

  localparam int READY_HIGH    = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_PERCENT = 2;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                   clk_core       = 1'b0;
  logic                   clk_cfg        = 1'b0;
  logic                   rst_core_n     = 1'b1;
  logic                   rst_cfg_n      = 1'b1;

  logic [511:0]           s_axis_tdata   = '0;
  logic                   s_axis_tvalid  = 1'b0;
  logic                   s_axis_tlast   = 1'b0;
  wire                    s_axis_tready;

  wire  [SLOTS-1:0]       m_sym_valid;
  wire  [5*SLOTS-1:0]     m_sym_lane;
  wire  [9*SLOTS-1:0]     m_sym_symbol;
  wire  [SLOTS-1:0]       m_sym_dist;
  wire  [13*SLOTS-1:0]    m_sym_extra;
  wire  [SLOTS-1:0]       m_sym_end;
  wire  [SLOTS-1:0]       m_sym_error;
  logic                   m_sym_ready    = 1'b1;

  logic [11:0]            s_axil_awaddr  = '0;
  logic                   s_axil_awvalid = 1'b0;
  wire                    s_axil_awready;
  logic [31:0]            s_axil_wdata   = '0;
  logic [3:0]             s_axil_wstrb   = '0;
  logic                   s_axil_wvalid  = 1'b0;
  wire                    s_axil_wready;
  wire  [1:0]             s_axil_bresp;
  wire                    s_axil_bvalid;
  logic                   s_axil_bready  = 1'b1;
  logic [11:0]            s_axil_araddr  = '0;
  logic                   s_axil_arvalid = 1'b0;
  wire                    s_axil_arready;
  wire  [31:0]            s_axil_rdata;
  wire  [1:0]             s_axil_rresp;
  wire                    s_axil_rvalid;
  logic                   s_axil_rready  = 1'b1;

  wire                    irq;
  wire                    idle;

  logic                   scan_en        = 1'b0;
  logic [15:0]            scan_in        = '0;
  wire  [15:0]            scan_out;

  gdeflate_frontend dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_sym_valid    (m_sym_valid),
    .m_sym_lane     (m_sym_lane),
    .m_sym_symbol   (m_sym_symbol),
    .m_sym_dist     (m_sym_dist),
    .m_sym_extra    (m_sym_extra),
    .m_sym_end      (m_sym_end),
    .m_sym_error    (m_sym_error),
    .m_sym_ready    (m_sym_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .idle           (idle),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run settings and clocks
  // ===========================================================================

  string test_name   = "workload";
  string case_name   = "";
  string case_dir    = "tests/cases";
  int    seed        = 1;
  real   period_ns   = 1.25;
  real   drive_delay = 0.3125;

  // Both clocks rise together; every input changes a quarter period after a
  // clk_core edge and every output is sampled at the falling edge of clk_core.
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    drive_delay = period_ns / 4.0;
    forever begin
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  task automatic core_step();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic cfg_step();
    @(posedge clk_cfg);
    #(drive_delay);
  endtask

  // Levels that the class methods set. Verilator schedules no logic on a
  // variable that a class method writes, so this process copies them to the
  // ports shortly after each drive point.
  logic        core_reset_n = 1'b1;
  logic        cfg_reset_n  = 1'b1;
  logic [11:0] axil_awaddr  = '0;
  logic        axil_awvalid = 1'b0;
  logic [31:0] axil_wdata   = '0;
  logic [3:0]  axil_wstrb   = '0;
  logic        axil_wvalid  = 1'b0;
  logic [11:0] axil_araddr  = '0;
  logic        axil_arvalid = 1'b0;

  initial begin : port_driver
    forever begin
      @(posedge clk_core);
      #(drive_delay * 1.25);
      rst_core_n     = core_reset_n;
      rst_cfg_n      = cfg_reset_n;
      s_axil_awaddr  = axil_awaddr;
      s_axil_awvalid = axil_awvalid;
      s_axil_wdata   = axil_wdata;
      s_axil_wstrb   = axil_wstrb;
      s_axil_wvalid  = axil_wvalid;
      s_axil_araddr  = axil_araddr;
      s_axil_arvalid = axil_arvalid;
    end
  end

  task automatic core_steps(int count);
    repeat (count) core_step();
  endtask

  task automatic cfg_steps(int count);
    repeat (count) cfg_step();
  endtask

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  int    fail_count = 0;
  string first_fail = "";
  bit    run_over   = 1'b0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1)
      first_fail = message;
    if (fail_count <= 40)
      $display("CHECK FAILED %0t ps [%s]: %s", $time, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t ps [%s]: %s", $time, test_name, message);
  endfunction

  task automatic end_run(string reason = "");
    if (run_over)
      return;
    run_over = 1'b1;
    if (reason != "")
      fail(reason);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d check(s) failed, first: %s", fail_count, first_fail);
      $error("testbench checks failed");
    end
    $finish;
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [515:0] stream_mem [MAX_BEATS];
  logic [255:0] expect_mem [MAX_EXPECT];
  logic [31:0]  tiles_mem  [4*MAX_TILES];

  int n_beats   = 0;
  int n_expect  = 0;
  int n_tiles   = 0;

  int beat_tile          [MAX_BEATS];
  int tile_first_beat    [MAX_TILES];
  int tile_beat_count    [MAX_TILES];
  int tile_first_expect  [MAX_TILES];
  int tile_marker_expect [MAX_TILES];
  int tile_symbols       [MAX_TILES];
  int tile_blocks        [MAX_TILES];
  int tile_cause         [MAX_TILES];

  function automatic logic [31:0] slot_word(logic [255:0] beat, int slot);
    return beat[32*slot +: 32];
  endfunction

  function automatic int beat_symbols(logic [255:0] beat);
    int count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (beat[32*s + F_VALID])
        count++;
    return count;
  endfunction

  function automatic bit is_marker(logic [255:0] beat);
    return beat[F_END];
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string base;
    int    tile;
    int    tlast_count;
    int    symbols;

    base = {case_dir, "/", case_name};
    foreach (stream_mem[i]) stream_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    foreach (tiles_mem[i])  tiles_mem[i]  = '1;

    if (!file_exists({base, ".stream.hex"}) || !file_exists({base, ".expect.hex"}) ||
        !file_exists({base, ".tiles.hex"}))
      end_run($sformatf("case files %s.{stream,expect,tiles}.hex not found", base));

    $readmemh({base, ".stream.hex"}, stream_mem);
    $readmemh({base, ".expect.hex"}, expect_mem);
    $readmemh({base, ".tiles.hex"},  tiles_mem);

    // sizes, up to the fill pattern
    while (n_beats < MAX_BEATS && stream_mem[n_beats][515:513] == 3'b000)
      n_beats++;
    while (n_expect < MAX_EXPECT && expect_mem[n_expect] != '1)
      n_expect++;
    while (n_tiles < MAX_TILES && tiles_mem[4*n_tiles] != '1)
      n_tiles++;
    if (n_beats == 0 || n_expect == 0 || n_tiles == 0 || n_beats == MAX_BEATS ||
        n_expect == MAX_EXPECT || n_tiles == MAX_TILES)
      end_run($sformatf("case %s: bad sizes (%0d beats, %0d expected beats, %0d tiles)",
                        case_name, n_beats, n_expect, n_tiles));

    for (int t = 0; t < n_tiles; t++) begin
      tile_beat_count[t] = tiles_mem[4*t];
      tile_symbols[t]    = tiles_mem[4*t + 1];
      tile_blocks[t]     = tiles_mem[4*t + 2];
      tile_cause[t]      = tiles_mem[4*t + 3];
      if (tile_cause[t] > 7)
        end_run($sformatf("case %s tile %0d: cause %0d out of range", case_name, t, tile_cause[t]));
    end

    // stream beats of each tile
    tile = 0;
    tlast_count = 0;
    tile_first_beat[0] = 0;
    for (int b = 0; b < n_beats; b++) begin
      beat_tile[b] = tile;
      if (stream_mem[b][512]) begin
        tlast_count++;
        if (tile < n_tiles && b + 1 - tile_first_beat[tile] != tile_beat_count[tile])
          end_run($sformatf("case %s tile %0d: %0d stream beats, tiles file says %0d", case_name, tile,
                            b + 1 - tile_first_beat[tile], tile_beat_count[tile]));
        tile++;
        if (tile < MAX_TILES)
          tile_first_beat[tile] = b + 1;
      end
    end
    if (tlast_count != n_tiles || !stream_mem[n_beats-1][512])
      end_run($sformatf("case %s: %0d tlast beats for %0d tiles", case_name, tlast_count, n_tiles));

    // expected beats of each tile
    tile = 0;
    symbols = 0;
    tile_first_expect[0] = 0;
    for (int e = 0; e < n_expect; e++) begin
      if (is_marker(expect_mem[e])) begin
        if (tile >= n_tiles)
          end_run($sformatf("case %s: more markers than tiles", case_name));
        tile_marker_expect[tile] = e;
        if (symbols != tile_symbols[tile])
          end_run($sformatf("case %s tile %0d: %0d symbols expected, tiles file says %0d", case_name,
                            tile, symbols, tile_symbols[tile]));
        if (expect_mem[e][21:13] != 9'(tile_cause[tile]))
          end_run($sformatf("case %s tile %0d: marker code %0d, tiles file says %0d", case_name, tile,
                            expect_mem[e][21:13], tile_cause[tile]));
        tile++;
        symbols = 0;
        if (tile < MAX_TILES)
          tile_first_expect[tile] = e + 1;
      end
      else begin
        symbols += beat_symbols(expect_mem[e]);
      end
    end
    if (tile != n_tiles || !is_marker(expect_mem[n_expect-1]))
      end_run($sformatf("case %s: %0d markers for %0d tiles", case_name, tile, n_tiles));

    $display("case %s: %0d tiles, %0d stream beats, %0d expected beats", case_name, n_tiles,
             n_beats, n_expect);
  endtask

  // Tiles are numbered without wrap: tile t is case tile t % n_tiles, and the
  // stream repeats the case from its first beat after its last.
  function automatic int case_tile(int tile);
    return tile % n_tiles;
  endfunction

  function automatic int tile_position(int tile);
    return (tile / n_tiles) * n_beats + tile_first_beat[case_tile(tile)];
  endfunction

  function automatic int position_tile(int position);
    return (position / n_beats) * n_tiles + beat_tile[position % n_beats];
  endfunction

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // monitor
  int          cycle            = 0;
  int          cfg_cycle        = 0;
  bit          core_ok          = 1'b0;
  bit          cfg_ok           = 1'b0;
  int          core_reset_age   = 0;
  int          cfg_reset_age    = 0;
  int          core_reset_count = 0;
  int          cfg_reset_count  = 0;

  // counters since the last core reset, and their values around a read
  int unsigned bench_count     [6] = '{default: 0};
  int unsigned count_before    [6] = '{default: 0};
  int unsigned read_snap_before[6] = '{default: 0};
  int unsigned read_snap_after [6] = '{default: 0};
  int          read_snap_markers = 0;

  // scoreboard
  int          sb_tile          = -1;
  int          sb_ptr           = 0;
  int          sb_symbols       = 0;
  int          sb_beats         = 0;
  int          markers_seen     = 0;
  int          marker_cycle     = 0;
  int          beats_seen       = 0;
  logic [255:0] previous_beat   = '0;
  bit          previous_waiting = 1'b0;
  bit          marker_waiting   = 1'b0;

  // stream driver
  int          stream_position  = 0;
  int          stream_end       = 0;
  int          stream_gap_pct   = 0;
  bit          stream_pause     = 1'b0;
  bit          stream_taken     = 1'b0;
  int          stream_last_taken = -1;
  int          tlast_tile_taken = -1;
  bit          stream_noise     = 1'b0;
  int          filler_position  = -1;
  int          filler_count     = 0;
  int          filler_sent      = 0;
  int          filler_taken     = 0;
  bit          restart_request  = 1'b0;
  int          restart_position = 0;
  int          starve_period    = 0;
  int          starve_length    = 0;

  // symbol ready driver
  int          ready_mode       = READY_HIGH;
  int          ready_pct        = 50;
  bit          hold_marker      = 1'b0;
  int          hold_margin      = 0;

  // AXI4-Lite
  bit          response_random  = 1'b0;
  int          write_accepts    = 0;
  int          write_responses  = 0;
  int          write_outstanding = 0;
  int          write_accept_cycle = 0;
  int          write_snap_markers = 0;
  logic [1:0]  last_bresp       = '0;
  int          read_accepts     = 0;
  int          read_responses   = 0;
  int          read_outstanding = 0;
  int          read_accept_cycle = 0;
  logic [31:0] last_rdata       = '0;
  bit          b_waiting        = 1'b0;
  logic [1:0]  b_waiting_resp   = '0;
  bit          r_waiting        = 1'b0;
  logic [31:0] r_waiting_data   = '0;
  logic [1:0]  r_waiting_resp   = '0;

  // register shadows for the irq and idle checks
  logic [1:0]  shadow_control   = '0;
  logic [1:0]  irq_pending      = '0;
  int          irq_grace_until  = 0;
  int          shadow_cause     = 0;
  bit          start_expect_ok  = 1'b0;
  bit          tile_active      = 1'b0;
  int          tile_active_from = 0;
  int          start_cycle      = 0;

  // figures
  bit          figure_active    = 1'b0;
  int          figure_first     = 0;
  int          figure_symbols   = 0;
  longint      figure_sum_symbols = 0;
  longint      figure_sum_cycles  = 0;
  int          figure_blocks    = 0;
  longint      tile_sum_symbols = 0;
  longint      tile_sum_cycles  = 0;
  real         tile_first_time  = -1.0;
  real         tile_last_time   = 0.0;

  // ===========================================================================
  // Scoreboard control
  // ===========================================================================

  task automatic sb_expect(int tile);
    if (sb_tile >= 0)
      fail($sformatf("tile %0d expected while tile %0d is still open", tile, sb_tile));
    sb_ptr           = tile_first_expect[case_tile(tile)];
    sb_symbols       = 0;
    sb_beats         = 0;
    sb_tile          = tile;
  endtask

  task automatic sb_abandon();
    sb_tile     = -1;
    tile_active = 1'b0;
    hold_marker = 1'b0;
    hold_margin = 0;
  endtask

  function automatic string slot_text(logic [31:0] word);
    return $sformatf("v%0d end%0d err%0d dist%0d lane%0d sym%0d extra%0h", word[F_VALID], word[F_END],
                     word[F_ERROR], word[F_DIST], word[26:22], word[21:13], word[12:0]);
  endfunction

  function automatic logic [255:0] port_beat();
    logic [255:0] beat;
    beat = '0;
    for (int s = 0; s < SLOTS; s++)
      beat[32*s +: 32] = {1'b0, m_sym_end[s], m_sym_error[s], m_sym_valid[s], m_sym_dist[s],
                          m_sym_lane[5*s +: 5], m_sym_symbol[9*s +: 9], m_sym_extra[13*s +: 13]};
    return beat;
  endfunction

  function automatic logic [255:0] flag_mask();
    logic [255:0] mask;
    mask = '1;
    for (int s = 0; s < SLOTS; s++)
      mask[32*s + F_FLAG] = 1'b0;
    return mask;
  endfunction

  // ===========================================================================
  // Symbol transfer check
  // ===========================================================================

  function automatic void take_beat(logic [255:0] beat);
    logic [255:0] expected;
    int           tile;
    int           count;
    bit           marker;

    beats_seen++;
    if (sb_tile < 0) begin
      fail($sformatf("symbol beat with no tile expected: slot0 %s", slot_text(slot_word(beat, 0))));
      return;
    end

    tile     = case_tile(sb_tile);
    expected = expect_mem[sb_ptr];
    marker   = is_marker(expected);
    count    = beat_symbols(beat);

    // compare every slot
    if ((beat & flag_mask()) != (expected & flag_mask())) begin
      fail($sformatf("tile %0d expected beat %0d (beat %0d of the tile) differs", sb_tile, sb_ptr,
                     sb_beats));
      for (int s = 0; s < SLOTS; s++)
        if ((slot_word(beat, s) & 32'h7fff_ffff) != (slot_word(expected, s) & 32'h7fff_ffff))
          $display("    slot %0d: got %s, expected %s", s, slot_text(slot_word(beat, s)),
                   slot_text(slot_word(expected, s)));
    end

    // marker format, independent of the file
    if (is_marker(beat)) begin
      if (m_sym_valid != 1 || m_sym_lane[4:0] != 0 || m_sym_dist[0] || m_sym_extra[12:0] != 0)
        fail("marker beat with more than slot 0 valid or nonzero lane, alphabet or extra");
      if (m_sym_error[0] != (m_sym_symbol[8:0] != 0))
        fail($sformatf("marker error mark %0d with code %0d", m_sym_error[0], m_sym_symbol[8:0]));
    end
    else if ((m_sym_end | m_sym_error) != 0) begin
      fail("symbol beat carries an end-of-tile or error mark");
    end

    sb_beats++;

    // throughput windows from the flag bits
    if (expected[F_FLAG]) begin
      figure_active  = 1'b1;
      figure_first   = cycle;
      figure_symbols = 0;
    end
    if (!marker) begin
      sb_symbols += count;
      if (rst_core_n)
        bench_count[CNT_SYMBOL] += count;
      if (figure_active)
        figure_symbols += count;
      if (sb_symbols == count)
        tile_first_time = $realtime;
      tile_last_time = $realtime;
    end
    if (expected[32 + F_FLAG]) begin
      if (!figure_active)
        fail("end-of-block flag without a first-beat flag in the expect file");
      figure_sum_symbols += longint'(figure_symbols);
      figure_sum_cycles  += longint'(cycle - figure_first + 1);
      figure_blocks++;
      figure_active = 1'b0;
    end

    if (!marker) begin
      sb_ptr++;
      return;
    end

    // tile end
    if (sb_symbols != tile_symbols[tile])
      fail($sformatf("tile %0d: %0d symbols delivered, tiles file says %0d", sb_tile, sb_symbols,
                     tile_symbols[tile]));
    if (tlast_tile_taken < sb_tile)
      fail($sformatf("tile %0d: marker before its tlast beat was taken (last tlast taken: tile %0d)",
                     sb_tile, tlast_tile_taken));
    if (rst_core_n) begin
      bench_count[CNT_TILE]++;
      bench_count[CNT_BLOCK] += tile_blocks[tile];
      if (tile_cause[tile] != 0)
        bench_count[CNT_ERROR]++;
    end
    if (tile_cause[tile] != 0)
      irq_pending[1] = 1'b1;
    else
      irq_pending[0] = 1'b1;
    tile_sum_symbols += longint'(tile_symbols[tile]);
    tile_sum_cycles  += longint'(cycle - start_cycle + 1);
    markers_seen++;
    marker_cycle = cycle;
    tile_active  = 1'b0;
    sb_tile      = -1;
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  function automatic void sample_core();
    logic [255:0] beat;
    bit           any_valid;

    cycle++;
    count_before = bench_count;

    if (!rst_core_n) begin
      core_reset_age++;
      if (core_reset_age == 1)
        core_reset_count++;
      foreach (bench_count[i])
        bench_count[i] = 0;
      if (core_reset_age >= LOCAL_RESET_LATENCY) begin
        core_ok = 1'b1;
        if (s_axis_tready)
          fail("s_axis_tready is 1 during core reset");
        if (m_sym_valid != 0)
          fail("m_sym_valid is not 0 during core reset");
      end
    end
    else begin
      core_reset_age = 0;
    end

    if (!core_ok)
      return;

    beat      = port_beat();
    any_valid = (m_sym_valid != 0);

    // fields of invalid slots
    for (int s = 0; s < SLOTS; s++)
      if (!m_sym_valid[s] && slot_word(beat, s) != 0)
        fail($sformatf("slot %0d is not valid but holds %s", s, slot_text(slot_word(beat, s))));

    // outputs hold while a beat waits
    if (previous_waiting && rst_core_n && beat != previous_beat)
      fail($sformatf("symbol port changed while a beat waited: slot0 %s, was %s",
                     slot_text(slot_word(beat, 0)), slot_text(slot_word(previous_beat, 0))));
    previous_waiting = any_valid && !m_sym_ready;
    previous_beat    = beat;
    marker_waiting   = any_valid && !m_sym_ready && m_sym_end[0];

    if (any_valid && sb_tile < 0 && rst_core_n)
      fail($sformatf("beat presented with no tile expected: slot0 %s", slot_text(slot_word(beat, 0))));

    if (any_valid && m_sym_ready)
      take_beat(beat);
    if (any_valid && !m_sym_ready && rst_core_n)
      bench_count[CNT_STALL]++;

    // stream beats
    if (s_axis_tvalid && s_axis_tready) begin
      stream_taken      = 1'b1;
      stream_last_taken = stream_position;
      if (s_axis_tlast)
        tlast_tile_taken = position_tile(stream_position);
      if (rst_core_n)
        bench_count[CNT_BEAT]++;
    end
  endfunction

  function automatic void write_accepted();
    logic [11:0] address;
    address = {s_axil_awaddr[11:2], 2'b00};
    write_accepts++;
    write_outstanding++;
    write_accept_cycle = cycle;
    write_snap_markers = markers_seen;
    if (write_outstanding > 1)
      fail("write accepted while its response waited");
    if (address == REG_CONTROL && s_axil_wstrb[0]) begin
      shadow_control  = s_axil_wdata[1:0];
      irq_grace_until = cfg_cycle + 4;
    end
    if (address == REG_IRQ_STATUS && s_axil_wstrb[0]) begin
      irq_pending     = irq_pending & ~s_axil_wdata[1:0];
      irq_grace_until = cfg_cycle + 4;
    end
    if (address == REG_START && s_axil_wstrb[0] && s_axil_wdata[0] && start_expect_ok) begin
      tile_active      = 1'b1;
      tile_active_from = cfg_cycle + 3;
      start_cycle      = cycle;
    end
  endfunction

  function automatic void read_accepted();
    read_accepts++;
    read_outstanding++;
    read_accept_cycle = cycle;
    read_snap_before  = count_before;
    read_snap_after   = bench_count;
    read_snap_markers = markers_seen;
    if (read_outstanding > 1)
      fail("read accepted while its data waited");
  endfunction

  function automatic void sample_cfg();
    bit core_strict;
    bit cfg_strict;

    cfg_cycle++;

    if (!rst_cfg_n) begin
      cfg_reset_age++;
      if (cfg_reset_age == 1)
        cfg_reset_count++;
      write_outstanding = 0;
      read_outstanding  = 0;
      b_waiting         = 1'b0;
      r_waiting         = 1'b0;
      shadow_control    = '0;
      irq_pending       = '0;
      shadow_cause      = 0;
    end
    else begin
      cfg_reset_age = 0;
    end

    cfg_strict  = !rst_cfg_n && cfg_reset_age >= LOCAL_RESET_LATENCY;
    core_strict = !rst_core_n && core_reset_age >= CROSS_RESET_LATENCY;
    if (cfg_strict) begin
      cfg_ok = 1'b1;
      if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
        fail("an AXI4-Lite ready or valid output is 1 during cfg reset");
    end
    if (!cfg_ok || !core_ok)
      return;

    // irq and idle
    if ((cfg_strict || core_strict) && (irq || idle))
      fail($sformatf("irq %0d idle %0d during reset", irq, idle));
    if (rst_cfg_n && rst_core_n) begin
      if (irq && cfg_cycle >= irq_grace_until &&
          (irq_pending & shadow_control) == 0)
        fail($sformatf("irq is 1 with no enabled status bit (control %b, ended tiles %b)",
                       shadow_control, irq_pending));
      if (idle && m_sym_valid != 0)
        fail("idle is 1 while a symbol beat waits");
      if (idle && tile_active && cfg_cycle >= tile_active_from)
        fail("idle is 1 while a tile is active");
    end

    if (!rst_cfg_n)
      return;

    // write channel
    if (s_axil_awready != s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ");
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
      fail("s_axil_awready is 1 without a write request");
    if (s_axil_arready && !s_axil_arvalid)
      fail("s_axil_arready is 1 without a read request");
    if (b_waiting && (!s_axil_bvalid || s_axil_bresp != b_waiting_resp))
      fail("write response changed or dropped before s_axil_bready");
    if (r_waiting && (!s_axil_rvalid || s_axil_rdata != r_waiting_data || s_axil_rresp != r_waiting_resp))
      fail("read response changed or dropped before s_axil_rready");
    b_waiting = 1'b0;
    r_waiting = 1'b0;

    if (s_axil_awready && s_axil_awvalid && s_axil_wvalid)
      write_accepted();
    if (s_axil_arready && s_axil_arvalid)
      read_accepted();

    if (s_axil_bvalid) begin
      if (write_outstanding == 0)
        fail("s_axil_bvalid with no write outstanding");
      if (s_axil_bresp != RESP_OKAY && s_axil_bresp != RESP_SLVERR)
        fail($sformatf("bresp %0d", s_axil_bresp));
      if (s_axil_bready) begin
        write_responses++;
        write_outstanding--;
        last_bresp = s_axil_bresp;
      end
      else begin
        b_waiting      = 1'b1;
        b_waiting_resp = s_axil_bresp;
      end
    end

    if (s_axil_rvalid) begin
      if (read_outstanding == 0)
        fail("s_axil_rvalid with no read outstanding");
      if (s_axil_rresp != RESP_OKAY)
        fail($sformatf("rresp %0d", s_axil_rresp));
      if (s_axil_rready) begin
        read_responses++;
        read_outstanding--;
        last_rdata = s_axil_rdata;
      end
      else begin
        r_waiting      = 1'b1;
        r_waiting_data = s_axil_rdata;
        r_waiting_resp = s_axil_rresp;
      end
    end
  endfunction

  // clk_cfg is low before a clk_cfg rising edge, so both domains are sampled
  // at the falling clk_core edge that precedes it.
  always @(negedge clk_core) begin
    sample_core();
    if (!clk_cfg)
      sample_cfg();
  end

  // Acceptances at the port whatever the reset pins show, since a request can
  // still be accepted in the cycles before a falling pin reaches the logic.
  int  port_write_accepts = 0;
  real port_write_time    = 0.0;
  real port_read_time     = 0.0;

  always @(negedge clk_core) begin
    if (!clk_cfg && s_axil_awready && s_axil_awvalid && s_axil_wvalid) begin
      port_write_accepts++;
      port_write_time = $realtime;
    end
    if (!clk_cfg && s_axil_arready && s_axil_arvalid)
      port_read_time = $realtime;
  end

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  initial begin : stream_driver
    logic [515:0] beat;
    int           starve_count;
    bit           noise_beat;
    starve_count = 0;
    noise_beat   = 1'b0;
    forever begin
      core_step();
      if (restart_request) begin
        stream_position = restart_position;
        filler_sent     = 0;
        restart_request = 1'b0;
        stream_taken    = 1'b0;
        s_axis_tvalid   = 1'b0;
      end
      else if (stream_taken) begin
        if (stream_position == filler_position && filler_sent < filler_count) begin
          filler_sent++;
          filler_taken++;
        end
        else begin
          if (stream_position == filler_position)
            filler_position = -1;
          stream_position++;
        end
        stream_taken  = 1'b0;
        s_axis_tvalid = 1'b0;
      end

      starve_count++;
      if (noise_beat && !stream_noise) begin
        s_axis_tvalid = 1'b0;
        noise_beat    = 1'b0;
      end
      if (stream_noise) begin
        for (int w = 0; w < 16; w++)
          s_axis_tdata[32*w +: 32] = $urandom;
        s_axis_tlast  = 1'($urandom_range(1));
        s_axis_tvalid = 1'($urandom_range(1));
        noise_beat    = 1'b1;
      end
      else if (!s_axis_tvalid) begin
        if (stream_position < stream_end && !stream_pause &&
            !(starve_period > 0 && (starve_count % starve_period) < starve_length) &&
            (stream_gap_pct == 0 || $urandom_range(99) >= stream_gap_pct)) begin
          beat          = stream_mem[stream_position % n_beats];
          s_axis_tdata  = beat[511:0];
          s_axis_tlast  = beat[512];
          s_axis_tvalid = 1'b1;

          // The tile's last beat loses tlast, and random beats follow up to
          // a new one.
          if (stream_position == filler_position && filler_sent < filler_count) begin
            if (filler_sent > 0)
              for (int w = 0; w < 16; w++)
                s_axis_tdata[32*w +: 32] = $urandom;
            s_axis_tlast = 1'b0;
          end
          else if (stream_position == filler_position && filler_count > 0) begin
            for (int w = 0; w < 16; w++)
              s_axis_tdata[32*w +: 32] = $urandom;
          end
        end
        else begin
          for (int w = 0; w < 16; w++)
            s_axis_tdata[32*w +: 32] = $urandom;
          s_axis_tlast = 1'($urandom_range(1));
        end
      end
    end
  end

  // The restart takes effect at the driver's next step, with tvalid low there.
  task automatic stream_restart(int position);
    restart_position = position;
    restart_request  = 1'b1;
    core_step();
    core_step();
  endtask

  // ===========================================================================
  // Ready drivers
  // ===========================================================================

  initial begin : ready_driver
    int segment;
    segment = 0;
    forever begin
      core_step();
      segment++;
      if (ready_mode == READY_RANDOM && segment % 64 == 0)
        ready_pct = 10 + 40 * $urandom_range(2);
      if (hold_marker && sb_tile >= 0 && sb_ptr >= tile_marker_expect[case_tile(sb_tile)] - hold_margin)
        m_sym_ready = 1'b0;
      else if (ready_mode == READY_RANDOM || ready_mode == READY_PERCENT)
        m_sym_ready = ($urandom_range(99) < ready_pct);
      else
        m_sym_ready = (ready_mode == READY_HIGH);
    end
  end

  initial begin : response_driver
    forever begin
      cfg_step();
      if (response_random) begin
        s_axil_bready = 1'($urandom_range(1));
        s_axil_rready = 1'($urandom_range(1));
      end
      else begin
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
      end
    end
  end

  // The design's own assertions wait for both resets, because the state
  // before them is random.
  bit powered_up = 1'b0;

  initial begin : assertion_control
    $assertoff;
    while (!powered_up)
      @(posedge clk_core);
    $asserton;
  end

  // Timed steps and tests are static methods of a class. Verilator compiles
  // each method on its own, where it would inline every task into one
  // process, which takes many minutes to compile.
  class bench_steps;

    // =========================================================================
    // AXI4-Lite master
    // =========================================================================

    // With align set, the request starts at the next clk_cfg drive point;
    // without, it starts at once (the caller is at a clk_cfg drive point).
    static task axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done, input bit align = 1'b1,
                           input bit abort_on_reset = 1'b1);
      int accepts;
      int responses;
      int resets;
      int waited;

      if (align)
        cfg_step();
      accepts   = write_accepts;
      responses = write_responses;
      resets    = cfg_reset_count;
      done      = 1'b0;
      response  = 2'bxx;

      axil_awaddr  = address;
      axil_wdata   = data;
      axil_wstrb   = strobe;
      axil_awvalid = 1'b1;
      axil_wvalid  = 1'b1;

      // request
      waited = 0;
      while (write_accepts == accepts) begin
        cfg_step();
        waited++;
        if ((abort_on_reset && cfg_reset_count != resets) || waited > 200) begin
          if (waited > 200)
            fail($sformatf("write to 0x%03h not accepted", address));
          axil_awvalid = 1'b0;
          axil_wvalid  = 1'b0;
          return;
        end
      end
      axil_awvalid = 1'b0;
      axil_wvalid  = 1'b0;
      axil_awaddr  = 12'($urandom);
      axil_wdata   = $urandom;
      axil_wstrb   = 4'($urandom);

      // response
      waited = 0;
      while (write_responses == responses) begin
        cfg_step();
        waited++;
        if ((abort_on_reset && cfg_reset_count != resets) || waited > 200) begin
          if (waited > 200)
            fail($sformatf("no response to the write to 0x%03h", address));
          return;
        end
      end
      response = last_bresp;
      done     = 1'b1;
    endtask

    static task axil_read(input logic [11:0] address, output logic [31:0] data, output bit done,
                          input bit align = 1'b1, input bit abort_on_reset = 1'b1);
      int accepts;
      int responses;
      int resets;
      int waited;

      if (align)
        cfg_step();
      accepts   = read_accepts;
      responses = read_responses;
      resets    = cfg_reset_count;
      done      = 1'b0;
      data      = 'x;

      axil_araddr  = address;
      axil_arvalid = 1'b1;

      // request
      waited = 0;
      while (read_accepts == accepts) begin
        cfg_step();
        waited++;
        if ((abort_on_reset && cfg_reset_count != resets) || waited > 200) begin
          if (waited > 200)
            fail($sformatf("read of 0x%03h not accepted", address));
          axil_arvalid = 1'b0;
          return;
        end
      end
      axil_arvalid = 1'b0;
      axil_araddr  = 12'($urandom);

      // data
      waited = 0;
      while (read_responses == responses) begin
        cfg_step();
        waited++;
        if ((abort_on_reset && cfg_reset_count != resets) || waited > 200) begin
          if (waited > 200)
            fail($sformatf("no data for the read of 0x%03h", address));
          return;
        end
      end
      data = last_rdata;
      done = 1'b1;
    endtask

    static task write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] expected,
                             logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit         done;
      axil_write(address, data, strobe, response, done);
      if (!done)
        fail($sformatf("write of 0x%08h to 0x%03h did not complete", data, address));
      else if (response != expected)
        fail($sformatf("write of 0x%08h to 0x%03h: response %0d, expected %0d", data, address, response,
                       expected));
    endtask

    static task read_reg(logic [11:0] address, output logic [31:0] data);
      bit done;
      axil_read(address, data, done);
      if (!done)
        fail($sformatf("read of 0x%03h did not complete", address));
    endtask

    static task read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            string what = "");
      logic [31:0] data;
      read_reg(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("read of 0x%03h %s: 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, data,
                       expected, mask));
    endtask

    // =========================================================================
    // Register checks
    // =========================================================================

    static function int counter_index(logic [11:0] address);
      return int'(address - REG_TILE_COUNT) / 4;
    endfunction

    // A counter read returns its value at the accepting clk_cfg edge: the
    // count before that edge or including it.
    static task check_counter_read(logic [11:0] address, logic [31:0] value, string where);
      int index;
      index = counter_index(address);
      if (value < read_snap_before[index] || value > read_snap_after[index])
        fail($sformatf("%s: counter 0x%03h reads %0d, expected %0d to %0d at the accepting edge", where,
                       address, value, read_snap_before[index], read_snap_after[index]));
    endtask

    static task check_counters(string where);
      logic [31:0] value;
      for (logic [11:0] address = REG_TILE_COUNT; address <= REG_STALL_COUNT; address += 4) begin
        read_reg(address, value);
        check_counter_read(address, value, where);
      end
    endtask

    static task check_counters_zero(string where);
      logic [31:0] value;
      for (logic [11:0] address = REG_TILE_COUNT; address <= REG_STALL_COUNT; address += 4) begin
        read_reg(address, value);
        if (value != 0)
          fail($sformatf("%s: counter 0x%03h reads %0d, expected 0", where, address, value));
      end
    endtask

    static task check_case_totals();
      int unsigned beats;
      int unsigned symbols;
      int unsigned blocks;
      int unsigned errors;
      beats = 0;
      symbols = 0;
      blocks = 0;
      errors = 0;
      for (int t = 0; t < n_tiles; t++) begin
        beats   += tile_beat_count[t];
        symbols += tile_symbols[t];
        blocks  += tile_blocks[t];
        errors  += (tile_cause[t] != 0);
      end
      if (bench_count[CNT_TILE] != n_tiles || bench_count[CNT_SYMBOL] != symbols ||
          bench_count[CNT_BLOCK] != blocks || bench_count[CNT_ERROR] != errors ||
          bench_count[CNT_BEAT] != beats + filler_taken)
        fail($sformatf("case totals: tiles %0d/%0d symbols %0d/%0d blocks %0d/%0d errors %0d/%0d beats %0d/%0d",
                       bench_count[CNT_TILE], n_tiles, bench_count[CNT_SYMBOL], symbols,
                       bench_count[CNT_BLOCK], blocks, bench_count[CNT_ERROR], errors,
                       bench_count[CNT_BEAT], beats + filler_taken));
    endtask

    static task check_reset_values(string where);
      read_expect(REG_ID,          ID_VALUE, '1,          where);
      read_expect(REG_CONTROL,     0,        32'h3,       where);
      read_expect(REG_START,       0,        '1,          where);
      read_expect(REG_STATUS,      32'h2,    32'h7,       where);
      read_expect(REG_IRQ_STATUS,  0,        32'h3,       where);
      read_expect(REG_ERROR_CAUSE, 0,        32'hF,       where);
      check_counters(where);
    endtask

    static task wait_idle(string where, int limit = 200);
      int waited;
      waited = 0;
      while (!idle && waited < limit) begin
        cfg_step();
        waited++;
      end
      if (!idle)
        fail($sformatf("%s: idle did not rise within %0d clk_cfg cycles", where, limit));
    endtask

    static task wait_irq(bit level, string where, int limit = 8);
      int waited;
      waited = 0;
      while (irq != level && waited < limit) begin
        cfg_step();
        waited++;
      end
      if (irq != level)
        fail($sformatf("%s: irq did not go to %0d within %0d clk_cfg cycles", where, level, limit));
    endtask

    static task configure(logic [1:0] enables);
      write_expect(REG_CONTROL, 32'(enables), RESP_OKAY);
      read_expect(REG_CONTROL, 32'(enables), 32'h3, "after configure");
    endtask

    // =========================================================================
    // Tiles
    // =========================================================================

    static task start_tile(int tile);
      sb_expect(tile);
      start_expect_ok = 1'b1;
      write_expect(REG_START, 1, RESP_OKAY);
      start_expect_ok = 1'b0;
    endtask

    static function int tile_timeout(int tile);
      int t;
      t = case_tile(tile);
      return 4000 + 4 * tile_symbols[t] + 40 * (tile_beat_count[t] + filler_count);
    endfunction

    static task wait_tile_end(int tile, int scale = 1);
      int waited;
      int limit;
      waited = 0;
      limit  = scale * tile_timeout(tile);
      while (sb_tile >= 0 && waited < limit) begin
        core_step();
        waited++;
      end
      if (sb_tile >= 0) begin
        fail($sformatf("tile %0d: no marker after %0d cycles (%0d of %0d symbols, %0d beats taken)", tile,
                       limit, sb_symbols, tile_symbols[case_tile(tile)], stream_last_taken + 1));
        end_run();
      end
    endtask

    // After the marker: busy falls only once the tile is in IRQ_STATUS.
    static task finish_tile(int tile, string where = "");
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0]  bit_expected;
      int          cause;
      int          polls;

      cause        = tile_cause[case_tile(tile)];
      bit_expected = (cause != 0) ? 2'b10 : 2'b01;

      polls = 0;
      do begin
        read_reg(REG_STATUS, status);
        polls++;
      end while (status[0] && polls < 40);
      if (status[0])
        fail($sformatf("tile %0d %s: STATUS.busy still 1 after the marker", tile, where));

      read_reg(REG_IRQ_STATUS, value);
      if (value[1:0] != bit_expected)
        fail($sformatf("tile %0d %s: IRQ_STATUS %b, expected %b", tile, where, value[1:0], bit_expected));
      if ((bit_expected & shadow_control) != 0)
        wait_irq(1'b1, $sformatf("tile %0d end", tile));

      if (cause != 0)
        shadow_cause = cause;
      read_expect(REG_ERROR_CAUSE, shadow_cause, 32'hF, $sformatf("after tile %0d", tile));

      write_expect(REG_IRQ_STATUS, 32'h3, RESP_OKAY);
      read_expect(REG_IRQ_STATUS, 0, 32'h3, $sformatf("after clearing tile %0d", tile));
      wait_irq(1'b0, $sformatf("tile %0d clear", tile));
      wait_idle($sformatf("tile %0d end", tile));
    endtask

    static task run_tile(int tile, int scale = 1);
      start_tile(tile);
      wait_tile_end(tile, scale);
      finish_tile(tile);
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    // Asserted at a clk_cfg drive point and held for whole clk_cfg cycles, so
    // the release is also at a clk_cfg drive point. The stream restarts at a
    // tile's first beat once tready is held low, so a beat is offered from the
    // first cycle after release.
    static task reset_pulse(bit core, bit cfg, int cfg_cycles = RESET_CFG_CYCLES, int restart_tile = -1);
      int elapsed;
      cfg_step();
      if (core)
        core_reset_n = 1'b0;
      if (cfg)
        cfg_reset_n = 1'b0;
      core_steps(LOCAL_RESET_LATENCY + 1);
      elapsed = LOCAL_RESET_LATENCY + 1;
      if (core) begin
        sb_abandon();
        if (restart_tile >= 0) begin
          stream_restart(tile_position(restart_tile));
          elapsed += 2;
        end
      end
      core_steps(2 * cfg_cycles - elapsed);
      core_reset_n = 1'b1;
      cfg_reset_n  = 1'b1;
    endtask

    // Inputs are random until the first reset, so each reset starts from an
    // arbitrary state. Every reset is held for the minimum length.
    static task power_up(string order, int first_stream_end);
      stream_noise    = 1'b1;
      ready_mode      = READY_RANDOM;
      response_random = 1'b1;
      repeat (24) begin
        cfg_step();
        axil_awaddr  = 12'(4 * $urandom_range(15));
        axil_wdata   = $urandom;
        axil_wstrb   = 4'($urandom);
        axil_awvalid = 1'($urandom_range(1));
        axil_wvalid  = 1'($urandom_range(1));
        axil_araddr  = 12'(4 * $urandom_range(15));
        axil_arvalid = 1'($urandom_range(1));
      end
      stream_noise    = 1'b0;
      ready_mode      = READY_HIGH;
      response_random = 1'b0;
      axil_awvalid    = 1'b0;
      axil_wvalid     = 1'b0;
      axil_arvalid    = 1'b0;

      case (order)
        "core_first": begin
          stream_end = first_stream_end;
          reset_pulse(1'b1, 1'b0, RESET_CFG_CYCLES, 0);
          cfg_steps(4);
          reset_pulse(1'b0, 1'b1);
        end
        "cfg_first": begin
          reset_pulse(1'b0, 1'b1);
          cfg_steps(4);
          stream_end = first_stream_end;
          reset_pulse(1'b1, 1'b0, RESET_CFG_CYCLES, 0);
        end
        default: begin
          stream_end = first_stream_end;
          reset_pulse(1'b1, 1'b1, RESET_CFG_CYCLES, 0);
        end
      endcase
      powered_up = 1'b1;

      // access in the first cycle after release
      begin
        logic [31:0] data;
        bit          done;
        axil_read(REG_ID, data, done, 1'b0);
        if (!done || data != ID_VALUE)
          fail($sformatf("ID read in the first cycle after reset: 0x%08h (done %0d)", data, done));
      end
      wait_idle("power-up");
      check_reset_values("after power-up");
    endtask

    // =========================================================================
    // Test: workload
    // =========================================================================

    static task fill_queue_check();
      int quiet;
      int waited;
      quiet  = 0;
      waited = 0;
      while (quiet < 16 && waited < 600 && stream_last_taken + 1 < n_beats) begin
        core_step();
        waited++;
        quiet = (s_axis_tvalid && !s_axis_tready) ? quiet + 1 : 0;
      end
      if (n_beats >= 68) begin
        if (bench_count[CNT_BEAT] < 64 || bench_count[CNT_BEAT] > 68)
          fail($sformatf("%0d beats accepted with no tile active, expected 64 to 68", bench_count[CNT_BEAT]));
      end
      else if (bench_count[CNT_BEAT] != n_beats) begin
        fail($sformatf("%0d of %0d beats accepted with no tile active", bench_count[CNT_BEAT], n_beats));
      end
      note($sformatf("%0d beats queued before the first start", bench_count[CNT_BEAT]));
      check_counters("queue filled, no tile");
      read_expect(REG_STATUS, 32'h2, 32'h7, "with beats queued and no tile");
      if (!idle)
        fail("idle is 0 with beats queued and no tile");
    endtask

    static task test_workload();
      real symbols_per_cycle;
      real tile_rate;
      real idle_start;
      real load_start;
      real load_end;
      int  longest;

      power_up("together", n_beats);
      configure(2'b11);
      fill_queue_check();

      // The load window spans the symbols of the longest tile, so that no
      // register access between tiles dilutes it.
      longest = -1;
      for (int t = 0; t < n_tiles; t++) begin
        run_tile(t);
        if (longest < 0 || tile_symbols[t] > tile_symbols[longest]) begin
          longest    = t;
          load_start = tile_first_time;
          load_end   = tile_last_time;
        end
      end

      check_counters("after the workload");
      check_case_totals();

      if (figure_blocks == 0) begin
        fail("no qualifying block in the workload case");
      end
      else begin
        symbols_per_cycle = real'(figure_sum_symbols) / real'(figure_sum_cycles);
        tile_rate         = real'(tile_sum_symbols) / real'(tile_sum_cycles);
        note($sformatf("%0d qualifying blocks, %0d symbols in %0d cycles", figure_blocks,
                       figure_sum_symbols, figure_sum_cycles));
        $display("FIGURE symbols_per_cycle %0.4f", symbols_per_cycle);
        $display("FIGURE tile_symbols_per_cycle %0.4f", tile_rate);
      end
      $display("FIGURE load_start_ns %0.1f", load_start);
      $display("FIGURE load_end_ns %0.1f", load_end);

      // idle with clocks running
      core_steps(160);
      idle_start = $realtime;
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      while ($realtime < idle_start + 3000.0) begin
        core_step();
        if (!idle)
          fail("idle fell with no tile");
      end
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      check_counters("after the idle window");
    endtask

    // =========================================================================
    // Test: every tile of a case, in order
    // =========================================================================

    static task test_sequence();
      logic [31:0] value;
      int          long_tile;

      // The first tile that fails in a block header is made long: its last beat
      // loses tlast and random beats follow, past the queue's depth. No bit
      // after its data is read before the error, so the model's output stands.
      long_tile = -1;
      for (int t = 0; t < n_tiles && long_tile < 0; t++)
        if (tile_cause[t] inside {1, 2, 4, 5, 7}) begin
          long_tile       = t;
          filler_position = tile_position(t) + tile_beat_count[t] - 1;
          filler_count    = FILLER_BEATS;
          note($sformatf("tile %0d (cause %0d) gets %0d beats after its data", t, tile_cause[t],
                         filler_count));
        end

      power_up("together", n_beats);
      configure(2'b11);
      for (int t = 0; t < n_tiles; t++) begin
        run_tile(t);

        // blocks after every tile, all counters after every third
        if (t % 3 == 2) begin
          check_counters($sformatf("after tile %0d (%0d blocks, cause %0d)", t, tile_blocks[t], tile_cause[t]));
        end
        else begin
          read_reg(REG_BLOCK_COUNT, value);
          check_counter_read(REG_BLOCK_COUNT, value, $sformatf("after tile %0d (%0d blocks, cause %0d)", t,
                                                               tile_blocks[t], tile_cause[t]));
        end
      end
      check_counters("after the case");
      check_case_totals();
      if (long_tile >= 0 && filler_taken != filler_count)
        fail($sformatf("%0d of %0d beats after the data of tile %0d taken", filler_taken, filler_count,
                       long_tile));
    endtask

    static task test_errors();
      int longest;
      int tile;

      test_sequence();

      // the longest tile that fails with truncation, from the case's next round
      longest = -1;
      for (int t = 0; t < n_tiles; t++)
        if (tile_cause[t] == 6 && (longest < 0 || tile_symbols[t] > tile_symbols[longest]))
          longest = t;
      tile = n_tiles + longest;
      stream_restart(tile_position(tile));
      start_behind_cfg_reset(tile, 2'b11);
      check_counters("after the start behind a failing tile");
    endtask

    // =========================================================================
    // Test: random ready patterns
    // =========================================================================

    static task test_random();
      logic [31:0] value;
      logic [11:0] address;
      int          markers;
      int          reads;

      power_up("together", n_beats);
      configure(2'b11);
      ready_mode      = READY_RANDOM;
      response_random = 1'b1;
      stream_gap_pct  = 15;
      reads           = 0;

      for (int t = 0; t < n_tiles; t++) begin
        markers = markers_seen;
        start_tile(t);

        // counters and STATUS while the tile runs
        while (sb_tile >= 0) begin
          cfg_steps($urandom_range(2, 30));
          case ($urandom_range(3))
            0: address = REG_SYMBOL_COUNT;
            1: address = REG_BEAT_COUNT;
            2: address = REG_STALL_COUNT;
            default: address = REG_STATUS;
          endcase
          read_reg(address, value);
          reads++;
          if (address == REG_STATUS) begin
            if (read_snap_markers == markers && (!value[0] || value[1]))
              fail($sformatf("tile %0d running: STATUS 0x%08h, expected busy 1 and idle 0", t, value));
          end
          else begin
            check_counter_read(address, value, $sformatf("tile %0d running", t));
          end
          if (cycle - start_cycle > 4 * tile_timeout(t))
            wait_tile_end(t, 4);
        end
        finish_tile(t);
      end

      note($sformatf("%0d reads while tiles ran; %0d stall cycles", reads, bench_count[CNT_STALL]));
      check_counters("after the case");
      check_case_totals();
      if (write_accepts != write_responses || read_accepts != read_responses)
        fail($sformatf("responses: %0d writes accepted, %0d answered; %0d reads accepted, %0d answered",
                       write_accepts, write_responses, read_accepts, read_responses));
    endtask

    // =========================================================================
    // Test: stream starvation
    // =========================================================================

    static task test_starve();
      int tile;
      int waited;
      int quiet;
      int queued;

      power_up("together", 0);
      configure(2'b11);

      // start before the first beat arrives
      start_tile(0);
      cfg_steps(300);
      if (sb_beats != 0)
        fail("symbols before the tile's first beat arrived");
      read_expect(REG_STATUS, 32'h1, 32'h3, "tile started with no data");
      if (idle)
        fail("idle is 1 while a started tile waits for data");

      // gaps, and long pauses inside the tiles
      stream_end     = n_beats;
      stream_gap_pct = 50;
      starve_period  = 900;
      starve_length  = 300;
      wait_tile_end(0, 4);
      finish_tile(0);

      for (int t = 1; t < n_tiles; t++) begin
        stream_gap_pct = (t % 2 == 1) ? 80 : 30;
        start_tile(t);
        wait_tile_end(t, 6);
        finish_tile(t);
      end
      check_counters("after the case");
      check_case_totals();

      // A tile's beats arrive only after the tile before it has ended: long
      // after, with the queue gate closed, then at 0 to 22 cycles after the
      // marker, while the pipeline drains. START follows once all are queued,
      // or the queue is full.
      stream_gap_pct = 0;
      starve_period  = 0;
      for (int step = 0; step <= 12; step++) begin
        tile = n_tiles + step;
        if (step == 0)
          core_steps(400);
        else
          core_steps(2 * (step - 1));
        stream_end = tile_position(tile + 1);
        waited = 0;
        quiet  = 0;
        while (stream_last_taken + 1 < stream_end && quiet < 16 && waited < 400) begin
          core_step();
          waited++;
          quiet = (s_axis_tvalid && !s_axis_tready) ? quiet + 1 : 0;
        end
        queued = stream_last_taken + 1 - tile_position(tile);
        if (queued < tile_beat_count[case_tile(tile)] && queued < 64)
          fail($sformatf("tile %0d: %0d of %0d beats queued with no tile active", tile, queued,
                         tile_beat_count[case_tile(tile)]));
        if (step > 0)
          finish_tile(tile - 1);
        read_expect(REG_STATUS, 32'h2, 32'h7, "with a tile queued and not started");
        if (!idle)
          fail("idle is 0 with a tile queued and not started");
        start_tile(tile);
        wait_tile_end(tile);
      end
      finish_tile(tile);
      check_counters("after the tiles queued before their start");

      // Tiles fed one beat every 250 cycles, the first with only two beats
      // queued for 400 cycles after its start. The fill pass takes both, so
      // lane 0 waits for its first header word as well as for issue.
      stream_restart(tile_position(3 * n_tiles));
      starve_period = 250;
      starve_length = 249;
      for (int step = 0; step < 2; step++) begin
        tile = 3 * n_tiles + step;
        if (step == 0)
          stream_end = tile_position(tile) + 2;
        start_tile(tile);
        if (step == 0)
          core_steps(400);
        stream_end = tile_position(tile + 1);
        wait_tile_end(tile, 2);
        finish_tile(tile);
      end
      starve_period = 0;
      check_counters("after the tiles fed one beat at a time");
    endtask

    // =========================================================================
    // Helpers for the control and reset tests
    // =========================================================================

    static task wait_core_ready(string where);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        read_reg(REG_STATUS, status);
        polls++;
      end while ((status[0] || status[2]) && polls < 40);
      if (status[0] || status[2])
        fail($sformatf("%s: STATUS 0x%08h, busy or core reset does not clear", where, status));
    endtask

    static task wait_marker_waiting(int tile);
      int waited;
      waited = 0;
      while (!marker_waiting && sb_tile >= 0 && waited < tile_timeout(tile)) begin
        core_step();
        waited++;
      end
      if (!marker_waiting) begin
        fail($sformatf("tile %0d: marker not presented while ready was held low", tile));
        end_run();
      end
    endtask

    static task wait_beat_waiting(int tile);
      int waited;
      waited = 0;
      while (!previous_waiting && sb_tile >= 0 && waited < tile_timeout(tile)) begin
        core_step();
        waited++;
      end
      if (!previous_waiting) begin
        fail($sformatf("tile %0d: no beat presented while ready was held low", tile));
        end_run();
      end
    endtask

    static task wait_beats(int tile, int count);
      int waited;
      waited = 0;
      while (sb_tile >= 0 && sb_beats < count && waited < tile_timeout(tile)) begin
        core_step();
        waited++;
      end
      if (sb_tile < 0 || sb_beats < count) begin
        fail($sformatf("tile %0d: %0d symbol beats not seen before the reset point", tile, count));
        end_run();
      end
    endtask

    // The outcome follows the order in which the two were accepted. A
    // negative delay holds back the write instead of the read.
    static task meet_write_read(logic [11:0] address, logic [31:0] write_data, logic [31:0] old_value,
                                logic [31:0] new_value, logic [31:0] mask, int read_delay,
                                inout int meetings);
      logic [31:0] data;
      logic [31:0] expected;
      logic [1:0]  response;
      bit          write_done;
      bit          read_done;

      cfg_step();
      fork
        begin
          if (read_delay < 0)
            cfg_steps(-read_delay);
          axil_write(address, write_data, 4'hF, response, write_done, 1'b0);
        end
        begin
          if (read_delay > 0)
            cfg_steps(read_delay);
          axil_read(address, data, read_done, 1'b0);
        end
      join

      if (!write_done || !read_done || response != RESP_OKAY) begin
        fail($sformatf("write and read of 0x%03h: done %0d %0d, response %0d", address, write_done,
                       read_done, response));
        return;
      end
      if (read_accept_cycle == write_accept_cycle)
        meetings++;
      expected = (read_accept_cycle <= write_accept_cycle) ? old_value : new_value;
      if ((data & mask) != (expected & mask))
        fail($sformatf("write and read of 0x%03h accepted in cycles %0d and %0d: read 0x%08h, expected 0x%08h",
                       address, write_accept_cycle, read_accept_cycle, data, expected));
    endtask

    // =========================================================================
    // Test: control, registers and requests that meet
    // =========================================================================

    // The tile's marker is released at a sweep of offsets around a clearing
    // write of IRQ_STATUS. Once the marker comes late enough, the new done bit
    // must survive the write, and it must survive at every later offset.
    static task clear_sweep(inout int tile);
      logic [31:0] value;
      logic [1:0]  response;
      bit          done;
      bit          status_set;
      int          offsets[$];
      int          results[$];
      int          zeros;
      int          ones;

      configure(2'b00);
      status_set = 1'b0;
      for (int a = 0; a < 18; a++) begin
        if (!status_set) begin
          start_tile(tile);
          wait_tile_end(tile);
          wait_core_ready("before a clearing write");
          tile++;
        end

        hold_marker = 1'b1;
        start_tile(tile);
        wait_marker_waiting(tile);
        cfg_step();
        fork
          begin
            core_steps(a);
            hold_marker = 1'b0;
          end
          begin
            cfg_steps(6);
            axil_write(REG_IRQ_STATUS, 32'h1, 4'hF, response, done, 1'b0);
            if (!done || response != RESP_OKAY)
              fail("clearing write of IRQ_STATUS failed");
          end
        join
        wait_tile_end(tile);
        wait_core_ready("after a clearing write");
        read_reg(REG_IRQ_STATUS, value);
        if (value[1])
          fail("IRQ_STATUS error bit set by a good tile");
        offsets.push_back(marker_cycle - write_accept_cycle);
        results.push_back(int'(value[0]));
        status_set = value[0];
        tile++;
      end

      zeros = 0;
      ones  = 0;
      for (int i = 0; i < offsets.size(); i++) begin
        if (results[i] != 0)
          ones++;
        else
          zeros++;
        for (int j = 0; j < offsets.size(); j++)
          if (offsets[i] < offsets[j] && results[i] > results[j])
            fail($sformatf("IRQ_STATUS clear: marker %0d cycles after the write leaves %0d, %0d cycles after leaves %0d",
                           offsets[i], results[i], offsets[j], results[j]));
          else if (offsets[i] == offsets[j] && results[i] != results[j])
            fail($sformatf("IRQ_STATUS clear: two outcomes at offset %0d", offsets[i]));
      end
      note($sformatf("IRQ_STATUS clear sweep: marker-to-write offsets %0d to %0d, %0d cleared, %0d kept",
                     offsets[0], offsets[offsets.size() - 1], zeros, ones));
      if (zeros == 0 || ones == 0)
        fail("IRQ_STATUS clear sweep did not cross the tile's recording cycle");
      write_expect(REG_IRQ_STATUS, 32'h3, RESP_OKAY);
    endtask

    static task test_control();
      logic [31:0] value;
      logic [1:0]  response;
      bit          done;
      int          meetings;
      int          irq_meetings;
      int          markers;
      int          tile;
      logic [31:0] control_values[5] = '{32'h2, 32'h1, 32'h3, 32'h0, 32'h2};
      int          meet_delays[5]    = '{0, 1, -1, 2, -2};
      logic [31:0] old_control;

      power_up("together", 0);

      // unmapped addresses, address bits 1:0 and strobes
      read_expect(12'h018, 0, '1, "unmapped");
      read_expect(12'h01C, 0, '1, "unmapped");
      read_expect(12'h038, 0, '1, "unmapped");
      read_expect(12'h400, 0, '1, "unmapped");
      read_expect(12'hFFC, 0, '1, "unmapped");
      write_expect(12'h01C, 32'hFFFF_FFFF, RESP_OKAY);
      write_expect(12'hFFC, 32'hFFFF_FFFF, RESP_OKAY);
      read_expect(12'h01C, 0, '1, "unmapped after a write");
      read_expect(12'h003, ID_VALUE, '1, "with address bits 1:0 set");
      write_expect(REG_CONTROL, 32'h3, RESP_OKAY, 4'h0);
      read_expect(REG_CONTROL, 0, 32'h3, "after a write with no strobe");
      write_expect(REG_CONTROL, 32'h3, RESP_OKAY, 4'hE);
      read_expect(REG_CONTROL, 0, 32'h3, "after a write without byte 0");
      write_expect(12'h006, 32'h2, RESP_OKAY, 4'h1);
      read_expect(REG_CONTROL, 32'h2, 32'h3, "after a write with address bits 1:0 set");
      write_expect(REG_CONTROL, 0, RESP_OKAY);
      check_reset_values("after the register checks");

      // starts with no effect
      write_expect(REG_START, 32'hFFFF_FFFE, RESP_OKAY);
      write_expect(REG_START, 32'h1, RESP_OKAY, 4'h0);
      write_expect(REG_START, 32'h1, RESP_OKAY, 4'hE);
      cfg_steps(40);
      read_expect(REG_STATUS, 32'h2, 32'h7, "after starts with no effect");

      // beats queued before the start
      stream_end = n_beats;
      core_steps(200);
      if (bench_count[CNT_BEAT] != n_beats)
        fail($sformatf("%0d of %0d beats queued with no tile", bench_count[CNT_BEAT], n_beats));
      if (!idle)
        fail("idle is 0 with beats queued and no tile");
      read_expect(REG_STATUS, 32'h2, 32'h7, "with beats queued and no tile");
      check_counters("beats queued, no tile");
      stream_end = 1 << 30;

      // write and read of CONTROL in one cycle
      meetings    = 0;
      old_control = 0;
      for (int i = 0; i < 5; i++) begin
        meet_write_read(REG_CONTROL, control_values[i], old_control, control_values[i], 32'h3,
                        meet_delays[i], meetings);
        old_control = control_values[i];
      end
      if (meetings == 0)
        fail("no write and read of CONTROL were accepted in the same cycle");
      configure(2'b01);

      // START while busy
      tile    = 0;
      markers = markers_seen;
      start_tile(tile);
      axil_write(REG_START, 32'h1, 4'hF, response, done);
      if (!done)
        fail("START while busy: no response");
      else if (write_snap_markers == markers && response != RESP_SLVERR)
        fail($sformatf("START while busy: response %0d, expected SLVERR", response));
      wait_tile_end(tile);
      finish_tile(tile);
      tile++;
      core_steps(400);
      read_expect(REG_STATUS, 32'h2, 32'h7, "after a refused start");

      // marker held across the tile end
      hold_marker = 1'b1;
      start_tile(tile);
      wait_marker_waiting(tile);
      core_steps(40);
      if (!marker_waiting)
        fail("marker did not hold while ready was low");
      read_expect(REG_STATUS, 32'h1, 32'h3, "with the marker waiting");
      read_expect(REG_IRQ_STATUS, 0, 32'h3, "with the marker waiting");
      if (irq || idle)
        fail($sformatf("irq %0d idle %0d with the marker waiting", irq, idle));
      hold_marker = 1'b0;
      wait_tile_end(tile);
      finish_tile(tile);
      tile++;

      // ready low from two beats before the tile end until well after it
      hold_marker = 1'b1;
      hold_margin = 2;
      start_tile(tile);
      wait_beat_waiting(tile);
      core_steps(300);
      if (!previous_waiting)
        fail("symbol beat did not hold while ready was low across the tile end");
      read_expect(REG_STATUS, 32'h1, 32'h3, "with ready low across the tile end");
      read_expect(REG_IRQ_STATUS, 0, 32'h3, "with ready low across the tile end");
      if (irq || idle)
        fail($sformatf("irq %0d idle %0d with ready low across the tile end", irq, idle));
      hold_marker = 1'b0;
      hold_margin = 0;
      wait_tile_end(tile);
      finish_tile(tile);
      tile++;

      // interrupt enables
      configure(2'b00);
      start_tile(tile);
      wait_tile_end(tile);
      wait_core_ready("tile end with interrupts disabled");
      read_expect(REG_IRQ_STATUS, 32'h1, 32'h3, "tile end with interrupts disabled");
      cfg_steps(6);
      if (irq)
        fail("irq with interrupts disabled");
      write_expect(REG_CONTROL, 32'h2, RESP_OKAY);
      cfg_steps(6);
      if (irq)
        fail("irq from the done bit with only the error enable set");
      write_expect(REG_CONTROL, 32'h1, RESP_OKAY);
      wait_irq(1'b1, "done enable set");
      write_expect(REG_CONTROL, 32'h0, RESP_OKAY);
      wait_irq(1'b0, "done enable cleared");
      write_expect(REG_CONTROL, 32'h3, RESP_OKAY);
      wait_irq(1'b1, "both enables set");

      // clear and read IRQ_STATUS in one cycle, with another tile to set the
      // done bit again while they have not met
      irq_meetings = 0;
      for (int i = 0; i < 3 && irq_meetings == 0; i++) begin
        if (i > 0) begin
          tile++;
          start_tile(tile);
          wait_tile_end(tile);
          wait_core_ready("before another clear and read");
        end
        meet_write_read(REG_IRQ_STATUS, 32'h1, 32'h1, 32'h0, 32'h3, meet_delays[i], irq_meetings);
      end
      if (irq_meetings == 0)
        fail("no write and read of IRQ_STATUS were accepted in the same cycle");
      wait_irq(1'b0, "IRQ_STATUS cleared");
      read_expect(REG_IRQ_STATUS, 0, 32'h3, "after clearing");
      wait_idle("after the enable checks");
      tile++;
      note($sformatf("writes and reads accepted in the same cycle: %0d of CONTROL, %0d of IRQ_STATUS",
                     meetings, irq_meetings));

      clear_sweep(tile);
      check_counters("after the control checks");
    endtask

    // =========================================================================
    // Test: core reset alone and both resets in mid-traffic
    // =========================================================================

    static task test_reset_core();
      logic [31:0] value;
      logic [1:0]  response;
      bit          done;
      int          big;
      int          depth;

      big = 0;
      for (int t = 1; t < n_tiles; t++)
        if (tile_symbols[t] > tile_symbols[big])
          big = t;
      depth = (tile_marker_expect[big] - tile_first_expect[big]) / 3 + 1;

      power_up("core_first", 1 << 30);
      configure(2'b11);
      run_tile(0);

      // core reset after a finished tile repeats nothing
      reset_pulse(1'b1, 1'b0, RESET_CFG_CYCLES, big);
      axil_read(REG_STATUS, value, done, 1'b0);
      if (!done || value[0])
        fail($sformatf("STATUS read in the first cycle after core reset: 0x%08h", value));
      core_steps(1500);
      wait_core_ready("after a core reset with no tile");
      check_counters("after a core reset with no tile");

      // long core reset in mid-traffic, with register checks during it
      start_tile(big);
      wait_beats(big, depth);
      cfg_step();
      core_reset_n = 1'b0;
      core_steps(LOCAL_RESET_LATENCY + 1);
      sb_abandon();
      stream_restart(tile_position(big));
      cfg_steps(8);
      read_expect(REG_STATUS, 32'h4, 32'h7, "during core reset");
      check_counters_zero("during core reset");
      write_expect(REG_START, 32'h1, RESP_SLVERR);
      cfg_steps(2);
      core_reset_n = 1'b1;

      // start in the first cycle after release: refused or taken, never lost
      sb_expect(big);
      axil_write(REG_START, 32'h1, 4'hF, response, done, 1'b0);
      if (!done) begin
        fail("START in the first cycle after core reset: no response");
      end
      else if (response == RESP_SLVERR) begin
        note("START in the first cycle after core reset release was refused");
        wait_core_ready("after core reset");
        start_expect_ok = 1'b1;
        write_expect(REG_START, 32'h1, RESP_OKAY);
        start_expect_ok = 1'b0;
      end
      else begin
        note("START in the first cycle after core reset release was taken");
      end
      wait_tile_end(big);
      finish_tile(big);
      check_counters("after the tile that followed a core reset");

      // minimum-length core reset in mid-traffic, random ready
      ready_mode = READY_RANDOM;
      reset_pulse(1'b1, 1'b0, RESET_CFG_CYCLES, big);
      wait_core_ready("before the random-ready tile");
      start_tile(big);
      wait_beats(big, depth);
      reset_pulse(1'b1, 1'b0, RESET_CFG_CYCLES, big);
      axil_read(REG_STATUS, value, done, 1'b0);
      if (!done || value[0])
        fail($sformatf("STATUS read in the first cycle after core reset: 0x%08h", value));
      wait_core_ready("after a minimum core reset");
      run_tile(big, 4);
      ready_mode = READY_HIGH;

      // both resets together in mid-traffic
      reset_pulse(1'b1, 1'b0, RESET_CFG_CYCLES, big);
      wait_core_ready("before the two-reset tile");
      start_tile(big);
      wait_beats(big, depth);
      reset_pulse(1'b1, 1'b1, RESET_CFG_CYCLES, big);
      axil_read(REG_ID, value, done, 1'b0);
      if (!done || value != ID_VALUE)
        fail($sformatf("ID read in the first cycle after both resets: 0x%08h", value));
      core_steps(400);
      wait_core_ready("after both resets");
      read_expect(REG_CONTROL, 0, 32'h3, "after both resets");
      read_expect(REG_IRQ_STATUS, 0, 32'h3, "after both resets");
      check_counters("after both resets");
      configure(2'b11);
      run_tile(big);
      check_counters("at the end");
    endtask

    // =========================================================================
    // Test: cfg reset alone
    // =========================================================================

    static task test_reset_cfg();
      logic [31:0] value;
      bit          done;
      int          tile;
      int          waited;
      int          big;

      big = 0;
      for (int t = 1; t < n_tiles; t++)
        if (tile_symbols[t] > tile_symbols[big])
          big = t;

      power_up("cfg_first", 1 << 30);
      configure(2'b11);
      run_tile(0);
      tile = 1;

      // cfg reset after a finished tile creates no start
      reset_pulse(1'b0, 1'b1);
      axil_read(REG_CONTROL, value, done, 1'b0);
      if (!done || value[1:0] != 0)
        fail($sformatf("CONTROL read in the first cycle after cfg reset: 0x%08h", value));
      core_steps(1500);
      read_expect(REG_STATUS, 32'h2, 32'h7, "after a cfg reset with no tile");
      read_expect(REG_IRQ_STATUS, 0, 32'h3, "after a cfg reset");
      read_expect(REG_ERROR_CAUSE, 0, 32'hF, "after a cfg reset");
      check_counters("after a cfg reset");
      configure(2'b11);

      // tiles without enough beats for a mid-traffic reset run first
      while (tile_marker_expect[case_tile(tile)] - tile_first_expect[case_tile(tile)] < 4) begin
        run_tile(tile);
        tile++;
      end

      // cfg reset in mid-traffic: the tile goes on, a read offered during reset waits
      start_tile(tile);
      wait_beats(tile, 2);
      cfg_step();
      cfg_reset_n = 1'b0;
      fork
        begin
          cfg_steps(3);
          axil_read(REG_CONTROL, value, done, 1'b0, 1'b0);
        end
        begin
          cfg_steps(RESET_CFG_CYCLES);
          cfg_reset_n = 1'b1;
        end
      join
      if (!done || value[1:0] != 0)
        fail($sformatf("CONTROL read offered during cfg reset: 0x%08h (done %0d)", value, done));
      wait_tile_end(tile);
      finish_tile(tile, "after a cfg reset");
      core_steps(1500);
      read_expect(REG_STATUS, 32'h2, 32'h7, "after the tile that crossed a cfg reset");
      configure(2'b11);
      tile++;

      // tile end inside a long cfg reset is not recorded
      hold_marker = 1'b1;
      start_tile(tile);
      wait_marker_waiting(tile);
      cfg_step();
      cfg_reset_n = 1'b0;
      cfg_steps(6);
      hold_marker = 1'b0;
      waited = 0;
      while (sb_tile >= 0 && waited < 40) begin
        core_step();
        waited++;
      end
      if (sb_tile >= 0)
        fail("marker not taken during cfg reset");
      cfg_steps(20);
      cfg_reset_n = 1'b1;
      axil_read(REG_IRQ_STATUS, value, done, 1'b0);
      if (!done || value[1:0] != 0)
        fail($sformatf("IRQ_STATUS after a tile ended in cfg reset: 0x%08h", value));
      wait_idle("after a tile ended in cfg reset");
      read_expect(REG_STATUS, 32'h2, 32'h7, "after a tile ended in cfg reset");
      if (irq)
        fail("irq after a tile ended in cfg reset");
      tile++;

      configure(2'b11);
      run_tile(tile);
      tile++;

      // START behind the longest tile across a cfg reset
      while (case_tile(tile) != big) begin
        run_tile(tile);
        tile++;
      end
      start_behind_cfg_reset(tile, 2'b00);
      check_counters("at the end");
    endtask

    // =========================================================================
    // Test: start behind a tile that runs on through a cfg reset
    // =========================================================================

    // A cfg reset alone falls 300 cycles into a long tile, with the next tile
    // queued behind it. The core still runs the tile, so busy must hold and a
    // START written 30 cycles after the release must be refused. The tile is
    // then recorded once, with its error.
    static task start_behind_cfg_reset(int tile, logic [1:0] enables);
      logic [31:0] value;
      logic [1:0]  response;
      logic [1:0]  recorded;
      bit          done;
      bit          taken;
      int          cause;
      int          markers;
      int          release_cycle;
      string       where;

      cause    = tile_cause[case_tile(tile)];
      recorded = (cause != 0) ? 2'b10 : 2'b01;
      where    = $sformatf("tile %0d across a cfg reset", tile);

      // the tile and the next, symbols taken in 30% of cycles
      stream_end = tile_position(tile + 2);
      configure(enables);
      ready_mode = READY_PERCENT;
      ready_pct  = 30;
      markers    = markers_seen;
      start_tile(tile);

      // cfg reset alone
      core_steps(300);
      reset_pulse(1'b0, 1'b1);
      release_cycle = cycle;
      if (enables != 0)
        write_expect(REG_CONTROL, 32'(enables), RESP_OKAY);
      while (cycle - release_cycle < 30)
        core_step();
      if (markers_seen != markers) begin
        fail($sformatf("%s: the tile ended before the START", where));
        end_run();
      end

      // busy held, START refused
      read_reg(REG_STATUS, value);
      if (read_snap_markers == markers && value[2:0] != 3'b001)
        fail($sformatf("%s: STATUS 0x%08h with the tile running, expected busy 1", where, value));
      axil_write(REG_START, 32'h1, 4'hF, response, done);
      taken = done && response == RESP_OKAY;
      if (!done)
        fail($sformatf("%s: START got no response", where));
      else if (write_snap_markers == markers && response != RESP_SLVERR)
        fail($sformatf("%s: START with the tile running got response %0d, expected SLVERR", where, response));

      // busy until the tile ends
      fork
        begin
          while (markers_seen == markers) begin
            cfg_steps(16);
            if (markers_seen == markers) begin
              read_reg(REG_STATUS, value);
              if (read_snap_markers == markers && value[2:0] != 3'b001)
                fail($sformatf("%s: STATUS 0x%08h with the tile running, expected busy 1", where, value));
            end
          end
        end
        begin
          wait_tile_end(tile, 2);
          if (taken)
            sb_expect(tile + 1);
        end
      join

      ready_mode = READY_HIGH;

      // the record, 40 cycles after the marker
      while (cycle - marker_cycle < 40)
        core_step();
      if (cause != 0)
        shadow_cause = cause;
      read_expect(REG_IRQ_STATUS, 32'(recorded), 32'h3, $sformatf("40 cycles after the end of %s", where));
      read_expect(REG_ERROR_CAUSE, shadow_cause, 32'hF, $sformatf("40 cycles after the end of %s", where));

      // A taken START ran the next tile, which is followed to keep later
      // checks in step.
      if (taken) begin
        wait_tile_end(tile + 1, 2);
        wait_core_ready(where);
        write_expect(REG_IRQ_STATUS, 32'h3, RESP_OKAY);
        read_reg(REG_ERROR_CAUSE, value);
        shadow_cause = value[3:0];
        wait_idle(where);
      end
      else begin
        finish_tile(tile, "after a cfg reset");

        // the refused start has no effect
        core_steps(400);
        read_expect(REG_STATUS, 32'h2, 32'h7, $sformatf("400 cycles after the end of %s", where));
        read_expect(REG_IRQ_STATUS, 0, 32'h3, $sformatf("400 cycles after the end of %s", where));
        if (!idle)
          fail($sformatf("%s: idle is 0 with the next tile not started", where));
        run_tile(tile + 1);
      end
    endtask

    // =========================================================================
    // Test: resets in each cycle of a tile's completion
    // =========================================================================

    // The held marker is released some cycles before or after a reset is
    // asserted, at any clk_core phase. A tile whose marker was taken before a
    // core reset alone is recorded once the reset comes late enough; a cfg
    // reset clears the record; an abandoned tile is never recorded.
    static task test_reset_done();
      logic [31:0] value;
      bit          done;
      bit          core;
      bit          cfg;
      bit          taken;
      int          tile;
      int          markers;
      int          results[$];
      int          recorded;

      power_up("together", 1 << 30);
      configure(2'b11);
      tile = 0;
      run_tile(tile);
      tile++;

      for (int kind = 0; kind < 3; kind++) begin
        core = (kind != 1);
        cfg  = (kind != 0);
        results.delete();
        for (int offset = -3; offset <= 16; offset++) begin
          hold_marker = 1'b1;
          markers     = markers_seen;
          start_tile(tile);
          wait_marker_waiting(tile);
          if (offset > 0) begin
            hold_marker = 1'b0;
            core_steps(offset);
          end

          // reset of the minimum length
          if (core)
            core_reset_n = 1'b0;
          if (cfg)
            cfg_reset_n = 1'b0;
          for (int c = 0; c < 2 * RESET_CFG_CYCLES; c++) begin
            if (c == -offset)
              hold_marker = 1'b0;
            core_step();
            if (core && c == LOCAL_RESET_LATENCY) begin
              sb_abandon();
              restart_position = tile_position(tile + 1);
              restart_request  = 1'b1;
            end
          end
          core_reset_n = 1'b1;
          cfg_reset_n  = 1'b1;
          taken = (markers_seen != markers);

          // access in the first cycle after release
          axil_read(REG_STATUS, value, done, 1'b0);
          if (!done)
            fail($sformatf("STATUS read in the first cycle after reset kind %0d at offset %0d", kind,
                           offset));
          if (sb_tile >= 0) begin
            wait_tile_end(tile);
            taken = 1'b1;
          end
          wait_core_ready($sformatf("after reset kind %0d at offset %0d", kind, offset));

          // the record of the tile
          read_reg(REG_IRQ_STATUS, value);
          if (value[1] || ((cfg || !taken) && value[0]))
            fail($sformatf("reset kind %0d at offset %0d from the marker (marker taken %0d): IRQ_STATUS %b",
                           kind, offset, taken, value[1:0]));
          if (!cfg && taken)
            results.push_back(int'(value[0]));
          read_expect(REG_ERROR_CAUSE, 0, 32'hF, "after a reset at a tile end");
          write_expect(REG_IRQ_STATUS, 32'h3, RESP_OKAY);
          if (cfg)
            configure(2'b11);
          check_counters($sformatf("after reset kind %0d at offset %0d", kind, offset));
          wait_idle($sformatf("after reset kind %0d at offset %0d", kind, offset));
          tile++;
        end

        // a core reset alone drops the record only while it is in flight
        if (!cfg) begin
          recorded = 0;
          foreach (results[i]) begin
            if (recorded > 0 && results[i] == 0)
              fail("core reset at a tile end: a later reset dropped a record that an earlier one kept");
            recorded += results[i];
          end
          if (results.size() == 0 || results[results.size() - 1] == 0)
            fail("core reset 16 cycles after a marker: the tile was not recorded");
          note($sformatf("core reset after the marker: %0d of %0d tiles recorded", recorded, results.size()));
        end
      end

      run_tile(tile);
      check_counters("at the end");
    endtask

    // =========================================================================
    // Test: resets in each cycle of a start transfer
    // =========================================================================

    static task test_reset_start();
      logic [1:0] response;
      bit         done;
      bit         write_over;
      bit         core;
      bit         cfg;
      int         tile;
      int         survived;
      int         waited;

      power_up("together", 1 << 30);
      configure(2'b11);
      tile = 0;
      run_tile(tile);
      tile++;
      survived = 0;

      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 12; offset++) begin
          core = (kind != 1);
          cfg  = (kind != 0);
          if (!core)
            sb_expect(tile);

          // START, with the reset asserted offset clk_core cycles after its request
          write_over = 1'b0;
          cfg_step();
          fork
            begin
              axil_write(REG_START, 32'h1, 4'hF, response, done, 1'b0);
              write_over = 1'b1;
            end
          join_none
          core_steps(offset);
          if (core)
            core_reset_n = 1'b0;
          if (cfg)
            cfg_reset_n = 1'b0;
          core_steps(LOCAL_RESET_LATENCY + 1);
          if (core) begin
            sb_abandon();
            stream_restart(tile_position(tile));
          end
          core_steps(2 * RESET_CFG_CYCLES - LOCAL_RESET_LATENCY - 1 - (core ? 2 : 0));
          core_reset_n = 1'b1;
          cfg_reset_n  = 1'b1;
          waited = 0;
          while (!write_over && waited < 600) begin
            core_step();
            waited++;
          end
          if (!write_over)
            fail("START write neither answered nor ended by the reset");

          // no symbol from a start that was reset away; after a cfg reset alone
          // the tile runs whole or not at all
          core_steps(core ? 400 : 1500);
          if (!core) begin
            if (sb_beats > 0 || sb_tile < 0) begin
              survived++;
              wait_tile_end(tile);
              finish_tile(tile, $sformatf("started before a cfg reset at offset %0d", offset));
              tile++;
            end
            else begin
              sb_abandon();
            end
          end

          // a later start works
          wait_core_ready($sformatf("after reset kind %0d at offset %0d", kind, offset));
          if (cfg)
            configure(2'b11);
          run_tile(tile);
          tile++;
        end
      end
      note($sformatf("%0d of 12 starts ran to the end across a cfg reset", survived));
      check_counters("at the end");
    endtask

    // =========================================================================
    // Helpers for the reset sweeps
    // =========================================================================

    // Every register once a reset of the given domains has ended and no tile
    // has been recorded since. A core reset alone leaves CONTROL, IRQ_STATUS
    // and ERROR_CAUSE as they were.
    static task check_reset_state(bit cfg, logic [1:0] control, logic [1:0] recorded, string where);
      read_expect(REG_ID,          ID_VALUE,                        '1,    where);
      read_expect(REG_CONTROL,     cfg ? 32'h0 : 32'(control),      32'h3, where);
      read_expect(REG_START,       0,                               '1,    where);
      read_expect(REG_STATUS,      32'h2,                           32'h7, where);
      read_expect(REG_IRQ_STATUS,  32'(recorded),                   32'h3, where);
      read_expect(REG_ERROR_CAUSE, cfg ? 32'h0 : 32'(shadow_cause), 32'hF, where);
      check_counters(where);
    endtask

    // The first access after a reset: CONTROL, which a cfg reset clears, or
    // STATUS after a core reset alone, whose busy bit it clears.
    static task first_read(bit cfg, output logic [31:0] value, output bit done, output real accepted);
      axil_read(cfg ? REG_CONTROL : REG_STATUS, value, done, 1'b0);
      accepted = port_read_time;
    endtask

    // The beat offered in the first clk_core cycle after a core reset must be
    // taken as soon as the two synchronizer flops and the tready register
    // let it, LOCAL_RESET_LATENCY edges after the release.
    static task first_beat(string where);
      int waited;
      waited = 0;
      while (bench_count[CNT_BEAT] == 0 && waited < LOCAL_RESET_LATENCY) begin
        core_step();
        waited++;
      end
      if (bench_count[CNT_BEAT] == 0)
        fail($sformatf("%s: no stream beat taken within %0d cycles of release", where, LOCAL_RESET_LATENCY));
    endtask

    // Waits until the tile has ended or the block is idle with none of its
    // symbols seen, which means that its start was dropped.
    static task tile_outcome(int tile, string where, output bit ran);
      int waited;
      cfg_steps(CROSS_RESET_LATENCY / 2 + 2);
      waited = 0;
      while (sb_tile >= 0 && !(idle && sb_beats == 0) && waited < 2 * tile_timeout(tile)) begin
        core_step();
        waited++;
      end
      if (sb_tile >= 0 && !(idle && sb_beats == 0)) begin
        fail($sformatf("%s: tile %0d neither ended nor dropped (%0d symbol beats)", where, tile, sb_beats));
        end_run();
      end
      ran = (sb_tile < 0);
    endtask

    // =========================================================================
    // Test: minimum resets over every cycle of both handshakes
    // =========================================================================

    // A START request is driven at a clk_cfg edge and a reset of the minimum
    // length falls at every clk_core cycle from 16 before the request to 12
    // after it, so the releases also sweep across the request. With their
    // synchronizers and retimed copies, the resets then meet every cycle from
    // the request to the core taking the start.
    //
    // A start accepted after the release must run. One accepted before the
    // release of a core reset must not. Across a cfg reset alone an earlier
    // start runs whole or not at all.
    static task sweep_start(int kind, int offset, inout int tile, inout int runs);
      logic [31:0] value;
      logic [1:0]  response;
      bit          done;
      bit          write_over;
      bit          read_done;
      bit          core;
      bit          cfg;
      bit          accepted;
      bit          may_run;
      bit          must_run;
      bit          ran;
      int          accepts;
      int          request;
      int          assert_at;
      int          release_at;
      int          last;
      real         assert_time;
      real         release_time;
      real         read_time;
      int          waited;
      string       where;

      core       = (kind != 1);
      cfg        = (kind != 0);
      where      = $sformatf("start sweep, reset kind %0d at %0d", kind, offset);
      request    = 2 * RESET_CFG_CYCLES;
      assert_at  = request + offset;
      release_at = assert_at + 2 * RESET_CFG_CYCLES;
      last       = (release_at > request) ? release_at : request;
      write_over = 1'b0;
      read_done  = 1'b0;
      accepts    = port_write_accepts;
      sb_expect(tile);

      cfg_step();
      for (int c = 0; c <= last; c++) begin
        if (c == assert_at) begin
          if (core)
            core_reset_n = 1'b0;
          if (cfg)
            cfg_reset_n = 1'b0;
          assert_time = $realtime;
        end
        if (c == release_at) begin
          core_reset_n  = 1'b1;
          cfg_reset_n   = 1'b1;
          release_time  = $realtime;
          if (core)
            sb_expect(tile);
          fork
            first_read(cfg, value, read_done, read_time);
          join_none
          if (core)
            fork
              first_beat(where);
            join_none
        end
        if (c == request) begin
          fork
            begin
              axil_write(REG_START, 32'h1, 4'hF, response, done, 1'b0);
              write_over = 1'b1;
            end
          join_none
        end
        if (core && c == assert_at + LOCAL_RESET_LATENCY) begin
          sb_abandon();
          restart_position = tile_position(tile);
          restart_request  = 1'b1;
        end
        if (c < last)
          core_step();
      end

      waited = 0;
      while (!(write_over && read_done) && waited < 600) begin
        core_step();
        waited++;
      end
      if (!write_over || !read_done) begin
        fail($sformatf("%s: START write or first read still open (write %0d, read %0d)", where, write_over,
                       read_done));
        end_run();
      end

      // the first access after release
      accepted = (port_write_accepts != accepts);
      if (cfg && value[1:0] != 0)
        fail($sformatf("%s: CONTROL in the first cycle after release reads 0x%08h", where, value));
      if (!cfg && value[0] && !(accepted && done && response == RESP_OKAY &&
                                port_write_time > release_time && port_write_time < read_time))
        fail($sformatf("%s: STATUS in the first cycle after release reads 0x%08h", where, value));

      // what the start may do
      must_run = 1'b0;
      may_run  = 1'b0;
      if (accepted && port_write_time > release_time) begin
        if (!done)
          fail($sformatf("%s: START accepted after release got no response", where));
        else if (!core && response != RESP_OKAY)
          fail($sformatf("%s: START after a cfg reset alone refused", where));
        must_run = done && (response == RESP_OKAY);
        may_run  = must_run;
      end
      else if (accepted) begin
        may_run = !core;
        if (done && port_write_time < assert_time && response != RESP_OKAY)
          fail($sformatf("%s: START refused before any reset", where));
      end
      if (kind == 0 && !done)
        fail($sformatf("%s: START not answered across a core reset alone", where));

      tile_outcome(tile, where, ran);
      if (ran && !may_run)
        fail($sformatf("%s: a start that the reset must drop ran (accepted %0d, %0.2f ns after the reset, response %0d)",
                       where, accepted, port_write_time - assert_time, response));
      if (!ran && must_run)
        fail($sformatf("%s: a start accepted after release did not run", where));
      if (ran) begin
        finish_tile(tile, where);
        runs++;
        tile++;
      end
      else begin
        sb_abandon();
      end

      // reset values, then a tile against the reference
      wait_core_ready(where);
      check_reset_state(cfg, 2'b11, 2'b00, where);
      if (cfg)
        configure(2'b11);
      run_tile(tile);
      tile++;
    endtask

    // The held marker is released at a clk_cfg edge, and a reset of the
    // minimum length falls at every clk_core cycle from the given first
    // offset to 16 after the release. A cfg reset alone sweeps from 30 cycles
    // before, so that the marker also comes after its release.
    //
    // A cfg reset clears a completion that comes before its release, and one
    // that comes later than the retimed copy must be recorded. A core reset
    // alone keeps a record once it has crossed.
    static task sweep_done(int kind, int offset, inout int tile, ref int recorded[$]);
      logic [31:0] value;
      bit          read_done;
      bit          core;
      bit          cfg;
      bit          taken;
      int          markers;
      int          marker_release;
      int          assert_at;
      int          release_at;
      int          last;
      int          release_cycle;
      real         read_time;
      logic [1:0]  expected;
      string       where;

      core           = (kind != 1);
      cfg            = (kind != 0);
      where          = $sformatf("done sweep, reset kind %0d at %0d", kind, offset);
      marker_release = 30;
      assert_at      = marker_release + offset;
      release_at     = assert_at + 2 * RESET_CFG_CYCLES;
      last           = (release_at > marker_release) ? release_at : marker_release;
      read_done      = 1'b0;

      hold_marker = 1'b1;
      markers     = markers_seen;
      start_tile(tile);
      wait_marker_waiting(tile);

      cfg_step();
      for (int c = 0; c <= last; c++) begin
        if (c == assert_at) begin
          if (core)
            core_reset_n = 1'b0;
          if (cfg)
            cfg_reset_n = 1'b0;
        end
        if (c == release_at) begin
          core_reset_n  = 1'b1;
          cfg_reset_n   = 1'b1;
          release_cycle = cycle;
          fork
            first_read(cfg, value, read_done, read_time);
          join_none
          if (core)
            fork
              first_beat(where);
            join_none
        end
        if (c == marker_release)
          hold_marker = 1'b0;
        if (core && c == assert_at + LOCAL_RESET_LATENCY) begin
          sb_abandon();
          restart_position = tile_position(tile + 1);
          restart_request  = 1'b1;
        end
        if (c < last)
          core_step();
      end

      // the first access after release
      while (!read_done && cycle - release_cycle < 600)
        core_step();
      if (!read_done)
        fail($sformatf("%s: first read after release not answered", where));
      else if (cfg && value[1:0] != 0)
        fail($sformatf("%s: CONTROL in the first cycle after release reads 0x%08h", where, value));
      else if (!cfg && value[0])
        fail($sformatf("%s: STATUS in the first cycle after release reads 0x%08h", where, value));

      // a tile in progress goes on through a cfg reset alone
      if (!core)
        wait_tile_end(tile);
      taken = (markers_seen != markers);
      wait_core_ready(where);

      // the record of the tile
      read_reg(REG_IRQ_STATUS, value);
      expected = value[1:0];
      if (value[1] || (!taken && value[0]))
        fail($sformatf("%s: IRQ_STATUS %b with marker taken %0d", where, value[1:0], taken));
      if (cfg && taken && marker_cycle <= release_cycle && value[0])
        fail($sformatf("%s: completion %0d cycles before the release recorded", where,
                       release_cycle - marker_cycle));
      if (cfg && taken && marker_cycle > release_cycle + CROSS_RESET_LATENCY && !value[0])
        fail($sformatf("%s: completion %0d cycles after the release not recorded", where,
                       marker_cycle - release_cycle));
      if (taken && kind != 2)
        recorded.push_back(int'(value[0]));

      check_reset_state(cfg, 2'b11, expected & 2'b01, where);
      if (expected != 0) begin
        write_expect(REG_IRQ_STATUS, 32'h3, RESP_OKAY);
        wait_irq(1'b0, where);
      end
      if (cfg)
        configure(2'b11);
      tile++;
      run_tile(tile);
      tile++;
    endtask

    // Over a sweep the record may change only once: a core reset alone keeps
    // every record from some offset on, and a cfg reset alone none from some
    // offset on.
    static task check_record_order(int kind, int recorded[$]);
      int changes;
      changes = 0;
      for (int i = 1; i < recorded.size(); i++)
        if (recorded[i] != recorded[i - 1])
          changes++;
      if (recorded.size() == 0 || changes > 1)
        fail($sformatf("done sweep, reset kind %0d: record by offset %p", kind, recorded));
      else if (kind == 0 && recorded[recorded.size() - 1] == 0)
        fail("done sweep: a core reset 16 cycles after the marker dropped the record");
      else if (kind == 1 && (recorded[0] == 0 || recorded[recorded.size() - 1] != 0))
        fail($sformatf("done sweep: cfg reset record by offset %p", recorded));
      note($sformatf("done sweep, reset kind %0d: %0d of %0d tiles recorded", kind,
                     recorded.sum(), recorded.size()));
    endtask

    static task test_reset_sweep();
      int tile;
      int runs;
      int first;
      int recorded[$];

      power_up("together", 1 << 30);
      configure(2'b11);
      tile = 0;
      run_tile(tile);
      tile++;

      runs = 0;
      for (int kind = 0; kind < 3; kind++)
        for (int offset = -2 * RESET_CFG_CYCLES; offset <= 12; offset++)
          sweep_start(kind, offset, tile, runs);
      note($sformatf("start sweep: %0d of %0d swept starts ran", runs, 3 * (2 * RESET_CFG_CYCLES + 13)));

      for (int kind = 0; kind < 3; kind++) begin
        recorded.delete();
        first = (kind == 1) ? -30 : -4;
        for (int offset = first; offset <= 16; offset++)
          sweep_done(kind, offset, tile, recorded);
        if (kind != 2)
          check_record_order(kind, recorded);
      end

      check_counters("at the end");
    endtask

    // =========================================================================
    // Test: minimum resets from random states
    // =========================================================================

    // Each round starts a tile with random ready, stream gaps and interrupt
    // enables, leaves a register access in flight and resets a random domain
    // for the minimum length at a random clk_core cycle between the start and
    // about the tile's end. The block must then hold its reset values and
    // decode the next tile exactly.
    static task test_reset_random();
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0]  response;
      logic [1:0]  expected;
      bit          done;
      bit          read_done;
      bit          access_over;
      bit          core;
      bit          cfg;
      bit          taken;
      int          kind;
      int          tile;
      int          markers;
      int          delay;
      int          assert_cycle;
      int          release_cycle;
      real         read_time;
      int          waited;
      int          rounds;
      int          counts[3];
      int          ended;
      string       where;

      case ($urandom_range(2))
        0:       power_up("core_first", 1 << 30);
        1:       power_up("cfg_first", 1 << 30);
        default: power_up("together", 1 << 30);
      endcase
      configure(2'b11);
      tile = 0;
      run_tile(tile);
      tile++;
      foreach (counts[i])
        counts[i] = 0;
      rounds = 40;
      ended  = 0;

      for (int round = 0; round < rounds; round++) begin
        kind  = $urandom_range(2);
        core  = (kind != 1);
        cfg   = (kind != 0);
        where = $sformatf("round %0d, reset kind %0d, tile %0d", round, kind, tile);
        counts[kind]++;

        // a tile under random traffic
        ready_mode     = $urandom_range(1) ? READY_RANDOM : READY_HIGH;
        stream_gap_pct = 10 * $urandom_range(3);
        configure(2'($urandom));
        markers = markers_seen;
        start_tile(tile);
        delay = $urandom_range(8, 200 + tile_symbols[case_tile(tile)]);

        // a register access that the reset may meet, requested before the
        // reset so that a cfg reset ends it
        access_over = (delay < 27);
        if (!access_over)
          fork
            begin
              core_steps(delay - $urandom_range(3, 24));
              if (kind == 0 || $urandom_range(1))
                axil_write(REG_CONTROL, $urandom, 4'hF, response, done);
              else
                axil_read(12'(4 * $urandom_range(13)), data, done);
              access_over = 1'b1;
            end
          join_none

        // reset of the minimum length
        core_steps(delay);
        stream_gap_pct = 0;
        if (core)
          core_reset_n = 1'b0;
        if (cfg)
          cfg_reset_n = 1'b0;
        assert_cycle = cycle;
        for (int c = 0; c < 2 * RESET_CFG_CYCLES; c++) begin
          core_step();
          if (core && c == LOCAL_RESET_LATENCY) begin
            sb_abandon();
            restart_position = tile_position(tile + 1);
            restart_request  = 1'b1;
          end
        end
        core_reset_n  = 1'b1;
        cfg_reset_n   = 1'b1;
        release_cycle = cycle;
        ready_mode    = READY_HIGH;

        // an access in the first cycle after release on each side, the read
        // on the channel that the access in flight leaves free
        if (core)
          fork
            first_beat(where);
          join_none
        first_read(cfg, value, read_done, read_time);
        if (!read_done)
          fail($sformatf("%s: first read after release not answered", where));
        else if (cfg && value[1:0] != 0)
          fail($sformatf("%s: CONTROL in the first cycle after release reads 0x%08h", where, value));
        else if (!cfg && value[0])
          fail($sformatf("%s: STATUS in the first cycle after release reads 0x%08h", where, value));
        waited = 0;
        while (!access_over && waited < 600) begin
          core_step();
          waited++;
        end
        if (!access_over)
          fail($sformatf("%s: the access in flight neither ended nor was reset", where));

        // a tile in progress goes on through a cfg reset alone
        if (!core)
          wait_tile_end(tile, 4);
        taken = (markers_seen != markers);
        if (taken && marker_cycle < assert_cycle)
          ended++;
        wait_core_ready(where);

        // the record of the tile
        read_reg(REG_IRQ_STATUS, value);
        expected = value[1:0];
        if (value[1] || (!taken && value[0]))
          fail($sformatf("%s: IRQ_STATUS %b with marker taken %0d", where, value[1:0], taken));
        if (cfg && taken && marker_cycle <= release_cycle && value[0])
          fail($sformatf("%s: completion %0d cycles before the release recorded", where,
                         release_cycle - marker_cycle));
        if (cfg && taken && marker_cycle > release_cycle + CROSS_RESET_LATENCY && !value[0])
          fail($sformatf("%s: completion %0d cycles after the release not recorded", where,
                         marker_cycle - release_cycle));
        if (!cfg && taken && marker_cycle + CROSS_RESET_LATENCY < assert_cycle && !value[0])
          fail($sformatf("%s: completion %0d cycles before a core reset dropped", where,
                         assert_cycle - marker_cycle));

        check_reset_state(cfg, shadow_control, expected, where);
        if (expected != 0) begin
          write_expect(REG_IRQ_STATUS, 32'h3, RESP_OKAY);
          wait_irq(1'b0, where);
        end

        // the next tile against the reference
        tile++;
        configure(2'b11);
        run_tile(tile);
        tile++;
      end
      note($sformatf("%0d rounds: %0d core, %0d cfg, %0d both; %0d tiles ended before their reset", rounds,
                     counts[0], counts[1], counts[2], ended));
      check_counters("at the end");
    endtask

  endclass

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    real watchdog_ns;


    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":                       case_name = "workload";
      "errors":                         case_name = "errors";
      "control", "reset_start",
      "reset_done", "reset_sweep":      case_name = "small";
      default:                          case_name = "blocks";
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, case %s, seed %0d", test_name, case_name, seed);
    load_case();

    // watchdog
    case (test_name)
      "workload", "reset_start",
      "reset_done":              watchdog_ns = 200000.0;
      "reset_sweep",
      "reset_random":            watchdog_ns = 400000.0;
      default:                   watchdog_ns = 120000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        end_run($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload":         bench_steps::test_workload();
      "blocks":           bench_steps::test_sequence();
      "errors":           bench_steps::test_errors();
      "random":           bench_steps::test_random();
      "starve":           bench_steps::test_starve();
      "control":          bench_steps::test_control();
      "reset_core":       bench_steps::test_reset_core();
      "reset_cfg":        bench_steps::test_reset_cfg();
      "reset_start":      bench_steps::test_reset_start();
      "reset_done":       bench_steps::test_reset_done();
      "reset_sweep":      bench_steps::test_reset_sweep();
      "reset_random":     bench_steps::test_reset_random();
      default:            end_run($sformatf("unknown test %s", test_name));
    endcase

    // every expected beat seen, every request answered
    cfg_steps(20);
    if (sb_tile >= 0)
      fail($sformatf("tile %0d still expected at the end (%0d beats seen)", sb_tile, sb_beats));
    if (write_outstanding != 0 || read_outstanding != 0)
      fail("AXI4-Lite request without a response at the end");
    $display("run %s: %0d tiles ended, %0d symbol beats, %0d cycles, %0.1f ns", test_name, markers_seen,
             beats_seen, cycle, $realtime);
    end_run();
  end

endmodule
