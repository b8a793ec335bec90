`timescale 1ns/1ps

// Self-checking top-level testbench of Peony-S3D.
module peony_s3d_tb;

  // SIZES
  localparam int LINE_PIXELS   = 3840;
  localparam int VIDEO_DEPTH   = 1 << 20;
  localparam int DMA_DEPTH     = 1 << 17;
  localparam int RING_DEPTH    = 1 << 16;
  localparam int EXPECT_DEPTH  = 1 << 20;
  localparam int PAIR_HISTORY  = 1 << 14;
  localparam int RING_HISTORY  = 16;
  localparam int PACKET_SLOTS  = 256;
  localparam int BARRIERS      = 1 << 16;

  // LIMITS
  localparam int  MAX_ERRORS         = 10;
  localparam int  MAX_RETRIES        = 1000;
  localparam int  END_CYCLES         = 2000;     // pclk cycles watched for stray output at the end
  localparam int  LATENCY_LIMIT      = 12;
  localparam int  BOUNDARY_PIXELS    = 4;        // first pixels of a frame, held through the boundary
  localparam int  BOUNDARY_HOLD      = 512;      // input stop at a frame boundary
  localparam int  START_RESET_CYCLES = 16;
  localparam real STALL_LIMIT_NS     = 100000.0; // watchdog: time without progress
  localparam real RUN_LIMIT_NS       = 20000000.0;

  // TIMING
  // Inputs change a little after each edge, and outputs are read a little
  // later again as the values for the coming edge. The block's clocks pass
  // through mux cells and its synchroniser cells update at once, so either
  // action on the edge itself would race the block.
  localparam real PCLK_DRIVE_NS = 0.1;
  localparam real PCLK_SAMPLE_NS = 0.2;
  localparam real RING_DRIVE_NS = 1.0;
  localparam real RING_SAMPLE_NS = 2.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam real RING_HALF_NS  = 5.0;
  localparam real EDGE_GUARD_NS = 0.05;
  localparam real SCAN_HALF_NS = 0.625;
  localparam real SCAN_SAMPLE_NS = 0.2;
  localparam int  SCAN_FIRST_EDGE = 3;   // scan_en passes two retiming flops
  localparam int  SCAN_LOADS [2] = '{21, 10};

  // RECORD KINDS
  localparam logic [3:0] VIDEO_PAIR = 4'd0;
  localparam logic [3:0] VIDEO_WAIT = 4'd1;
  localparam logic [3:0] VIDEO_POST = 4'd2;
  localparam logic [3:0] VIDEO_IDLE = 4'd3;
  localparam logic [3:0] DMA_WAIT   = 4'd4;
  localparam logic [3:0] DMA_POST   = 4'd5;
  localparam logic [3:0] DMA_IDLE   = 4'd6;
  localparam logic [3:0] RING_WRITE = 4'd0;
  localparam logic [3:0] RING_READ  = 4'd1;
  localparam logic [3:0] RING_IDLE  = 4'd2;
  localparam logic [3:0] RING_WAIT  = 4'd3;
  localparam logic [3:0] RING_POST  = 4'd4;
  localparam logic [3:0] RING_RESET = 4'd5;
  localparam logic [3:0] RING_DRAIN = 4'd6;
  localparam logic [3:0] RING_RAW   = 4'd7;
  localparam logic [3:0] RING_TEST  = 4'd8;
  localparam logic [3:0] RING_RAW_LAST = 4'd9;
  localparam logic [3:0] RING_PCLK  = 4'd10;
  localparam logic [3:0] EXPECT_BEAT = 4'd0;
  localparam logic [3:0] EXPECT_LINE = 4'd1;
  localparam logic [3:0] EXPECT_SKIP = 4'd2;
  localparam logic [3:0] RECORD_END  = 4'd15;

  // RING PACKET
  localparam logic [7:0] NODE_ID       = 8'h53;
  localparam logic [7:0] COMMAND_WRITE = 8'h80;
  localparam logic [7:0] COMMAND_READ  = 8'h00;
  localparam int         PACKET_WRITE  = 0;
  localparam int         PACKET_READ   = 1;
  localparam int         PACKET_RAW    = 2;
  localparam int         PACKET_PROBE  = 3;

  // CONFIGURATION RESET VALUES
  localparam logic [11:0] HEIGHT_RESET = 12'd2160;

  // PORTS
  logic         pclk = 1'b0;
  logic         prst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [3:0]   scan_phase;
  logic         vin_l_valid = 1'b0;
  logic         vin_l_ready;
  logic [29:0]  vin_l_data = '0;
  logic         vin_l_sof = 1'b0;
  logic         vin_l_eol = 1'b0;
  logic         vin_r_valid = 1'b0;
  logic         vin_r_ready;
  logic [29:0]  vin_r_data = '0;
  logic         vin_r_sof = 1'b0;
  logic         vin_r_eol = 1'b0;
  logic         dma_valid = 1'b0;
  logic         dma_ready;
  logic [127:0] dma_data = '0;
  logic         dma_plane = 1'b0;
  logic         dma_last = 1'b0;
  logic         wb_l_valid;
  logic         wb_l_ready = 1'b0;
  logic [29:0]  wb_l_data;
  logic [3:0]   wb_l_tag;
  logic         wb_r_valid;
  logic         wb_r_ready = 1'b0;
  logic [29:0]  wb_r_data;
  logic [3:0]   wb_r_tag;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_strobe = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_strobe;

  // DESIGN
  peony_s3d dut (
    .pclk            (pclk),
    .prst_n          (prst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_phase      (scan_phase),
    .vin_l_valid     (vin_l_valid),
    .vin_l_ready     (vin_l_ready),
    .vin_l_data      (vin_l_data),
    .vin_l_sof       (vin_l_sof),
    .vin_l_eol       (vin_l_eol),
    .vin_r_valid     (vin_r_valid),
    .vin_r_ready     (vin_r_ready),
    .vin_r_data      (vin_r_data),
    .vin_r_sof       (vin_r_sof),
    .vin_r_eol       (vin_r_eol),
    .dma_valid       (dma_valid),
    .dma_ready       (dma_ready),
    .dma_data        (dma_data),
    .dma_plane       (dma_plane),
    .dma_last        (dma_last),
    .wb_l_valid      (wb_l_valid),
    .wb_l_ready      (wb_l_ready),
    .wb_l_data       (wb_l_data),
    .wb_l_tag        (wb_l_tag),
    .wb_r_valid      (wb_r_valid),
    .wb_r_ready      (wb_r_ready),
    .wb_r_data       (wb_r_data),
    .wb_r_tag        (wb_r_tag),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe)
  );

  // CASE FILES
  logic [67:0]  video_mem [VIDEO_DEPTH];
  logic [131:0] dma_mem [DMA_DEPTH];
  logic [39:0]  ring_mem [RING_DEPTH];
  logic [51:0]  expect_l_mem [EXPECT_DEPTH];
  logic [51:0]  expect_r_mem [EXPECT_DEPTH];
  logic [127:0] knobs_mem [1];

  string case_name;
  string case_dir;
  string expect_dir;

  // KNOBS
  int unsigned gap_percent [2];
  int unsigned wb_low_percent [2];
  int unsigned dma_gap_percent;
  int unsigned seed;
  bit          measure;
  bit          scan_check;

  // RUN STATE
  int      error_count = 0;
  bit      finishing = 1'b0;
  bit      ending = 1'b0;
  bit      set_up = 1'b0;
  bit      started = 1'b0;
  int      pclk_cycle = 0;
  int      ring_cycle = 0;
  int      scan_edges = 0;
  realtime last_progress = 0.0;
  realtime last_ring_edge = 0.0;

  // CLOCKS
  real     period_ns = 0.909;
  real     pclk_high_ns;
  real     pclk_low_ns;
  bit      clocks_stop = 1'b0;
  bit      pclk_parked = 1'b0;
  bit      ring_parked = 1'b0;

  // RANDOM STREAMS
  int unsigned random_gap [2];
  int unsigned random_wb [2];
  int unsigned random_dma;
  int unsigned random_ring;
  int unsigned random_fill;

  // BARRIERS
  bit      posted [BARRIERS];
  realtime posted_time [BARRIERS];

  // RESETS
  logic    prst_sample [2];          // prst_n at the last two pclk edges
  logic    ring_rst_sample [2];
  bit      pclk_domain_reset = 1'b1;
  bit      ring_domain_reset = 1'b1;
  bit      ring_reset_history [RING_HISTORY];
  int      pclk_resets = 0;          // pclk domain resets applied by ring records
  int      pclk_resets_entered = 0;  // of those, how many the domain has entered
  realtime pclk_pulse_end = 0.0;
  realtime ring_pulse_end = 0.0;

  // CONFIGURATION SHADOW
  // Only the height that the bench wrote is followed, to frame the input
  // for the latency figure.
  logic [11:0] shadow_height = HEIGHT_RESET;

  // VIDEO DRIVER
  int      video_index [2];
  bit      video_offer [2];
  bit      video_done = 1'b0;
  bit      video_idle_running = 1'b0;
  longint  video_idle_left = 0;
  int      video_reset_seen = 0;
  int      left_transfer_edge [$];
  bit      left_transfer_sof [$];
  int      right_transfer_edge [$];
  longint  transfers [2];

  // INPUT FRAMING
  bit      in_frame = 1'b0;
  int      frame_pixel = 0;
  int      frame_height = 0;
  longint  frame_pairs_total = 0;    // in-frame pairs since the last reset
  int      pair_edge [PAIR_HISTORY];
  longint  frame_start [2][$];
  longint  pairs_formed = 0;
  longint  pairs_discarded = 0;
  longint  frames_started = 0;
  int      first_pair_edge = -1;
  int      last_pair_edge = -1;
  int      input_hold = 0;             // cycles with both eyes offered and refused
  int      input_hold_max = 0;
  longint  frames_completed = 0;

  // DMA DRIVER
  int      dma_index = 0;
  bit      dma_offer = 1'b0;
  bit      dma_done = 1'b0;
  bit      dma_idle_running = 1'b0;
  longint  dma_idle_left = 0;
  int      dma_reset_seen = 0;
  longint  dma_beats = 0;

  // WRITE-BACK RECEIVERS
  bit          wb_ready_next [2];
  bit          wb_stalled [2];
  logic [29:0] wb_held_data [2];
  logic [3:0]  wb_held_tag [2];
  int          expect_index [2];
  bit          skipping [2];
  bit          provisional [2];      // in the first frame after a skip
  int          skip_index [2];
  string       held_errors [2][$];
  int          resets_consumed [2];
  logic [31:0] line_crc [2];
  int          line_beats [2];
  logic [33:0] line_first_beat [2];
  longint      beats_received [2];
  longint      beats_skipped [2];
  longint      lines_checked [2];
  int          out_frame [2];
  int          out_line [2];
  int          out_beat [2];
  longint      out_base [2];
  bit          out_base_valid [2];
  int          latency_max = -1;
  longint      latency_count = 0;

  // RING
  logic [7:0]  ring_in_data_history [RING_HISTORY];
  logic        ring_in_strobe_history [RING_HISTORY];
  int          ring_in_position [RING_HISTORY];
  int          ring_in_slot [RING_HISTORY];
  int          packet_queue [$];
  int          packet_type [PACKET_SLOTS];
  logic [7:0]  packet_byte [PACKET_SLOTS][5];
  logic [7:0]  packet_expect [PACKET_SLOTS];
  logic [7:0]  packet_mask [PACKET_SLOTS];
  int          packet_record [PACKET_SLOTS];
  int          packet_first_edge [PACKET_SLOTS];
  bit          packet_done [PACKET_SLOTS];
  bit          packet_complete [PACKET_SLOTS];
  int          packet_next = 0;
  longint      packets_sent = 0;
  longint      packets_returned = 0;
  longint      writes_refused = 0;
  bit          ring_aligned = 1'b0;
  bit          ring_done = 1'b0;
  int          ring_index = 0;

  // HELPERS

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit draw_percent(inout int unsigned state, input int unsigned percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic string eye_name(int eye);
    return (eye == 0) ? "left" : "right";
  endfunction

  function automatic bit barrier_ready(logic [15:0] id);
    return posted[id] && (posted_time[id] < $realtime);
  endfunction

  task automatic post_barrier(logic [15:0] id);
    if (!posted[id]) begin
      posted[id] = 1'b1;
      posted_time[id] = $realtime;
    end
    last_progress = $realtime;
  endtask

  function automatic logic [51:0] expect_record(int eye, int index);
    return (eye == 0) ? expect_l_mem[index] : expect_r_mem[index];
  endfunction

  // CRC-32 of zlib, reflected, one byte at a time
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc ^= {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [33:0] beat);
    logic [39:0] word;
    word = {6'd0, beat};
    for (int byte_index = 0; byte_index < 5; byte_index++)
      crc = crc_byte(crc, word[8*byte_index +: 8]);
    return crc;
  endfunction

  // VERDICT

  task automatic print_summary();
    $display("BENCH case %s: %0d pclk cycles, %0d ring cycles", case_name, pclk_cycle, ring_cycle);
    $display("BENCH video: %0d left and %0d right transfers, %0d pairs, %0d discarded, %0d frames started",
             transfers[0], transfers[1], pairs_formed, pairs_discarded, frames_started);
    $display("BENCH dma: %0d beats", dma_beats);
    for (int eye = 0; eye < 2; eye++)
      $display("BENCH write-back %s: %0d beats, %0d skipped, %0d lines checked, expected record %0d",
               eye_name(eye), beats_received[eye], beats_skipped[eye], lines_checked[eye], expect_index[eye]);
    $display("BENCH ring: %0d packets sent, %0d returned, %0d writes refused and retried, record %0d",
             packets_sent, packets_returned, writes_refused, ring_index);
    $display("BENCH longest input hold after the first frame: %0d cycles", input_hold_max);
    if (scan_check)
      $display("BENCH shift phases: %0d scan_clk edges checked", scan_edges);
    if (measure)
      $display("BENCH latency measured on %0d beats", latency_count);
  endtask

  task automatic finish_run();
    real rate;
    if (finishing)
      return;
    finishing = 1'b1;
    print_summary();
    $display("FIGURE cycles %0d", pclk_cycle);
    if (measure) begin
      if (last_pair_edge > first_pair_edge && first_pair_edge >= 0) begin
        rate = real'(pairs_formed) / real'(last_pair_edge - first_pair_edge + 1);
        $display("FIGURE pixels_per_cycle %0.4f", rate);
      end
      if (latency_max >= 0)
        $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL: %s [%0.3f ns, pclk cycle %0d]", message, $realtime, pclk_cycle);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endtask

  // SET-UP
  initial begin : case_setup
    for (int index = 0; index < VIDEO_DEPTH; index++)
      video_mem[index] = '1;
    for (int index = 0; index < DMA_DEPTH; index++)
      dma_mem[index] = '1;
    for (int index = 0; index < RING_DEPTH; index++)
      ring_mem[index] = '1;
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_l_mem[index] = '1;
      expect_r_mem[index] = '1;
    end
    knobs_mem[0] = '0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      fail("no +case=NAME given");
      finish_run();
    end
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = {"tests/cases/", case_name};
    if (!$value$plusargs("expect_dir=%s", expect_dir))
      expect_dir = case_dir;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      fail("bad +period_ns");

    load_case();

    gap_percent[0] = knobs_mem[0][7:0];
    gap_percent[1] = knobs_mem[0][15:8];
    wb_low_percent[0] = knobs_mem[0][23:16];
    wb_low_percent[1] = knobs_mem[0][31:24];
    dma_gap_percent = knobs_mem[0][39:32];
    seed = knobs_mem[0][63:48];
    measure = knobs_mem[0][64];
    scan_check = knobs_mem[0][65];
    clocks_stop = scan_check;
    random_gap[0] = 32'h1000_0001 ^ (seed * 32'h9E37_79B9);
    random_gap[1] = 32'h2000_0003 ^ (seed * 32'h85EB_CA6B);
    random_wb[0]  = 32'h3000_0005 ^ (seed * 32'hC2B2_AE35);
    random_wb[1]  = 32'h4000_0007 ^ (seed * 32'h27D4_EB2F);
    random_dma    = 32'h5000_0009 ^ (seed * 32'h1656_67B1);
    random_ring   = 32'h6000_000B ^ (seed * 32'hD3A2_646C);
    random_fill   = 32'h7000_000D ^ (seed * 32'hFD70_46C5);

    for (int eye = 0; eye < 2; eye++) begin
      video_index[eye] = 0;
      video_offer[eye] = 1'b0;
      transfers[eye] = 0;
      wb_ready_next[eye] = 1'b0;
      wb_stalled[eye] = 1'b0;
      expect_index[eye] = 0;
      skipping[eye] = 1'b0;
      resets_consumed[eye] = 0;
      line_crc[eye] = 32'hFFFF_FFFF;
      line_beats[eye] = 0;
      beats_received[eye] = 0;
      beats_skipped[eye] = 0;
      provisional[eye] = 1'b0;
      skip_index[eye] = 0;
      lines_checked[eye] = 0;
      out_frame[eye] = -1;
      out_line[eye] = 0;
      out_beat[eye] = 0;
      out_base_valid[eye] = 1'b0;
      if (expect_record(eye, 0)[51:48] == EXPECT_SKIP)
        skipping[eye] = 1'b1;
    end
    for (int slot = 0; slot < RING_HISTORY; slot++) begin
      ring_in_position[slot] = -1;
      ring_in_strobe_history[slot] = 1'b0;
      ring_reset_history[slot] = 1'b1;
    end
    for (int id = 0; id < BARRIERS; id++) begin
      posted[id] = 1'b0;
      posted_time[id] = 0.0;
    end
    prst_sample[0] = 1'b0;
    prst_sample[1] = 1'b0;
    ring_rst_sample[0] = 1'b0;
    ring_rst_sample[1] = 1'b0;
    set_up = 1'b1;
  end

  task automatic load_case();
    string path;
    path = {case_dir, "/knobs.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, knobs_mem);
    path = {case_dir, "/video.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, video_mem);
    path = {case_dir, "/dma.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, dma_mem);
    path = {case_dir, "/ring.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, ring_mem);
    path = {expect_dir, "/expect_l.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, expect_l_mem);
    path = {expect_dir, "/expect_r.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, expect_r_mem);
  endtask

  // CLOCK GENERATORS
  // The high and low phases are whole picoseconds that add up to the period.
  // A ring record may slow pclk for a while and then give back the run's
  // period (0).
  task automatic set_pclk_period(int period_ps);
    if (period_ps == 0)
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    pclk_high_ns = real'(period_ps / 2) / 1000.0;
    pclk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
  endtask

  initial begin : pclk_generator
    wait (set_up);
    set_pclk_period(0);
    forever begin
      if (clocks_stop) begin
        pclk_parked = 1'b1;
        wait (!clocks_stop);
        pclk_parked = 1'b0;
      end
      #(pclk_low_ns);
      pclk = 1'b1;
      #(pclk_high_ns);
      pclk = 1'b0;
    end
  end

  // ring_clk is asynchronous to pclk, so it starts at an odd phase.
  initial begin : ring_clock_generator
    #(RING_PHASE_NS);
    forever begin
      if (clocks_stop) begin
        ring_parked = 1'b1;
        wait (!clocks_stop);
        ring_parked = 1'b0;
      end
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // START-UP RESET
  // With the shift check, the clocks start only after it, so the counts
  // below start then too.
  initial begin : start_reset
    fork
      begin
        repeat (START_RESET_CYCLES) @(posedge pclk);
        #(PCLK_DRIVE_NS);
        prst_n = 1'b1;
      end
      begin
        repeat (START_RESET_CYCLES) @(posedge ring_clk);
        #(RING_DRIVE_NS);
        ring_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_aligned = 1'b1;
    last_progress = $realtime;
    started = 1'b1;
  end

  // SHIFT CLOCK GENERATOR
  // Checked before the start-up reset, with pclk and ring_clk stopped low,
  // in shift mode. The first load stops in mid-rotation, so the second one
  // shows that scan_en low returns the counter to group 0. The registers
  // that the shift pulses clock are cleared by the start-up reset.
  initial begin : shift_check
    wait (set_up);
    if (scan_check) begin
      wait (pclk_parked && ring_parked);
      check_shift_phases();
      clocks_stop = 1'b0;
    end
  end

  task automatic check_shift_phases();
    #(SCAN_HALF_NS);
    if (scan_phase !== 4'b0000)
      fail($sformatf("scan_phase %b before shift, expected 0000", scan_phase));
    test_mode = 1'b1;
    #(SCAN_HALF_NS);
    foreach (SCAN_LOADS[load])
      shift_load(SCAN_LOADS[load]);
    test_mode = 1'b0;
    #(SCAN_HALF_NS);
  endtask

  task automatic shift_load(int edges);
    logic [3:0] expected;
    expected = 4'b0000;
    scan_en = 1'b1;
    #(SCAN_HALF_NS);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      scan_clk = 1'b1;
      #(SCAN_SAMPLE_NS);
      scan_edges++;
      if (expected != 4'b0000)
        expected = {expected[2:0], expected[3]};
      else if (scan_phase !== 4'b0000 || edge_number >= SCAN_FIRST_EDGE)
        expected = 4'b0001;
      if (scan_phase !== expected)
        fail($sformatf("scan_phase %b after scan_clk edge %0d of a load, expected %b", scan_phase, edge_number, expected));
      #(SCAN_HALF_NS - SCAN_SAMPLE_NS);
      scan_clk = 1'b0;
      #(SCAN_HALF_NS);
    end
    scan_en = 1'b0;
    #(SCAN_HALF_NS);
    if (scan_phase !== 4'b0000)
      fail($sformatf("scan_phase %b with scan_en low, expected 0000", scan_phase));
  endtask

  // WATCHDOG
  initial begin : watchdog
    forever begin
      #1000.0;
      if (!finishing && started && ($realtime - last_progress) > STALL_LIMIT_NS) begin
        fail($sformatf("watchdog: no progress for %0.0f ns; video records %0d/%0d, dma record %0d, ring record %0d, expected records %0d/%0d, beats %0d/%0d",
                       STALL_LIMIT_NS, video_index[0], video_index[1], dma_index, ring_index,
                       expect_index[0], expect_index[1], beats_received[0], beats_received[1]));
        finish_run();
      end
      if (!finishing && $realtime > RUN_LIMIT_NS) begin
        fail("watchdog: run time limit reached");
        finish_run();
      end
    end
  end

  // PCLK SIDE
  // One process reads every pclk port as it stands for the coming edge,
  // steps the drivers and receivers through that edge, and drives the
  // values that they chose after it.
  initial begin : pclk_side
    #(PCLK_SAMPLE_NS);
    forever begin
      pclk_step();
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      pclk_drive();
      #(PCLK_SAMPLE_NS - PCLK_DRIVE_NS);
    end
  end

  task automatic pclk_step();
    bit left_transfer;
    bit right_transfer;
    bit dma_transfer;
    pclk_cycle++;

    // RESET WINDOW
    // The domain is in reset from the second edge after prst_n falls to the
    // second edge after it rises. In test mode prst_n acts directly.
    pclk_domain_reset = test_mode ? !prst_n : !prst_sample[1];
    prst_sample[1] = prst_sample[0];
    prst_sample[0] = prst_n;
    if (pclk_cycle >= 3)
      check_pclk_outputs();

    left_transfer = vin_l_valid && (vin_l_ready === 1'b1);
    right_transfer = vin_r_valid && (vin_r_ready === 1'b1);
    dma_transfer = dma_valid && (dma_ready === 1'b1);

    if (pclk_domain_reset && pclk_resets != pclk_resets_entered) begin
      pclk_resets_entered = pclk_resets;
      for (int eye = 0; eye < 2; eye++)
        expect_reset(eye);
    end

    if (pclk_domain_reset)
      clear_pclk_state();

    video_step(left_transfer, right_transfer);
    dma_step(dma_transfer);
    receive_step(0, wb_l_valid === 1'b1, wb_l_ready, wb_l_data, wb_l_tag);
    receive_step(1, wb_r_valid === 1'b1, wb_r_ready, wb_r_data, wb_r_tag);

    if (started && !ending && video_done && dma_done && ring_done && outputs_finished())
      fork
        end_of_run();
      join_none
  endtask

  task automatic check_pclk_outputs();
    if (pclk_domain_reset) begin
      if (vin_l_ready !== 1'b0 || vin_r_ready !== 1'b0 || dma_ready !== 1'b0 ||
          wb_l_valid !== 1'b0 || wb_r_valid !== 1'b0)
        fail($sformatf("ready or valid not low while the pclk domain is in reset (vin ready %b %b, dma ready %b, wb valid %b %b)",
                       vin_l_ready, vin_r_ready, dma_ready, wb_l_valid, wb_r_valid));
    end else if (started) begin
      if ($isunknown({vin_l_ready, vin_r_ready, dma_ready, wb_l_valid, wb_r_valid}))
        fail($sformatf("unknown ready or valid (vin ready %b %b, dma ready %b, wb valid %b %b)",
                       vin_l_ready, vin_r_ready, dma_ready, wb_l_valid, wb_r_valid));
      if (wb_l_valid === 1'b1 && $isunknown({wb_l_data, wb_l_tag}))
        fail("unknown left write-back data or tag");
      if (wb_r_valid === 1'b1 && $isunknown({wb_r_data, wb_r_tag}))
        fail("unknown right write-back data or tag");
    end
  endtask

  // Everything accepted before a pclk reset is lost, so framing starts
  // again.
  task automatic clear_pclk_state();
    left_transfer_edge.delete();
    left_transfer_sof.delete();
    right_transfer_edge.delete();
    in_frame = 1'b0;
    frame_pairs_total = 0;
    frames_completed = 0;
    input_hold = 0;
    for (int eye = 0; eye < 2; eye++) begin
      frame_start[eye].delete();
      out_base_valid[eye] = 1'b0;
      wb_stalled[eye] = 1'b0;
    end
  endtask

  task automatic pclk_drive();
    logic [67:0]  record;
    logic [131:0] beat;

    // VIDEO
    record = video_mem[video_index[0]];
    vin_l_valid = video_offer[0];
    if (video_offer[0]) begin
      vin_l_sof = record[63];
      vin_l_eol = record[62];
      vin_l_data = record[59:30];
    end else if (!video_done) begin
      {vin_l_sof, vin_l_eol} = 2'b00;
      vin_l_data = next_random(random_fill);
    end
    record = video_mem[video_index[1]];
    vin_r_valid = video_offer[1];
    if (video_offer[1]) begin
      vin_r_sof = record[61];
      vin_r_eol = record[60];
      vin_r_data = record[29:0];
    end else if (!video_done) begin
      {vin_r_sof, vin_r_eol} = 2'b00;
      vin_r_data = next_random(random_fill);
    end

    // DMA
    beat = dma_mem[dma_index];
    dma_valid = dma_offer;
    if (dma_offer) begin
      dma_data = beat[127:0];
      dma_plane = beat[128];
      dma_last = beat[129];
    end

    // WRITE-BACK
    wb_l_ready = wb_ready_next[0];
    wb_r_ready = wb_ready_next[1];
  endtask

  // VIDEO DRIVER
  // Each eye walks the same records with its own valid gaps. Both eyes meet
  // at every record that is not a pair, so waits, posts and idles act on
  // the stream as a whole.
  task automatic video_step(bit left_transfer, bit right_transfer);
    logic [67:0] record;
    bit          transfer [2];
    int          index;
    transfer[0] = left_transfer;
    transfer[1] = right_transfer;

    // INPUT HOLD
    // A sustained stream may stop for at most 512 cycles at a frame
    // boundary. The first frame is left out, because its plane lines
    // arrive with it.
    if (video_offer[0] && video_offer[1] && !left_transfer && !right_transfer)
      input_hold++;
    else
      input_hold = 0;
    if (frames_completed > 0 && input_hold > input_hold_max) begin
      input_hold_max = input_hold;
      if (measure && gap_percent[0] == 0 && gap_percent[1] == 0 && input_hold == BOUNDARY_HOLD + 1)
        fail($sformatf("video input held for more than %0d cycles with both eyes offered", BOUNDARY_HOLD));
    end

    for (int eye = 0; eye < 2; eye++)
      if (transfer[eye]) begin
        record = video_mem[video_index[eye]];
        transfers[eye]++;
        if (eye == 0) begin
          left_transfer_edge.push_back(pclk_cycle);
          left_transfer_sof.push_back(record[63]);
        end else begin
          right_transfer_edge.push_back(pclk_cycle);
        end
        video_offer[eye] = 1'b0;
        video_index[eye]++;
        last_progress = $realtime;
      end
    form_pairs();

    if (video_reset_seen != pclk_resets) begin
      video_reset_seen = pclk_resets;
      video_offer[0] = 1'b0;
      video_offer[1] = 1'b0;
      video_idle_running = 1'b0;
      index = (video_index[0] > video_index[1]) ? video_index[0] : video_index[1];
      while (video_mem[index][67:64] != VIDEO_WAIT && video_mem[index][67:64] != RECORD_END)
        index++;
      video_index[0] = index;
      video_index[1] = index;
    end

    if (!started || video_done)
      return;

    while (video_index[0] == video_index[1] && video_mem[video_index[0]][67:64] != VIDEO_PAIR) begin
      record = video_mem[video_index[0]];
      if (record[67:64] == VIDEO_WAIT) begin
        if (!barrier_ready(record[15:0]))
          break;
      end else if (record[67:64] == VIDEO_POST) begin
        post_barrier(record[15:0]);
      end else if (record[67:64] == VIDEO_IDLE) begin
        if (!video_idle_running) begin
          video_idle_running = 1'b1;
          video_idle_left = record[31:0];
        end
        if (video_idle_left > 0) begin
          video_idle_left--;
          last_progress = $realtime;
          break;
        end
        video_idle_running = 1'b0;
      end else if (record[67:64] == RECORD_END) begin
        video_done = 1'b1;
        break;
      end else begin
        fail($sformatf("video record %0d has unknown kind %0d", video_index[0], record[67:64]));
        video_done = 1'b1;
        break;
      end
      video_index[0]++;
      video_index[1]++;
    end

    for (int eye = 0; eye < 2; eye++)
      if (!video_offer[eye] && video_mem[video_index[eye]][67:64] == VIDEO_PAIR)
        video_offer[eye] = !draw_percent(random_gap[eye], gap_percent[eye]);
  endtask

  // INPUT FRAMING
  // Pairs form from the two eyes' transfers in order. The bench frames them
  // as the block does: a sof pair starts a frame of W * H pairs, and pairs
  // outside a frame are discarded.
  task automatic form_pairs();
    int  edge_number;
    bit  sof;
    while (left_transfer_edge.size() > 0 && right_transfer_edge.size() > 0) begin
      edge_number = left_transfer_edge.pop_front();
      sof = left_transfer_sof.pop_front();
      if (right_transfer_edge[0] > edge_number)
        edge_number = right_transfer_edge[0];
      void'(right_transfer_edge.pop_front());
      pair_formed(edge_number, sof);
    end
  endtask

  task automatic pair_formed(int edge_number, bit sof);
    pairs_formed++;
    if (first_pair_edge < 0)
      first_pair_edge = edge_number;
    last_pair_edge = edge_number;
    if (!in_frame) begin
      if (!sof) begin
        pairs_discarded++;
        return;
      end
      in_frame = 1'b1;
      frame_pixel = 0;
      frame_height = shadow_height;
      frames_started++;
      for (int eye = 0; eye < 2; eye++)
        frame_start[eye].push_back(frame_pairs_total);
    end
    pair_edge[frame_pairs_total % PAIR_HISTORY] = edge_number;
    frame_pairs_total++;
    frame_pixel++;
    if (frame_height > 0 && frame_pixel == LINE_PIXELS * frame_height) begin
      in_frame = 1'b0;
      frames_completed++;
    end
  endtask

  // DMA DRIVER
  task automatic dma_step(bit transfer);
    logic [131:0] record;
    if (transfer) begin
      dma_offer = 1'b0;
      dma_index++;
      dma_beats++;
      last_progress = $realtime;
    end

    if (dma_reset_seen != pclk_resets) begin
      dma_reset_seen = pclk_resets;
      dma_offer = 1'b0;
      dma_idle_running = 1'b0;
      while (dma_mem[dma_index][131:128] != DMA_WAIT && dma_mem[dma_index][131:128] != RECORD_END)
        dma_index++;
    end

    if (!started || dma_done)
      return;

    forever begin
      record = dma_mem[dma_index];
      if (record[131:128] <= 4'd3) begin
        if (!dma_offer)
          dma_offer = !draw_percent(random_dma, dma_gap_percent);
        break;
      end else if (record[131:128] == DMA_WAIT) begin
        if (!barrier_ready(record[15:0]))
          break;
      end else if (record[131:128] == DMA_POST) begin
        post_barrier(record[15:0]);
      end else if (record[131:128] == DMA_IDLE) begin
        if (!dma_idle_running) begin
          dma_idle_running = 1'b1;
          dma_idle_left = record[31:0];
        end
        if (dma_idle_left > 0) begin
          dma_idle_left--;
          last_progress = $realtime;
          break;
        end
        dma_idle_running = 1'b0;
      end else if (record[131:128] == RECORD_END) begin
        dma_done = 1'b1;
        break;
      end else begin
        fail($sformatf("dma record %0d has unknown kind %0d", dma_index, record[131:128]));
        dma_done = 1'b1;
        break;
      end
      dma_index++;
    end
  endtask

  // WRITE-BACK RECEIVERS
  task automatic receive_step(int eye, bit valid, bit ready, logic [29:0] data, logic [3:0] tag);
    if (wb_stalled[eye] && !pclk_domain_reset) begin
      if (!valid)
        fail($sformatf("%s write-back valid fell before ready", eye_name(eye)));
      else if (data !== wb_held_data[eye] || tag !== wb_held_tag[eye])
        fail($sformatf("%s write-back data changed while ready was low (%h/%h, was %h/%h)",
                       eye_name(eye), data, tag, wb_held_data[eye], wb_held_tag[eye]));
    end
    wb_stalled[eye] = valid && !ready;
    wb_held_data[eye] = data;
    wb_held_tag[eye] = tag;

    if (valid && ready && !pclk_domain_reset && pclk_cycle >= 3)
      take_beat(eye, data, tag);

    wb_ready_next[eye] = started && !draw_percent(random_wb[eye], wb_low_percent[eye]);
  endtask

  task automatic take_beat(int eye, logic [29:0] data, logic [3:0] tag);
    beats_received[eye]++;
    last_progress = $realtime;

    // POSITION FROM THE TAGS
    if (tag[1]) begin
      out_frame[eye]++;
      out_line[eye] = 0;
      out_beat[eye] = 0;
      out_base_valid[eye] = 1'b0;
      if (frame_start[eye].size() > 0) begin
        out_base[eye] = frame_start[eye].pop_front();
        out_base_valid[eye] = 1'b1;
      end
    end
    if (tag[2] !== eye[0])
      fail($sformatf("%s write-back tag %b has the wrong eye bit", eye_name(eye), tag));

    if (measure)
      measure_latency(eye, tag);

    expect_beat(eye, {tag, data});

    if (tag[0]) begin
      out_line[eye]++;
      out_beat[eye] = 0;
    end else begin
      out_beat[eye]++;
    end
  endtask

  // LATENCY
  // The first pixels of a frame wait in the input buffers through the frame
  // boundary, so they are left out of the figure.
  task automatic measure_latency(int eye, logic [3:0] tag);
    longint pixel;
    int     column;
    int     latency;
    if (!out_base_valid[eye] || wb_low_percent[0] != 0 || wb_low_percent[1] != 0)
      return;
    column = tag[3] ? out_beat[eye] : 2 * out_beat[eye] + 1;
    if (column >= LINE_PIXELS)
      column = LINE_PIXELS - 1;
    pixel = out_base[eye] + longint'(out_line[eye]) * LINE_PIXELS + column;
    if (pixel >= frame_pairs_total) begin
      fail($sformatf("%s write-back beat (frame %0d line %0d beat %0d) came before its input pixel",
                     eye_name(eye), out_frame[eye], out_line[eye], out_beat[eye]));
      return;
    end
    if (frame_pairs_total - pixel >= PAIR_HISTORY)
      return;
    if (out_line[eye] == 0 && column < BOUNDARY_PIXELS)
      return;
    latency = pclk_cycle - pair_edge[pixel % PAIR_HISTORY];
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s write-back latency %0d cycles at frame %0d line %0d beat %0d",
                     eye_name(eye), latency, out_frame[eye], out_line[eye], out_beat[eye]));
  endtask

  // EXPECTED OUTPUT
  // A pclk reset drops the frame in flight, and the expected output then
  // holds one skip record at that frame's start. Beats are discarded until a
  // reset has been applied and a frame starts. That frame stays provisional
  // until the next one starts: another reset inside it returns the receiver
  // to the skip, and its mismatches are only reported once it is over.
  task automatic report(int eye, string message);
    if (provisional[eye])
      held_errors[eye].push_back(message);
    else
      fail(message);
  endtask

  task automatic settle_provisional(int eye);
    provisional[eye] = 1'b0;
    while (held_errors[eye].size() > 0)
      fail(held_errors[eye].pop_front());
  endtask

  task automatic advance_expect(int eye);
    logic [3:0] kind;
    expect_index[eye]++;
    kind = expect_record(eye, expect_index[eye])[51:48];
    if (kind == EXPECT_SKIP || kind == RECORD_END)
      settle_provisional(eye);
    if (kind == EXPECT_SKIP)
      skipping[eye] = 1'b1;
  endtask

  task automatic expect_reset(int eye);
    if (provisional[eye]) begin
      held_errors[eye].delete();
      provisional[eye] = 1'b0;
      expect_index[eye] = skip_index[eye];
    end else if (!skipping[eye]) begin
      if (expect_record(eye, expect_index[eye])[51:48] == RECORD_END)
        return;
      fail($sformatf("pclk reset before the %s write-back output ahead of the next skip came out (record %0d, frame %0d line %0d, %0d beats of the line)",
                     eye_name(eye), expect_index[eye], out_frame[eye], out_line[eye], line_beats[eye]));
      while (expect_record(eye, expect_index[eye])[51:48] != EXPECT_SKIP &&
             expect_record(eye, expect_index[eye])[51:48] != RECORD_END)
        expect_index[eye]++;
      if (expect_record(eye, expect_index[eye])[51:48] != EXPECT_SKIP)
        return;
    end
    skipping[eye] = 1'b1;
    resets_consumed[eye] = pclk_resets_entered - 1;
    line_crc[eye] = 32'hFFFF_FFFF;
    line_beats[eye] = 0;
  endtask

  task automatic expect_beat(int eye, logic [33:0] beat);
    logic [51:0] record;
    bit          released;
    released = 1'b0;
    if (provisional[eye] && beat[31] && line_beats[eye] == 0)
      settle_provisional(eye);
    forever begin
      record = expect_record(eye, expect_index[eye]);
      if (skipping[eye]) begin
        if (pclk_resets_entered > resets_consumed[eye] && beat[31] && !released) begin
          resets_consumed[eye] = pclk_resets_entered;
          skipping[eye] = 1'b0;
          skip_index[eye] = expect_index[eye];
          while (expect_record(eye, expect_index[eye])[51:48] == EXPECT_SKIP)
            expect_index[eye]++;
          released = 1'b1;
          provisional[eye] = expect_record(eye, expect_index[eye])[51:48] != RECORD_END;
          continue;
        end
        beats_skipped[eye]++;
        return;
      end

      case (record[51:48])
        EXPECT_BEAT: begin
          if (beat !== record[33:0])
            report(eye, $sformatf("%s write-back record %0d (frame %0d line %0d beat %0d): got tag %b data %h, expected tag %b data %h",
                                  eye_name(eye), expect_index[eye], out_frame[eye], out_line[eye], out_beat[eye],
                                  beat[33:30], beat[29:0], record[33:30], record[29:0]));
          if (beat[30])
            lines_checked[eye]++;
          advance_expect(eye);
          return;
        end
        EXPECT_LINE: begin
          if (line_beats[eye] == 0)
            line_first_beat[eye] = beat;
          line_crc[eye] = crc_beat(line_crc[eye], beat);
          line_beats[eye]++;
          if (beat[30] != (line_beats[eye] >= record[47:32]))
            report(eye, $sformatf("%s write-back record %0d (frame %0d line %0d): last tag %b on beat %0d of %0d",
                                  eye_name(eye), expect_index[eye], out_frame[eye], out_line[eye], beat[30],
                                  line_beats[eye], record[47:32]));
          if (line_beats[eye] >= record[47:32]) begin
            if (~line_crc[eye] !== record[31:0])
              report(eye, $sformatf("%s write-back record %0d (frame %0d line %0d, %0d beats, first %h/%h, last %h/%h): CRC %h, expected %h",
                                    eye_name(eye), expect_index[eye], out_frame[eye], out_line[eye], line_beats[eye],
                                    line_first_beat[eye][33:30], line_first_beat[eye][29:0], beat[33:30], beat[29:0],
                                    ~line_crc[eye], record[31:0]));
            lines_checked[eye]++;
            line_crc[eye] = 32'hFFFF_FFFF;
            line_beats[eye] = 0;
            advance_expect(eye);
          end
          return;
        end
        EXPECT_SKIP: begin
          skipping[eye] = 1'b1;
        end
        RECORD_END: begin
          fail($sformatf("%s write-back beat after the end of the expected output (frame %0d line %0d beat %0d, tag %b data %h)",
                         eye_name(eye), out_frame[eye], out_line[eye], out_beat[eye], beat[33:30], beat[29:0]));
          return;
        end
        default: begin
          fail($sformatf("%s expected record %0d has unknown kind %0d", eye_name(eye), expect_index[eye], record[51:48]));
          advance_expect(eye);
          return;
        end
      endcase
    end
  endtask

  function automatic bit outputs_finished();
    int index;
    for (int eye = 0; eye < 2; eye++) begin
      index = expect_index[eye];
      while (expect_record(eye, index)[51:48] == EXPECT_SKIP)
        index++;
      if (expect_record(eye, index)[51:48] != RECORD_END || line_beats[eye] != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit outputs_drained(longint beats);
    return beats_received[0] >= beats && beats_received[1] >= beats;
  endfunction

  task automatic end_of_run();
    ending = 1'b1;
    repeat (END_CYCLES) @(posedge pclk);
    if (packets_returned != packets_sent)
      fail($sformatf("%0d ring packets never came back", packets_sent - packets_returned));
    for (int eye = 0; eye < 2; eye++)
      settle_provisional(eye);
    finish_run();
  endtask

  // RING MONITOR
  // Every byte leaves ring_out two edges after it was sampled on ring_in.
  // Byte 1 and byte 4 of a packet that the node serves are checked against
  // the packet's kind; every other byte must pass unchanged.
  initial begin : ring_monitor
    forever begin
      @(posedge ring_clk);
      last_ring_edge = $realtime;
      #(RING_SAMPLE_NS);
      ring_step();
    end
  end

  task automatic ring_step();
    int  slot;
    int  previous;
    int  source;
    ring_cycle++;

    ring_domain_reset = test_mode ? !ring_rst_n : !ring_rst_sample[1];
    ring_rst_sample[1] = ring_rst_sample[0];
    ring_rst_sample[0] = ring_rst_n;
    slot = ring_cycle % RING_HISTORY;
    previous = (ring_cycle - 1) % RING_HISTORY;
    ring_reset_history[slot] = ring_domain_reset;

    // INPUT SIDE
    ring_in_strobe_history[slot] = ring_in_strobe;
    ring_in_data_history[slot] = ring_in_data;
    ring_in_position[slot] = -1;
    ring_in_slot[slot] = -1;
    if (ring_in_strobe && (ring_cycle == 1 || !ring_in_strobe_history[previous])) begin
      if (packet_queue.size() == 0) begin
        fail("ring packet on ring_in without a bench descriptor");
      end else begin
        ring_in_slot[slot] = packet_queue.pop_front();
        ring_in_position[slot] = 0;
        packet_first_edge[ring_in_slot[slot]] = ring_cycle;
      end
    end else if (ring_in_strobe && ring_in_position[previous] >= 0 && ring_in_position[previous] < 4) begin
      ring_in_position[slot] = ring_in_position[previous] + 1;
      ring_in_slot[slot] = ring_in_slot[previous];
    end

    // OUTPUT SIDE
    if (ring_cycle >= 3) begin
      source = (ring_cycle - 2) % RING_HISTORY;
      if (ring_out_strobe !== ring_in_strobe_history[source])
        fail($sformatf("ring_out strobe %b, expected %b two cycles after ring_in", ring_out_strobe, ring_in_strobe_history[source]));
      if (ring_in_position[source] == 1 || ring_in_position[source] == 4)
        check_served_byte(ring_in_slot[source], ring_in_position[source], ring_in_data_history[source]);
      else if (ring_out_data !== ring_in_data_history[source])
        fail($sformatf("ring_out byte %h, expected %h passed unchanged (packet byte %0d)",
                       ring_out_data, ring_in_data_history[source], ring_in_position[source]));
    end
  endtask

  // A packet is judged strictly when the ring domain was out of reset, or in
  // reset, on every edge from its first byte to the byte's return, and
  // loosely when a reset edge fell inside that span.
  task automatic check_served_byte(int packet, int position, logic [7:0] sent);
    int  reset_edges;
    int  span;
    bit  addressed;
    bit  is_read;
    bit  strict_served;
    bit  strict_unchanged;
    logic [7:0] returned;
    string kind;
    string what;
    returned = ring_out_data;
    span = ring_cycle - packet_first_edge[packet] + 1;
    reset_edges = 0;
    for (int offset = 0; offset < span; offset++)
      reset_edges += ring_reset_history[(ring_cycle - offset) % RING_HISTORY];
    addressed = packet_byte[packet][0] == NODE_ID && !packet_byte[packet][1][0];
    is_read = !packet_byte[packet][1][7];
    strict_served = addressed && reset_edges == 0;
    strict_unchanged = !addressed || reset_edges == span;
    if (packet_type[packet] == PACKET_PROBE)
      kind = "probe read in reset";
    else if (packet_type[packet] == PACKET_RAW)
      kind = "raw packet";
    else if (is_read)
      kind = "read";
    else
      kind = "write";
    what = $sformatf("ring record %0d (%s %h%h)", packet_record[packet], kind,
                     packet_byte[packet][2], packet_byte[packet][3]);

    if (position == 1) begin
      if (returned[7:1] !== sent[7:1] || $isunknown(returned[0]))
        fail($sformatf("%s: command byte came back as %h, sent %h", what, returned, sent));
      else if (strict_unchanged && returned !== sent)
        fail($sformatf("%s: command byte came back as %h, must pass unchanged", what, returned));
      else if (strict_served && is_read && !returned[0])
        fail($sformatf("%s: read came back without the done bit", what));
      packet_done[packet] = returned[0] && !sent[0];
      return;
    end

    if (strict_unchanged || !is_read) begin
      if (returned !== sent)
        fail($sformatf("%s: data byte came back as %h, must pass unchanged (%h)", what, returned, sent));
    end else if (strict_served && packet_type[packet] == PACKET_READ && packet_done[packet]) begin
      if ((returned & packet_mask[packet]) !== (packet_expect[packet] & packet_mask[packet]))
        fail($sformatf("%s: read %h, expected %h under mask %h", what, returned, packet_expect[packet], packet_mask[packet]));
    end else if ($isunknown(returned)) begin
      fail($sformatf("%s: read data unknown (%h)", what, returned));
    end
    packet_complete[packet] = 1'b1;
    packets_returned++;
  endtask

  // RING SENDER
  task automatic ring_align();
    if (!ring_aligned) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_aligned = 1'b1;
    end
  endtask

  // Drives one byte for the next ring edge and returns just after that edge.
  task automatic ring_put(bit strobe, logic [7:0] data);
    ring_align();
    ring_in_strobe = strobe;
    ring_in_data = data;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  task automatic ring_put_idle();
    ring_put(1'b0, next_random(random_ring));
  endtask

  function automatic int new_packet(int kind, logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2,
                                    logic [7:0] byte3, logic [7:0] byte4, logic [7:0] expected,
                                    logic [7:0] mask, int record_index);
    int packet;
    packet = packet_next;
    packet_next = (packet_next + 1) % PACKET_SLOTS;
    packet_type[packet] = kind;
    packet_byte[packet][0] = byte0;
    packet_byte[packet][1] = byte1;
    packet_byte[packet][2] = byte2;
    packet_byte[packet][3] = byte3;
    packet_byte[packet][4] = byte4;
    packet_expect[packet] = expected;
    packet_mask[packet] = mask;
    packet_record[packet] = record_index;
    packet_done[packet] = 1'b0;
    packet_complete[packet] = 1'b0;
    return packet;
  endfunction

  // Sends the five bytes and returns when the whole packet has come back.
  task automatic send_packet(int packet);
    ring_align();
    packet_queue.push_back(packet);
    packets_sent++;
    for (int index = 0; index < 5; index++)
      ring_put(1'b1, packet_byte[packet][index]);
    ring_put_idle();
    while (!packet_complete[packet])
      ring_put_idle();
    last_progress = $realtime;
  endtask

  task automatic ring_write(logic [15:0] address, logic [7:0] data, int record_index);
    int packet;
    int attempts;
    attempts = 0;
    forever begin
      packet = new_packet(PACKET_WRITE, NODE_ID, COMMAND_WRITE, address[15:8], address[7:0], data,
                          8'h00, 8'h00, record_index);
      send_packet(packet);
      if (packet_done[packet])
        break;
      attempts++;
      writes_refused++;
      if (attempts >= MAX_RETRIES) begin
        fail($sformatf("ring record %0d: write of %h to %h refused %0d times", record_index, data, address, attempts));
        return;
      end
    end
    if (address == 16'h0002)
      shadow_height[7:0] = data;
    else if (address == 16'h0003)
      shadow_height[11:8] = data[3:0];
  endtask

  initial begin : ring_sender
    logic [39:0] record;
    logic [7:0]  last_byte;
    int          packet;
    wait (started);
    forever begin
      record = ring_mem[ring_index];
      case (record[39:36])
        RING_WRITE: begin
          ring_write(record[31:16], record[7:0], ring_index);
        end
        RING_READ: begin
          packet = new_packet(PACKET_READ, NODE_ID, COMMAND_READ, record[31:24], record[23:16],
                              next_random(random_ring), record[15:8], record[7:0], ring_index);
          send_packet(packet);
        end
        RING_IDLE: begin
          for (longint count = 0; count < record[31:0]; count++) begin
            ring_put_idle();
            last_progress = $realtime;
          end
        end
        RING_WAIT: begin
          while (!barrier_ready(record[15:0]))
            ring_put_idle();
        end
        RING_POST: begin
          post_barrier(record[15:0]);
        end
        RING_RESET: begin
          apply_reset(record[0], record[1], record[31:16], record[15:4], record[2]);
        end
        RING_DRAIN: begin
          while (!outputs_drained(record[31:0]))
            ring_put_idle();
        end
        RING_RAW: begin
          last_byte = 8'h00;
          if (ring_mem[ring_index + 1][39:36] == RING_RAW_LAST) begin
            ring_index++;
            last_byte = ring_mem[ring_index][7:0];
          end
          packet = new_packet(PACKET_RAW, record[31:24], record[23:16], record[15:8], record[7:0],
                              last_byte, 8'h00, 8'h00, ring_index);
          send_packet(packet);
        end
        RING_TEST: begin
          change_test_mode(record[0]);
        end
        RING_PCLK: begin
          set_pclk_period(record[31:0]);
        end
        RECORD_END: begin
          while (packets_returned != packets_sent)
            ring_put_idle();
          ring_done = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("ring record %0d has unknown kind %0d", ring_index, record[39:36]));
          ring_done = 1'b1;
          break;
        end
      endcase
      ring_index++;
    end
  end

  // RESETS
  // Both resets are asserted together at a pclk drive time that keeps clear
  // of the ring clock's edge and of the ring monitor's sampling.
  function automatic bit ring_time_clear(real since_edge);
    return since_edge > EDGE_GUARD_NS && 2.0 * RING_HALF_NS - since_edge > EDGE_GUARD_NS &&
           (since_edge < RING_SAMPLE_NS - EDGE_GUARD_NS || since_edge > RING_SAMPLE_NS + EDGE_GUARD_NS);
  endfunction

  // A pclk reset alone starts a pclk cycle after its delay and returns one
  // edge before the domain leaves reset, so that a barrier posted next is
  // seen by the drivers in the first cycle after the reset ends. A ring
  // reset returns just after the domain leaves reset, so the next packet's
  // first byte arrives in the first cycle after it. A pclk reset alone may
  // instead return as prst_n falls, so that packets go on during it.
  task automatic apply_reset(bit pclk_domain, bit ring_domain, int length, int pclk_delay, bit ring_goes_on);
    if (!pclk_domain && !ring_domain) begin
      fail($sformatf("ring record %0d: reset of no domain", ring_index));
      return;
    end
    if (ring_goes_on && ring_domain) begin
      fail($sformatf("ring record %0d: packets cannot go on during a ring reset", ring_index));
      return;
    end
    if (length < 1)
      length = 1;
    last_progress = $realtime;
    if (pclk_domain) begin
      repeat (pclk_delay) @(posedge pclk);
      forever begin
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        if (!ring_domain)
          break;
        if (ring_time_clear($realtime - last_ring_edge))
          break;
      end
      ring_aligned = 1'b0;
    end else begin
      ring_align();
    end
    if (ring_goes_on) begin
      fork
        pclk_reset_pulse(length);
      join_none
      return;
    end
    fork
      if (pclk_domain)
        pclk_reset_pulse(length);
      if (ring_domain)
        ring_reset_pulse(length);
    join
    ring_aligned = ring_domain && (!pclk_domain || ring_pulse_end >= pclk_pulse_end);
    last_progress = $realtime;
  endtask

  task automatic pclk_reset_pulse(int length);
    prst_n = 1'b0;
    pclk_resets++;
    shadow_height = HEIGHT_RESET;
    repeat (length) @(posedge pclk);
    #(PCLK_DRIVE_NS);
    prst_n = 1'b1;
    if (!test_mode) begin
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
    end
    pclk_pulse_end = $realtime;
  endtask

  // While the ring domain is in reset, a read of ID for this node is sent
  // through it, and must come back unchanged.
  task automatic ring_reset_pulse(int length);
    int probe;
    bit with_probe;

    // Counting starts from the assertion, which may lie between ring edges
    // when both domains are reset together.
    ring_aligned = 1'b1;
    with_probe = !test_mode && length >= 8;
    probe = -1;
    ring_rst_n = 1'b0;
    for (int count = 0; count < length; count++) begin
      if (with_probe && count >= 2 && count < 7) begin
        if (count == 2) begin
          probe = new_packet(PACKET_PROBE, NODE_ID, COMMAND_READ, 8'h00, 8'h00, 8'hA5, 8'h00, 8'h00, ring_index);
          packet_queue.push_back(probe);
          packets_sent++;
        end
        ring_put(1'b1, packet_byte[probe][count - 2]);
      end else begin
        ring_put_idle();
      end
    end
    ring_rst_n = 1'b1;
    ring_put_idle();
    if (!test_mode)
      ring_put_idle();
    ring_pulse_end = $realtime;
  endtask

  // Test mode changes only while every clock is stopped low.
  task automatic change_test_mode(bit value);
    clocks_stop = 1'b1;
    wait (pclk_parked && ring_parked);
    #5.0;
    test_mode = value;
    #5.0;
    clocks_stop = 1'b0;
    wait (!pclk_parked && !ring_parked);
    ring_aligned = 1'b0;
    last_progress = $realtime;
  endtask

endmodule
