// Included inside each ring bench module after its BENCH, HISTORY and ERROR_LIMIT.

  localparam logic [7:0] NODE = 8'h53;
  localparam logic [7:0] READ = 8'h00;
  localparam logic [7:0] WRITE = 8'h80;

  // CLOCKS AND RESETS
  logic    ring_clk = 1'b0;
  logic    pclk = 1'b0;
  logic    ring_rst_n = 1'b0;
  logic    prst_n = 1'b0;
  logic    ring_rst_n_sync;
  logic    prst_n_sync;
  logic    ring_rst;
  logic    prst;

  // RING PORTS
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_strobe = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_strobe;

  // CROSSING
  logic         write_req;
  logic [15:0]  write_address;
  logic [7:0]   write_data;
  logic [23:0]  write_colour;
  logic         write_ack;
  logic         status_req;
  logic [143:0] status_word;
  logic         status_ack;

  // PCLK SIDE
  logic         boundary = 1'b0;
  logic         status_send = 1'b0;
  logic [63:0]  status_depth = '0;
  logic [63:0]  status_place = '0;
  logic [7:0]   sync_errors = '0;
  logic [7:0]   frame_count = '0;
  logic         cfg_layout;
  logic [1:0]   cfg_plane_en;
  logic [11:0]  cfg_height;
  logic [13:0]  cfg_threshold;
  logic [13:0]  cfg_margin;
  logic [2:0]   cfg_smooth_k;
  logic [7:0]   cfg_place_margin;
  logic [7:0]   cfg_comfort_near;
  logic [7:0]   cfg_comfort_far;
  logic [15:0]  cfg_default_place;
  logic [95:0]  cfg_region_x0;
  logic [95:0]  cfg_region_x1;
  logic [95:0]  cfg_region_y0;
  logic [95:0]  cfg_region_y1;
  logic [7:0]   cfg_region_en;
  logic [7:0]   cfg_region_plane;
  logic         pal_we;
  logic [1:0]   pal_sel;
  logic [7:0]   pal_addr;
  logic [31:0]  pal_wdata;
  logic         sync_clear;

  // MODEL OF THE CONFIGURATION
  logic [255:0][7:0] ring_bank;     // ring copy of page zero
  logic [255:0][7:0] pending_bank;
  logic [255:0][7:0] active_bank;
  bit                cfg_check = 1'b0;

  // COMMON BOOKKEEPING
  int          errors = 0;
  int          checks = 0;
  int          ring_cycle = 0;
  int          pclk_cycle = 0;
  realtime     pclk_edge_time [16];
  logic [8:0]  in_history [HISTORY];
  logic [8:0]  out_history [HISTORY];
  bit          reset_history [HISTORY];   // ring domain in reset during the cycle
  bit          may_differ [int];
  int          last_ring_reset_cycle = -1000;
  logic [31:0] random_state;

  // DEVICES
  s3d_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n_sync)
  );

  s3d_reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_n_in  (prst_n),
    .test_mode (1'b0),
    .rst_n_out (prst_n_sync)
  );

  assign ring_rst = !ring_rst_n_sync;
  assign prst = !prst_n_sync;

  s3d_ring u_ring (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .write_req       (write_req),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_colour    (write_colour),
    .write_ack       (write_ack),
    .status_req      (status_req),
    .status_word     (status_word),
    .status_ack      (status_ack)
  );

  // CONFIG_WITHOUT_RING_RESET benches an RTL whose pclk side has no ring
  // reset input.
  s3d_config u_config (
    .clk               (pclk),
    .rst               (prst),
`ifndef CONFIG_WITHOUT_RING_RESET
    .ring_rst          (ring_rst),
`endif
    .scan_en           (1'b0),
    .write_req         (write_req),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_colour      (write_colour),
    .write_ack         (write_ack),
    .status_req        (status_req),
    .status_word       (status_word),
    .status_ack        (status_ack),
    .boundary          (boundary),
    .status_send       (status_send),
    .status_depth      (status_depth),
    .status_place      (status_place),
    .sync_errors       (sync_errors),
    .frame_count       (frame_count),
    .cfg_layout        (cfg_layout),
    .cfg_plane_en      (cfg_plane_en),
    .cfg_height        (cfg_height),
    .cfg_threshold     (cfg_threshold),
    .cfg_margin        (cfg_margin),
    .cfg_smooth_k      (cfg_smooth_k),
    .cfg_place_margin  (cfg_place_margin),
    .cfg_comfort_near  (cfg_comfort_near),
    .cfg_comfort_far   (cfg_comfort_far),
    .cfg_default_place (cfg_default_place),
    .cfg_region_x0     (cfg_region_x0),
    .cfg_region_x1     (cfg_region_x1),
    .cfg_region_y0     (cfg_region_y0),
    .cfg_region_y1     (cfg_region_y1),
    .cfg_region_en     (cfg_region_en),
    .cfg_region_plane  (cfg_region_plane),
    .pal_we            (pal_we),
    .pal_sel           (pal_sel),
    .pal_addr          (pal_addr),
    .pal_wdata         (pal_wdata),
    .sync_clear        (sync_clear)
  );

  // HELPERS
  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0.3f ns, ring cycle %0d: %s", $realtime, ring_cycle, what);
    if (errors >= ERROR_LIMIT) begin
      $display("%s FAIL after %0d errors", BENCH, errors);
      $finish;
    end
  endtask

  task automatic expect_byte(input logic [7:0] actual, input logic [7:0] expected, input string what);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s: got %02h, expected %02h", what, actual, expected));
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [143:0] random_word();
    return {next_random(), next_random(), next_random(), next_random(), 16'(next_random())};
  endfunction

  // REGISTER MAP
  function automatic bit is_config(input logic [15:0] address);
    if (address[15:8] != 8'h00)
      return 1'b0;
    return (address[7:0] >= 8'h01 && address[7:0] <= 8'h0D) || (address[7:0] >= 8'h10 && address[7:0] <= 8'h57);
  endfunction

  // The byte as it reads back, unused bits cleared.
  function automatic logic [7:0] stored_byte(input logic [7:0] offset, input logic [7:0] data);
    if (offset >= 8'h10 && offset <= 8'h4F)
      return offset[0] ? data & 8'h0F : data;
    if (offset >= 8'h50 && offset <= 8'h57)
      return data & 8'h03;
    case (offset)
      8'h01: return data & 8'h07;
      8'h03: return data & 8'h0F;
      8'h05: return data & 8'h3F;
      8'h07: return data & 8'h3F;
      8'h08: return data & 8'h07;
      default: return data;
    endcase
  endfunction

  function automatic logic [255:0][7:0] reset_bank();
    logic [255:0][7:0] bank = '0;
    bank[8'h00] = NODE;
    bank[8'h02] = 8'h70;   // 2160
    bank[8'h03] = 8'h08;
    bank[8'h04] = 8'h00;   // 1536
    bank[8'h05] = 8'h06;
    bank[8'h06] = 8'h40;   // 64
    bank[8'h08] = 8'h02;
    bank[8'h09] = 8'h02;
    bank[8'h0A] = 8'h3C;   // 60
    bank[8'h0B] = 8'hEC;   // -20
    return bank;
  endfunction

  function automatic logic [485:0] bank_vector(input logic [255:0][7:0] bank);
    logic [95:0] x0;
    logic [95:0] x1;
    logic [95:0] y0;
    logic [95:0] y1;
    logic [7:0]  enable;
    logic [7:0]  plane;
    for (int r = 0; r < 8; r++) begin
      x0[12*r +: 12] = {bank[16 + 8*r + 1][3:0], bank[16 + 8*r + 0]};
      x1[12*r +: 12] = {bank[16 + 8*r + 3][3:0], bank[16 + 8*r + 2]};
      y0[12*r +: 12] = {bank[16 + 8*r + 5][3:0], bank[16 + 8*r + 4]};
      y1[12*r +: 12] = {bank[16 + 8*r + 7][3:0], bank[16 + 8*r + 6]};
      enable[r] = bank[80 + r][0];
      plane[r] = bank[80 + r][1];
    end
    return {bank[1][0], bank[1][2:1], bank[3][3:0], bank[2], bank[5][5:0], bank[4], bank[7][5:0], bank[6],
            bank[8][2:0], bank[9], bank[10], bank[11], bank[13], bank[12], x0, x1, y0, y1, enable, plane};
  endfunction

  function automatic logic [485:0] cfg_vector();
    return {cfg_layout, cfg_plane_en, cfg_height, cfg_threshold, cfg_margin, cfg_smooth_k, cfg_place_margin,
            cfg_comfort_near, cfg_comfort_far, cfg_default_place, cfg_region_x0, cfg_region_x1,
            cfg_region_y0, cfg_region_y1, cfg_region_en, cfg_region_plane};
  endfunction

  function automatic logic [15:0] random_config_address();
    logic [7:0] offset = 8'(random_below(85));
    return {8'h00, offset < 8'd13 ? offset + 8'h01 : offset - 8'd13 + 8'h10};
  endfunction

  // MONITOR CHECKS
  // Every byte and strobe must leave exactly two cycles after it came in.
  // Only the done bit and the data byte of a packet for this node may differ.
  task automatic check_forwarding();
    logic [8:0] out_now;
    int         source;
    if (ring_cycle > 4) begin
      source = ring_cycle - 2;
      out_now = {ring_out_strobe, ring_out_data};
      out_history[source % HISTORY] = out_now;
      checks++;
      if (out_now[8] !== in_history[source % HISTORY][8])
        fail("strobe not forwarded with a delay of two cycles");
      else if (out_now[7:0] !== in_history[source % HISTORY][7:0] && !may_differ.exists(source))
        fail($sformatf("byte %02h left as %02h", in_history[source % HISTORY][7:0], out_now[7:0]));
      else if (out_now[7:0] !== in_history[source % HISTORY][7:0] && reset_history[(source + 1) % HISTORY])
        fail($sformatf("byte %02h changed to %02h in a cycle of reset", in_history[source % HISTORY][7:0], out_now[7:0]));
    end
  endtask

  task automatic check_configuration();
    if (cfg_check) begin
      checks++;
      if (cfg_vector() !== bank_vector(active_bank))
        fail("active configuration differs from the model");
    end
  endtask

  // pclk edges after time moment, up to now.
  function automatic int pclk_edges_since(input realtime moment);
    int count = 0;
    while (count < 15 && pclk_edge_time[(pclk_cycle - count) % 16] > moment)
      count++;
    return count;
  endfunction

  // PACKETS
  task automatic ring_gap(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_strobe = 1'b0;
      ring_in_data = 8'(next_random());
    end
  endtask

  task automatic collect_packet(input int first, output logic [7:0] command_out, output logic [7:0] data_out);
    while (ring_cycle < first + 6)
      @(negedge ring_clk);
    command_out = out_history[(first + 1) % HISTORY][7:0];
    data_out = out_history[(first + 4) % HISTORY][7:0];
    may_differ.delete(first + 1);
    may_differ.delete(first + 4);
  endtask

  // RESETS
  // Both reset ports are driven at falling edges, so the synchronisers add
  // exactly two edges.
  task automatic pclk_reset(input int cycles);
    @(negedge pclk);
    prst_n = 1'b0;
    repeat (cycles)
      @(negedge pclk);
    prst_n = 1'b1;
  endtask

  // Both resets start asserted and pclk's is released first. Each bench
  // has its own wait_reset_end.
  task automatic power_up();
    repeat (12)
      @(negedge ring_clk);
    @(negedge pclk);
    prst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_reset_end();
    ring_gap(3);
  endtask
