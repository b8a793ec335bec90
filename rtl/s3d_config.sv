// Pixel clock side of the configuration and status handshakes.
module s3d_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_rst,      // ring domain reset, synchronised here
  input  logic         scan_en,

  input  logic         write_req,
  input  logic [15:0]  write_address,
  input  logic [7:0]   write_data,
  input  logic [23:0]  write_colour,
  output logic         write_ack,
  output logic         status_req,
  output logic [143:0] status_word,   // {frames, errors, place, depth}
  input  logic         status_ack,

  input  logic         boundary,
  input  logic         status_send,
  input  logic [63:0]  status_depth,
  input  logic [63:0]  status_place,
  input  logic [7:0]   sync_errors,
  input  logic [7:0]   frame_count,

  output logic         cfg_layout,
  output logic [1:0]   cfg_plane_en,
  output logic [11:0]  cfg_height,
  output logic [13:0]  cfg_threshold,
  output logic [13:0]  cfg_margin,
  output logic [2:0]   cfg_smooth_k,
  output logic [7:0]   cfg_place_margin,
  output logic [7:0]   cfg_comfort_near,
  output logic [7:0]   cfg_comfort_far,
  output logic [15:0]  cfg_default_place,
  // Each bound loads in slices, one gate each.
  /* verilator lint_off MULTIDRIVEN */
  output logic [95:0]  cfg_region_x0,
  output logic [95:0]  cfg_region_x1,
  output logic [95:0]  cfg_region_y0,
  output logic [95:0]  cfg_region_y1,
  /* verilator lint_on MULTIDRIVEN */
  output logic [7:0]   cfg_region_en,
  output logic [7:0]   cfg_region_plane,

  output logic         pal_we,
  output logic [1:0]   pal_sel,
  output logic [7:0]   pal_addr,
  output logic [31:0]  pal_wdata,
  output logic         sync_clear
);

  logic         handshake_rst;   // ring reset on this clock
  logic         write_req_sync;
  logic         write_take;
  logic         write_taken;     // taken in the last cycle, written now
  logic         write_again;     // owed word written now
  logic         write_replay;    // taken word owed to the pending bank
  logic         write_valid;     // pending bank written from the taken word
  logic [15:0]  taken_address;
  logic [7:0]   taken_data;
  /* verilator lint_off MULTIDRIVEN */
  logic [23:0]  taken_colour;    // two gates
  /* verilator lint_on MULTIDRIVEN */
  logic         entry_hit;
  logic         clear_hit;

  logic         pending_layout;
  logic [1:0]   pending_plane_en;
  logic [11:0]  pending_height;
  logic [13:0]  pending_threshold;
  logic [13:0]  pending_margin;
  logic [2:0]   pending_smooth_k;
  logic [7:0]   pending_place_margin;
  logic [7:0]   pending_comfort_near;
  logic [7:0]   pending_comfort_far;
  logic [15:0]  pending_default_place;
  logic [95:0]  pending_region_x0;
  logic [95:0]  pending_region_x1;
  logic [95:0]  pending_region_y0;
  logic [95:0]  pending_region_y1;
  logic [7:0]   pending_region_en;
  logic [7:0]   pending_region_plane;

  logic         status_ack_sync;
  logic         status_release;
  logic         status_waiting;  // a boundary came while the last word was in flight
  logic         status_start;
  logic [7:0]   waiting_errors;
  logic [7:0]   waiting_frames;

  // HANDSHAKE RESET
  // The flops of both handshakes on this side are cleared by the ring
  // reset, not by a pclk reset, so that a pclk reset never cuts a transfer
  // and the ring side never sees a request or an acknowledge that belongs
  // to no transfer.
  s3d_sync u_ring_rst_sync (
    .clk (clk),
    .d   (ring_rst),
    .q   (handshake_rst)
  );

  // WRITE HANDSHAKE
  s3d_sync u_write_req_sync (
    .clk (clk),
    .d   (write_req),
    .q   (write_req_sync)
  );

  // A request is taken outside a pclk reset, once the last word has been
  // written. The acknowledge rises with the write to the pending bank.
  // A pclk reset that comes while the acknowledge is high, or in the cycle
  // of the write, may follow the ring side's last look at the handshake,
  // so the taken word is written again after the reset.
  assign write_take = write_req_sync && !write_ack && !write_taken && !write_replay && !write_again && !pal_we && !rst;
  assign write_valid = write_taken || write_again;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      write_taken <= 1'b0;
      write_again <= 1'b0;
      write_replay <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      write_taken <= write_take;
      write_again <= write_replay && !rst;
      write_replay <= rst && (write_replay || write_valid || write_ack);
      if (write_taken)
        write_ack <= 1'b1;
      else if (!write_req_sync)
        write_ack <= 1'b0;
    end
  end

  // TAKEN WORD
  // Three gates of at most sixteen flops share the enable of the word.
  logic taken_enable;
  logic taken_address_clk;
  logic taken_low_clk;
  logic taken_high_clk;

  assign taken_enable = write_take;

  s3d_clock_gate u_gate_taken_address (
    .clk         (clk),
    .enable      (taken_enable),
    .test_enable (scan_en),
    .gclk        (taken_address_clk)
  );

  s3d_clock_gate u_gate_taken_low (
    .clk         (clk),
    .enable      (taken_enable),
    .test_enable (scan_en),
    .gclk        (taken_low_clk)
  );

  s3d_clock_gate u_gate_taken_high (
    .clk         (clk),
    .enable      (taken_enable),
    .test_enable (scan_en),
    .gclk        (taken_high_clk)
  );

  // The taken word has no reset: a pclk reset may owe it to the pending
  // bank, and nothing uses it before its first take.
  always_ff @(posedge taken_address_clk) begin
    taken_address <= write_address;
  end

  always_ff @(posedge taken_low_clk) begin
    taken_data <= write_data;
    taken_colour[7:0] <= write_colour[7:0];
  end

  always_ff @(posedge taken_high_clk) begin
    taken_colour[23:8] <= write_colour[23:8];
  end

  // WRITE DECODE
  assign entry_hit = taken_address[15:12] == 4'h1 && taken_address[1:0] == 2'd3;
  assign clear_hit = taken_address == 16'h0070;

  always_ff @(posedge clk) begin
    if (rst) begin
      pal_we <= 1'b0;
      sync_clear <= 1'b0;
    end else begin
      pal_we <= write_valid && entry_hit;
      sync_clear <= write_valid && clear_hit;
    end
  end

  // The taken word stays put until the next take, after pal_we.
  assign pal_sel = taken_address[11:10];
  assign pal_addr = taken_address[9:2];
  assign pal_wdata = {taken_colour, taken_data};

  // PENDING BANK
  s3d_config_bank u_pending (
    .clk               (clk),
    .rst               (rst),
    .write_enable      (write_valid),
    .write_address     (taken_address),
    .write_data        (taken_data),
    .cfg_layout        (pending_layout),
    .cfg_plane_en      (pending_plane_en),
    .cfg_height        (pending_height),
    .cfg_threshold     (pending_threshold),
    .cfg_margin        (pending_margin),
    .cfg_smooth_k      (pending_smooth_k),
    .cfg_place_margin  (pending_place_margin),
    .cfg_comfort_near  (pending_comfort_near),
    .cfg_comfort_far   (pending_comfort_far),
    .cfg_default_place (pending_default_place),
    .cfg_region_x0     (pending_region_x0),
    .cfg_region_x1     (pending_region_x1),
    .cfg_region_y0     (pending_region_y0),
    .cfg_region_y1     (pending_region_y1),
    .cfg_region_en     (pending_region_en),
    .cfg_region_plane  (pending_region_plane)
  );

  // ACTIVE BANK
  // The whole bank loads at the frame boundary, at most sixteen flops
  // behind each gate. Reset values repeat those of the pending bank.
  logic active_enable;
  logic active_mode_clk;
  logic active_height_clk;
  logic active_threshold_clk;
  logic active_margin_clk;
  logic active_comfort_clk;
  logic active_default_clk;
  logic active_select_clk;

  assign active_enable = rst | boundary;

  s3d_clock_gate u_gate_active_mode (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gclk        (active_mode_clk)
  );

  s3d_clock_gate u_gate_active_height (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gclk        (active_height_clk)
  );

  s3d_clock_gate u_gate_active_threshold (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gclk        (active_threshold_clk)
  );

  s3d_clock_gate u_gate_active_margin (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gclk        (active_margin_clk)
  );

  s3d_clock_gate u_gate_active_comfort (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gclk        (active_comfort_clk)
  );

  s3d_clock_gate u_gate_active_default (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gclk        (active_default_clk)
  );

  s3d_clock_gate u_gate_active_select (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gclk        (active_select_clk)
  );

  // mode, smoothing and placement margin
  always_ff @(posedge active_mode_clk) begin
    if (rst) begin
      cfg_layout <= 1'b0;
      cfg_plane_en <= 2'b00;
      cfg_smooth_k <= 3'd2;
      cfg_place_margin <= 8'd2;
    end else begin
      cfg_layout <= pending_layout;
      cfg_plane_en <= pending_plane_en;
      cfg_smooth_k <= pending_smooth_k;
      cfg_place_margin <= pending_place_margin;
    end
  end

  always_ff @(posedge active_height_clk) begin
    if (rst) begin
      cfg_height <= 12'd2160;
    end else begin
      cfg_height <= pending_height;
    end
  end

  always_ff @(posedge active_threshold_clk) begin
    if (rst) begin
      cfg_threshold <= 14'd1536;
    end else begin
      cfg_threshold <= pending_threshold;
    end
  end

  always_ff @(posedge active_margin_clk) begin
    if (rst) begin
      cfg_margin <= 14'd64;
    end else begin
      cfg_margin <= pending_margin;
    end
  end

  always_ff @(posedge active_comfort_clk) begin
    if (rst) begin
      cfg_comfort_near <= 8'd60;
      cfg_comfort_far <= 8'hEC;
    end else begin
      cfg_comfort_near <= pending_comfort_near;
      cfg_comfort_far <= pending_comfort_far;
    end
  end

  always_ff @(posedge active_default_clk) begin
    if (rst) begin
      cfg_default_place <= 16'h0000;
    end else begin
      cfg_default_place <= pending_default_place;
    end
  end

  always_ff @(posedge active_select_clk) begin
    if (rst) begin
      cfg_region_en <= 8'h00;
      cfg_region_plane <= 8'h00;
    end else begin
      cfg_region_en <= pending_region_en;
      cfg_region_plane <= pending_region_plane;
    end
  end

  // region bounds in 16-bit slices
  for (genvar slice = 0; slice < 6; slice++) begin : g_active_region
    logic x0_clk;
    logic x1_clk;
    logic y0_clk;
    logic y1_clk;

    s3d_clock_gate u_gate_x0 (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gclk        (x0_clk)
    );

    s3d_clock_gate u_gate_x1 (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gclk        (x1_clk)
    );

    s3d_clock_gate u_gate_y0 (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gclk        (y0_clk)
    );

    s3d_clock_gate u_gate_y1 (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gclk        (y1_clk)
    );

    always_ff @(posedge x0_clk) begin
      if (rst) begin
        cfg_region_x0[16*slice +: 16] <= '0;
      end else begin
        cfg_region_x0[16*slice +: 16] <= pending_region_x0[16*slice +: 16];
      end
    end

    always_ff @(posedge x1_clk) begin
      if (rst) begin
        cfg_region_x1[16*slice +: 16] <= '0;
      end else begin
        cfg_region_x1[16*slice +: 16] <= pending_region_x1[16*slice +: 16];
      end
    end

    always_ff @(posedge y0_clk) begin
      if (rst) begin
        cfg_region_y0[16*slice +: 16] <= '0;
      end else begin
        cfg_region_y0[16*slice +: 16] <= pending_region_y0[16*slice +: 16];
      end
    end

    always_ff @(posedge y1_clk) begin
      if (rst) begin
        cfg_region_y1[16*slice +: 16] <= '0;
      end else begin
        cfg_region_y1[16*slice +: 16] <= pending_region_y1[16*slice +: 16];
      end
    end
  end

  // STATUS HANDSHAKE
  s3d_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // A new word waits until the acknowledge of the last one has fallen,
  // and a boundary in a ring reset until the reset ends.
  assign status_start = (status_send || status_waiting) && !status_req && !status_release && !status_ack_sync
                        && !handshake_rst;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      status_req <= 1'b0;
      status_release <= 1'b0;
    end else begin
      if (status_start)
        status_req <= 1'b1;
      else if (status_req && status_ack_sync)
        status_req <= 1'b0;

      if (status_req && status_ack_sync)
        status_release <= 1'b1;
      else if (status_release && !status_ack_sync)
        status_release <= 1'b0;
    end
  end

  // A boundary that waits belongs to this side's frames, so a pclk reset
  // drops it.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_waiting <= 1'b0;
    end else begin
      if (status_start)
        status_waiting <= 1'b0;
      else if (status_send)
        status_waiting <= 1'b1;
    end
  end

  // A word held back keeps the counts of its own boundary. Depth and
  // placement do not change until the tracker's next update.
  logic waiting_enable;
  logic waiting_clk;

  assign waiting_enable = rst | (status_send & ~status_start);

  s3d_clock_gate u_gate_waiting (
    .clk         (clk),
    .enable      (waiting_enable),
    .test_enable (scan_en),
    .gclk        (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (rst) begin
      waiting_errors <= 8'h00;
      waiting_frames <= 8'h00;
    end else begin
      waiting_errors <= sync_errors;
      waiting_frames <= frame_count;
    end
  end

  // The held word has no reset and changes only when no transfer is in
  // flight, so the ring side never copies it while it changes.
  always_ff @(posedge clk) begin
    if (status_start) begin
      if (status_send)
        status_word <= {frame_count, sync_errors, status_place, status_depth};
      else
        status_word <= {waiting_frames, waiting_errors, status_place, status_depth};
    end
  end

endmodule
