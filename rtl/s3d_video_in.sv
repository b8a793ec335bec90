// Video input buffers, pair forming and frame sequencing.
module s3d_video_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // LEFT EYE PORT
  input  logic        vin_l_valid,
  output logic        vin_l_ready,        // registered, gated with reset at the top
  input  logic [29:0] vin_l_data,
  input  logic        vin_l_sof,
  input  logic        vin_l_eol,

  // RIGHT EYE PORT
  input  logic        vin_r_valid,
  output logic        vin_r_ready,        // registered, gated with reset at the top
  input  logic [29:0] vin_r_data,
  input  logic        vin_r_sof,
  input  logic        vin_r_eol,

  // CONFIGURATION
  input  logic        cfg_layout,
  input  logic [11:0] cfg_height,
  input  logic        pal_we,
  input  logic        sync_clear,

  // SEQUENCING
  input  logic        est_done,
  input  logic        reader_ready,
  input  logic        plane_lead,
  input  logic        advance,
  output logic        boundary,

  // PAIRS FOR THE ESTIMATOR
  output logic        pair_valid,
  output logic [29:0] pair_l,
  output logic [29:0] pair_r,
  output logic [11:0] pair_x,
  output logic [11:0] pair_y,
  output logic        pair_last,

  // PAIRS FOR THE VIDEO PATH
  output logic        video_valid,        // held while the path holds
  output logic        video_layout,
  output logic        video_frame_start,
  output logic        video_line_start,
  output logic        video_line_end,
  output logic        video_odd,

  // STATUS
  output logic [7:0]  sync_errors,
  output logic [7:0]  frame_count
);

  localparam int WIDTH = 3840;
  localparam int ENTRY = 32;   // {sof, eol, pixel}

  typedef enum logic [1:0] {
    WAIT_DONE,
    WAIT_SOF,
    WAIT_READER,
    IN_FRAME
  } frame_state_t;

  // PORT REGISTERS
  // Every vin_* input goes straight into a flop, so a transfer is seen one
  // cycle after it happens. The data flops have no reset because they are
  // only read under port_valid.
  logic [1:0]       port_valid;         // transfer in the previous cycle
  logic [ENTRY-1:0] port_entry [2];     // {sof, eol, pixel}
  logic [1:0]       port_ready;

  assign vin_l_ready = port_ready[0];
  assign vin_r_ready = port_ready[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
    end else begin
      port_valid <= {vin_r_valid, vin_l_valid} & port_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_entry[0] <= {vin_l_sof, vin_l_eol, vin_l_data};
    port_entry[1] <= {vin_r_sof, vin_r_eol, vin_r_data};
  end

  // INPUT SKID BUFFERS
  // Entry 0 is the left eye and entry 1 the right. Each eye queues its
  // pixels in head, tail and then the port register, and pairs are formed
  // from the oldest. While head and tail are empty the port register is
  // the oldest, so a streaming pixel is taken in the cycle after its
  // transfer.
  logic [1:0]       head_valid;
  logic [ENTRY-1:0] head [2];
  logic [1:0]       tail_valid;
  logic [ENTRY-1:0] tail [2];
  logic [1:0]       oldest_valid;
  logic [ENTRY-1:0] oldest [2];
  logic             pop;

  for (genvar eye = 0; eye < 2; eye++) begin : g_skid
    logic [1:0] held;
    logic [1:0] held_next;

    assign oldest_valid[eye] = head_valid[eye] | port_valid[eye];
    assign oldest[eye] = head_valid[eye] ? head[eye] : port_entry[eye];

    // The port register always moves into the buffer unless it is popped.
    assign held = {1'b0, head_valid[eye]} + {1'b0, tail_valid[eye]};
    assign held_next = held + {1'b0, port_valid[eye]} - {1'b0, pop};

    // Ready leaves room for the transfer that may happen in this cycle as
    // well as the next one, because a transfer is only seen a cycle late
    // and can never be refused.
    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[eye] <= 1'b0;
        tail_valid[eye] <= 1'b0;
        port_ready[eye] <= 1'b1;
      end else begin
        head_valid[eye] <= held_next != 2'd0;
        tail_valid[eye] <= held_next == 2'd2;
        port_ready[eye] <= (held_next == 2'd0) | ((held_next == 2'd1) & ~port_ready[eye]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head[eye] <= '0;
      end else if (~head_valid[eye] | pop) begin
        head[eye] <= tail_valid[eye] ? tail[eye] : port_entry[eye];
      end
    end

    // A full buffer never has a pixel in the port register as well, so an
    // empty tail can follow the port register and its enable stays off the
    // pop path.
    always_ff @(posedge clk) begin
      if (rst) begin
        tail[eye] <= '0;
      end else if (~tail_valid[eye]) begin
        tail[eye] <= port_entry[eye];
      end
    end
  end

  // PAIR FORMING
  frame_state_t state;
  logic         heads;
  logic         head_sof;
  logic         take;
  logic         discard;
  logic         found;
  logic         mismatch;
  logic [11:0]  x;
  logic [11:0]  y;
  logic [11:0]  lines_left;
  logic         x_first;
  logic         x_last;
  logic         y_first;
  logic         y_last;
  logic [1:0]   settle;

  assign heads = oldest_valid[0] & oldest_valid[1];
  assign head_sof = oldest[0][31];

  assign take = (state == IN_FRAME) & heads & plane_lead & advance & ~pal_we;
  assign discard = (state == WAIT_SOF) & heads & ~head_sof;
  assign found = (state == WAIT_SOF) & heads & head_sof;
  assign pop = take | discard;

  // FRAME SEQUENCE
  // est_done is ignored for three cycles after the last pair, so a flag
  // that falls only once the estimator has registered pair_last is not
  // taken for the end of the frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_DONE;
      settle <= 2'd0;
      boundary <= 1'b0;
    end else begin
      boundary <= found;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        WAIT_DONE: begin
          if (est_done & (settle == 2'd0)) begin
            state <= WAIT_SOF;
          end
        end
        WAIT_SOF: begin
          if (found) begin
            state <= WAIT_READER;
          end
        end
        WAIT_READER: begin
          // reader_ready still shows the previous frame in the boundary cycle
          if (reader_ready & ~boundary) begin
            state <= IN_FRAME;
          end
        end
        default: begin
          if (take & x_last & y_last) begin
            state <= WAIT_DONE;
            settle <= 2'd3;
          end
        end
      endcase
    end
  end

  // PIXEL AND LINE COUNTERS
  // The height is loaded on every cycle of the reader wait, the last of
  // which comes after the boundary has made the new configuration active.
  always_ff @(posedge clk) begin
    if (rst) begin
      x <= '0;
      x_first <= 1'b1;
      x_last <= 1'b0;
    end else if (state == WAIT_READER) begin
      x <= '0;
      x_first <= 1'b1;
      x_last <= 1'b0;
    end else if (take) begin
      x_first <= x_last;
      x_last <= (x == 12'(WIDTH - 2));
      if (x_last) begin
        x <= '0;
      end else begin
        x <= x + 12'd1;
      end
    end
  end

  // The line counters move once a line, behind two gates.
  logic line_enable;
  logic line_clk;
  logic lines_left_clk;

  assign line_enable = rst | (state == WAIT_READER) | (take & x_last);

  s3d_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  s3d_clock_gate u_gate_lines_left (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gclk        (lines_left_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst) begin
      y <= '0;
      y_first <= 1'b1;
      y_last <= 1'b0;
    end else if (state == WAIT_READER) begin
      y <= '0;
      y_first <= 1'b1;
      y_last <= (cfg_height == 12'd1);
    end else begin
      y <= y + 12'd1;
      y_first <= 1'b0;
      y_last <= (lines_left == 12'd1);
    end
  end

  always_ff @(posedge lines_left_clk) begin
    if (rst) begin
      lines_left <= '0;
    end else if (state == WAIT_READER) begin
      lines_left <= cfg_height - 12'd1;
    end else begin
      lines_left <= lines_left - 12'd1;
    end
  end

  // PAIR REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      video_valid <= 1'b0;
    end else if (advance) begin
      video_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_l <= '0;
      pair_r <= '0;
      pair_x <= '0;
      pair_y <= '0;
      pair_last <= 1'b0;
      video_layout <= 1'b0;
      video_frame_start <= 1'b0;
      video_line_start <= 1'b0;
      video_line_end <= 1'b0;
      video_odd <= 1'b0;
    end else if (take) begin
      pair_l <= oldest[0][29:0];
      pair_r <= oldest[1][29:0];
      pair_x <= x;
      pair_y <= y;
      pair_last <= x_last & y_last;
      video_layout <= cfg_layout;
      video_frame_start <= x_first & y_first;
      video_line_start <= x_first;
      video_line_end <= x_last;
      video_odd <= x[0];
    end
  end

  // SYNC ERRORS
  // A clear in the same cycle as a counted error wins, and the error is lost.
  logic sync_hit;

  assign mismatch = (oldest[0][30] != x_last)
                  | (head_sof & ~(x_first & y_first))
                  | (oldest[1][30] != oldest[0][30])
                  | (oldest[1][31] != head_sof);

  logic sync_errors_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_hit <= 1'b0;
    end else begin
      sync_hit <= take & mismatch;
    end
  end

  s3d_clock_gate u_gate_sync_errors (
    .clk         (clk),
    .enable      (rst | sync_clear | (sync_hit & (sync_errors != 8'hff))),
    .test_enable (scan_en),
    .gclk        (sync_errors_clk)
  );

  always_ff @(posedge sync_errors_clk) begin
    if (rst || sync_clear) begin
      sync_errors <= '0;
    end else begin
      sync_errors <= sync_errors + 8'd1;
    end
  end

  // FRAME COUNT
  logic frame_count_clk;

  s3d_clock_gate u_gate_frame_count (
    .clk         (clk),
    .enable      (rst | found),
    .test_enable (scan_en),
    .gclk        (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk) begin
    if (rst) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 8'd1;
    end
  end

endmodule
