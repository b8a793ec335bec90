// Block ownership, per-region search state, line results and frame results.
module s3d_disparity_steer #(
  parameter int CANDIDATES = 48
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              boundary,
  input  logic [95:0]       cfg_region_x0,
  input  logic [95:0]       cfg_region_x1,
  input  logic [95:0]       cfg_region_y0,
  input  logic [95:0]       cfg_region_y1,
  input  logic [7:0]        cfg_region_en,
  input  logic              decide_start,      // block below is held until done
  input  logic [7:0]        decide_column,
  input  logic [11:0]       decide_line,
  output logic              decide_done,
  output logic              decide_searched,
  output logic [2:0]        decide_owner,
  output logic [7:0]        decide_member,     // enabled regions holding the block
  output logic signed [7:0] decide_window,
  input  logic              result_valid,
  input  logic              result_reliable,
  input  logic signed [7:0] result_disparity,
  input  logic [2:0]        result_owner,
  input  logic [7:0]        result_member,
  input  logic [7:0]        result_column,
  input  logic              result_parity,     // bit 0 of the block's line
  output logic [7:0]        frame_near_valid,
  output logic [63:0]       frame_near
);

  localparam int HALF = CANDIDATES / 2;
  localparam int TOP = 128 - CANDIDATES;          // nearest window start
  localparam int TAIL_FIRST = 234;                // NB - 6
  localparam int TAILS = 6;
  localparam int STAGES = 9;

  logic [STAGES-1:0]  tag;

  // region state
  logic signed [7:0]  base [8];                 // wires from a gated register each
  logic [3:0]         probe [8];
  logic signed [7:0]  window [8];               // window of the current line
  logic [7:0]         owned_now;                // owns a block on the current line
  logic [7:0]         owned_before;             // owned a block on the line before

  // line results by line parity
  logic [7:0]         early_valid [2];          // wires from a gated register each
  logic signed [7:0]  early_value [2][8];
  logic [TAILS-1:0]   tail_valid [2];
  logic [2:0]         tail_owner [2][TAILS];
  logic signed [7:0]  tail_value [2][TAILS];

  logic signed [7:0]  frame_value [8];

  logic [2:0]         tail_index;
  logic               line_start;
  logic               line_open;                // first decision of a line
  logic               claim;                    // a region takes its window
  logic               first_line;
  logic               probe_line;
  logic               after_probe;
  logic               previous_parity;
  logic [7:0]         member;
  logic [7:0]         member_q;
  logic [2:0]         owner;
  logic               searched;
  logic               owned_now_q;
  logic               owned_before_q;
  logic signed [7:0]  base_q;
  logic [3:0]         probe_q;
  logic [9:0]         probe_offset;             // probe * HALF
  logic signed [7:0]  window_q;
  logic [6:0]         candidate_valid;
  logic signed [7:0]  candidate_value [7];
  logic [3:0]         level1_valid;
  logic signed [7:0]  level1_value [4];
  logic [1:0]         level2_valid;
  logic signed [7:0]  level2_value [2];
  logic               result_exists;
  logic signed [7:0]  line_result;
  logic signed [7:0]  result_shifted;
  logic signed [7:0]  base_stepped;
  logic signed [7:0]  base_found;
  logic signed [7:0]  base_lost;
  logic signed [7:0]  base_new;
  logic signed [10:0] probe_start;
  logic signed [7:0]  window_new;

  // PASS SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= '0;
    end else begin
      tag <= {tag[STAGES-2:0], decide_start};
    end
  end

  assign line_start = decide_column == 8'd0;
  assign line_open = decide_start && line_start;
  assign first_line = decide_line == 12'd2;
  assign probe_line = decide_line[2:0] == 3'd7;
  assign after_probe = decide_line[2:0] == 3'd0;
  assign previous_parity = ~decide_line[0];

  // MEMBERSHIP
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      member[r] = cfg_region_en[r]
        && (cfg_region_x0[12*r + 4 +: 8] <= decide_column)
        && (decide_column <= cfg_region_x1[12*r + 4 +: 8])
        && (cfg_region_y0[12*r +: 12] <= decide_line)
        && (decide_line <= cfg_region_y1[12*r +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (decide_start) begin
      member_q <= member;
    end
  end

  // OWNER
  always_ff @(posedge clk) begin
    if (tag[0]) begin
      searched <= |member_q;
      owner <= 3'd0;
      for (int r = 1; r < 8; r++) begin
        if (member_q[r]) begin
          owner <= 3'(r);
        end
      end
    end
  end

  // STATE AND CANDIDATES
  // Only the line before counts. Its last six blocks are kept apart and
  // count only ahead of the first block column of this line, because a
  // line's window is chosen while those blocks are still in the pipeline.
  always_ff @(posedge clk) begin
    if (tag[1]) begin
      owned_now_q <= owned_now[owner];
      owned_before_q <= owned_before[owner];
      base_q <= base[owner];
      probe_q <= probe[owner];
      probe_offset <= 10'(probe[owner]) * 10'(HALF);
      window_q <= window[owner];
      candidate_valid[0] <= early_valid[previous_parity][owner];
      candidate_value[0] <= early_value[previous_parity][owner];
      for (int i = 0; i < TAILS; i++) begin
        candidate_valid[i + 1] <= tail_valid[previous_parity][i]
          && (tail_owner[previous_parity][i] == owner)
          && (decide_column > 8'(i));
        candidate_value[i + 1] <= tail_value[previous_parity][i];
      end
    end
  end

  // LINE RESULT
  function automatic logic signed [7:0] larger(
    input logic a_valid, input logic signed [7:0] a,
    input logic b_valid, input logic signed [7:0] b
  );
    if (!b_valid) begin
      return a;
    end else if (!a_valid) begin
      return b;
    end else begin
      return (b > a) ? b : a;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (tag[2]) begin
      for (int i = 0; i < 3; i++) begin
        level1_valid[i] <= candidate_valid[2*i] || candidate_valid[2*i + 1];
        level1_value[i] <= larger(candidate_valid[2*i], candidate_value[2*i], candidate_valid[2*i + 1], candidate_value[2*i + 1]);
      end
      level1_valid[3] <= candidate_valid[6];
      level1_value[3] <= candidate_value[6];
    end
    if (tag[3]) begin
      for (int i = 0; i < 2; i++) begin
        level2_valid[i] <= level1_valid[2*i] || level1_valid[2*i + 1];
        level2_value[i] <= larger(level1_valid[2*i], level1_value[2*i], level1_valid[2*i + 1], level1_value[2*i + 1]);
      end
    end
    if (tag[4]) begin
      result_exists <= level2_valid[0] || level2_valid[1];
      line_result <= larger(level2_valid[0], level2_value[0], level2_valid[1], level2_value[1]);
    end
  end

  // BASE UPDATE
  // The clamps compare the unshifted values with constants, so no compare
  // waits for an adder.
  assign result_shifted = line_result - 8'(HALF);
  assign base_found = (line_result < 8'(HALF - 128)) ? -8'sd128
                    : (line_result > 8'(TOP + HALF)) ? 8'(TOP)
                    : result_shifted;
  assign base_stepped = base_q + 8'(CANDIDATES);
  assign base_lost = (base_q == 8'(TOP)) ? -8'sd128
                   : (base_q > 8'(TOP - CANDIDATES)) ? 8'(TOP)
                   : base_stepped;

  always_ff @(posedge clk) begin
    if (tag[5]) begin
      if (!owned_before_q) begin
        base_new <= base_q;
      end else if (result_exists) begin
        base_new <= base_found;
      end else if (after_probe) begin
        base_new <= base_q;
      end else begin
        base_new <= base_lost;
      end
    end
  end

  // WINDOW START
  always_ff @(posedge clk) begin
    if (tag[6]) begin
      probe_start <= 11'(base_new) + 11'(probe_offset);
    end
    if (tag[7]) begin
      if (probe_line && (probe_start < 11'(TOP))) begin
        window_new <= probe_start[7:0];
      end else if (probe_line) begin
        window_new <= 8'(TOP);
      end else begin
        window_new <= base_new;
      end
    end
  end

  // DECISION
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_done <= 1'b0;
    end else begin
      decide_done <= tag[8];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[8]) begin
      decide_searched <= searched;
      decide_owner <= owner;
      decide_member <= member_q;
      decide_window <= owned_now_q ? window_q : window_new;
    end
  end

  // REGION STATE
  // A region's state moves only at its first block of a line. The probe
  // step follows the probe line's window at once, because the window is
  // kept for the rest of the line.
  assign claim = tag[8] && searched && !owned_now_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 8; r++) begin
        probe[r] <= 4'd1;
      end
    end else if (claim && probe_line) begin
      probe[owner] <= (window_new == 8'(TOP)) ? 4'd1 : probe_q + 4'd1;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_base
    logic              base_clk;
    logic signed [7:0] value;

    s3d_clock_gate u_gate_base (
      .clk         (clk),
      .enable      (rst | (claim & (owner == 3'(r)))),
      .test_enable (scan_en),
      .gclk        (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (rst) begin
        value <= 8'(-HALF);
      end else begin
        value <= base_new;
      end
    end

    assign base[r] = value;
  end

  // A claim in the cycle that opens a line sets its bit after the clear.
  logic [7:0] owned_kept;
  logic [7:0] owned_claim;
  logic       owned_now_clk;
  logic       owned_before_clk;

  assign owned_kept = line_open ? 8'd0 : owned_now;
  assign owned_claim = claim ? 8'(1) << owner : 8'd0;

  s3d_clock_gate u_gate_owned_now (
    .clk         (clk),
    .enable      (rst | line_open | claim),
    .test_enable (scan_en),
    .gclk        (owned_now_clk)
  );

  s3d_clock_gate u_gate_owned_before (
    .clk         (clk),
    .enable      (rst | line_open),
    .test_enable (scan_en),
    .gclk        (owned_before_clk)
  );

  always_ff @(posedge owned_now_clk) begin
    if (rst) begin
      owned_now <= '0;
    end else begin
      owned_now <= owned_kept | owned_claim;
    end
  end

  always_ff @(posedge owned_before_clk) begin
    if (rst || first_line) begin
      owned_before <= '0;
    end else begin
      owned_before <= owned_now;
    end
  end

  always_ff @(posedge clk) begin
    if (tag[8] && searched && !owned_now_q) begin
      window[owner] <= window_new;
    end
  end

  assign tail_index = 3'(result_column - 8'(TAIL_FIRST));

  // LINE RESULTS
  // A line's parity entries are cleared at its first decision, long after
  // the results of the line two before have all been folded in.
  logic early_found;

  assign early_found = result_valid && result_reliable && result_column < 8'(TAIL_FIRST);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid[0] <= '0;
      tail_valid[1] <= '0;
    end else begin
      if (line_open) begin
        tail_valid[decide_line[0]] <= '0;
      end
      if (result_valid && result_column >= 8'(TAIL_FIRST)) begin
        tail_valid[result_parity][tail_index] <= result_reliable;
      end
    end
  end

  // A result in the cycle that clears its parity is kept.
  for (genvar parity = 0; parity < 2; parity++) begin : g_early_valid
    logic       clear;
    logic       found;
    logic [7:0] kept;
    logic       early_valid_clk;
    logic [7:0] valid;

    assign clear = line_open && decide_line[0] == 1'(parity);
    assign found = early_found && result_parity == 1'(parity);
    assign kept = clear ? 8'd0 : early_valid[parity];

    s3d_clock_gate u_gate_early_valid (
      .clk         (clk),
      .enable      (rst | clear | found),
      .test_enable (scan_en),
      .gclk        (early_valid_clk)
    );

    always_ff @(posedge early_valid_clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= kept | (found ? 8'(1) << result_owner : 8'd0);
      end
    end

    assign early_valid[parity] = valid;
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_reliable) begin
      if (result_column < 8'(TAIL_FIRST)) begin
        early_value[result_parity][result_owner] <= larger(
          early_valid[result_parity][result_owner], early_value[result_parity][result_owner],
          1'b1, result_disparity);
      end else begin
        tail_owner[result_parity][tail_index] <= result_owner;
        tail_value[result_parity][tail_index] <= result_disparity;
      end
    end
  end

  // FRAME RESULTS
  // The gate opens at the boundary too, which clears the bits.
  logic frame_near_valid_clk;

  s3d_clock_gate u_gate_frame_near_valid (
    .clk         (clk),
    .enable      (rst | boundary | (result_valid & result_reliable)),
    .test_enable (scan_en),
    .gclk        (frame_near_valid_clk)
  );

  always_ff @(posedge frame_near_valid_clk) begin
    if (rst || boundary) begin
      frame_near_valid <= '0;
    end else begin
      frame_near_valid <= frame_near_valid | result_member;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_reliable) begin
      for (int r = 0; r < 8; r++) begin
        if (result_member[r]) begin
          frame_value[r] <= larger(frame_near_valid[r], frame_value[r], 1'b1, result_disparity);
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      frame_near[8*r +: 8] = frame_value[r];
    end
  end

endmodule
