// Smoothed region depth and per-eye plane offsets at each frame boundary.
module s3d_depth_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        boundary,
  input  logic [7:0]  frame_near_valid,
  input  logic [63:0] frame_near,
  input  logic [2:0]  cfg_smooth_k,
  input  logic [7:0]  cfg_place_margin,
  input  logic [7:0]  cfg_comfort_near,
  input  logic [7:0]  cfg_comfort_far,
  input  logic [15:0] cfg_default_place,
  // Each region's bytes load behind a gate of their own.
  /* verilator lint_off MULTIDRIVEN */
  output logic [63:0] offset_l,
  output logic [63:0] offset_r,
  /* verilator lint_on MULTIDRIVEN */
  output logic [15:0] default_offset_l,
  output logic [15:0] default_offset_r,
  /* verilator lint_off MULTIDRIVEN */
  output logic [63:0] status_depth,
  output logic [63:0] status_place,
  /* verilator lint_on MULTIDRIVEN */
  output logic        tracker_done
);

  // FRAME RESULTS
  logic        frame_enable;
  logic        near_valid_clk;
  logic [7:0]  near_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] near;           // four gates
  /* verilator lint_on MULTIDRIVEN */

  assign frame_enable = rst | boundary;

  s3d_clock_gate u_gate_near_valid (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gclk        (near_valid_clk)
  );

  always_ff @(posedge near_valid_clk) begin
    if (rst) begin
      near_valid <= '0;
    end else begin
      near_valid <= frame_near_valid;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_near
    logic near_clk;

    s3d_clock_gate u_gate_near (
      .clk         (clk),
      .enable      (frame_enable),
      .test_enable (scan_en),
      .gclk        (near_clk)
    );

    always_ff @(posedge near_clk) begin
      if (rst) begin
        near[16*slice +: 16] <= '0;
      end else begin
        near[16*slice +: 16] <= frame_near[16*slice +: 16];
      end
    end
  end

  // REGION ISSUE
  // Regions enter the pipeline one a cycle from the cycle after the
  // boundary, when the new configuration is visible.
  logic       issuing;
  logic [2:0] issue_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_region <= '0;
    end else if (boundary) begin
      issuing <= 1'b1;
      issue_region <= '0;
    end else if (issuing) begin
      issuing <= issue_region != 3'd7;
      issue_region <= issue_region + 3'd1;
    end
  end

  // DIFFERENCE TO TARGET
  logic signed [15:0] smooth [8];  // s, eight fraction bits, wires from a gated register each
  logic signed [15:0] issue_smooth;
  logic signed [15:0] issue_target;
  logic signed [16:0] issue_diff;

  assign issue_smooth = smooth[issue_region];
  assign issue_target = {near[8*issue_region +: 8], 8'h00};
  assign issue_diff = 17'(issue_target) - 17'(issue_smooth);

  logic               a_valid;
  logic [2:0]         a_region;
  logic               a_has;
  logic               a_nearer;
  logic signed [15:0] a_smooth;
  logic signed [15:0] a_target;
  logic signed [16:0] a_diff;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_region <= '0;
      a_has <= 1'b0;
      a_nearer <= 1'b0;
      a_smooth <= '0;
      a_target <= '0;
      a_diff <= '0;
    end else begin
      a_valid <= issuing;
      a_region <= issue_region;
      a_has <= near_valid[issue_region];
      a_nearer <= ~issue_diff[16];
      a_smooth <= issue_smooth;
      a_target <= issue_target;
      a_diff <= issue_diff;
    end
  end

  // SMOOTHING STEP
  logic               b_valid;
  logic [2:0]         b_region;
  logic               b_has;
  logic               b_nearer;
  logic signed [15:0] b_smooth;
  logic signed [15:0] b_target;
  logic signed [15:0] b_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_region <= '0;
      b_has <= 1'b0;
      b_nearer <= 1'b0;
      b_smooth <= '0;
      b_target <= '0;
      b_step <= '0;
    end else begin
      b_valid <= a_valid;
      b_region <= a_region;
      b_has <= a_has;
      b_nearer <= a_nearer;
      b_smooth <= a_smooth;
      b_target <= a_target;
      b_step <= 16'(a_diff >>> cfg_smooth_k);
    end
  end

  // NEW SMOOTHED DEPTH
  // A farther step lies between s and the target, so the sum fits 16 bits.
  logic signed [15:0] farther_sum;
  logic signed [15:0] smooth_next;

  assign farther_sum = b_smooth + b_step;

  always_comb begin
    if (!b_has)
      smooth_next = b_smooth;
    else if (b_nearer)
      smooth_next = b_target;
    else
      smooth_next = farther_sum;
  end

  logic       c_valid;
  logic [2:0] c_region;
  logic [8:0] c_smooth;        // bits 15 to 7 of s

  for (genvar region = 0; region < 8; region++) begin : g_smooth
    logic               smooth_clk;
    logic signed [15:0] value;

    s3d_clock_gate u_gate_smooth (
      .clk         (clk),
      .enable      (rst | (b_valid & (b_region == 3'(region)))),
      .test_enable (scan_en),
      .gclk        (smooth_clk)
    );

    always_ff @(posedge smooth_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= smooth_next;
      end
    end

    assign smooth[region] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_region <= '0;
      c_smooth <= '0;
    end else begin
      c_valid <= b_valid;
      c_region <= b_region;
      c_smooth <= smooth_next[15:7];
    end
  end

  // ROUNDED DEPTH AND MARGIN
  // s never exceeds 127 x 256, so rounding cannot overflow eight bits.
  logic signed [7:0] rounded_depth;
  logic signed [8:0] margin_sum;

  assign rounded_depth = c_smooth[8:1] + {7'd0, c_smooth[0]};
  assign margin_sum = 9'(rounded_depth) + 9'(signed'(cfg_place_margin));

  logic              d_valid;
  logic [2:0]        d_region;
  logic signed [7:0] d_depth;
  logic signed [8:0] d_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_region <= '0;
      d_depth <= '0;
      d_sum <= '0;
    end else begin
      d_valid <= c_valid;
      d_region <= c_region;
      d_depth <= rounded_depth;
      d_sum <= margin_sum;
    end
  end

  // COMFORT CLAMP
  logic signed [8:0] comfort_far;
  logic signed [8:0] comfort_near;

  assign comfort_far = 9'(signed'(cfg_comfort_far));
  assign comfort_near = 9'(signed'(cfg_comfort_near));

  logic              e_valid;
  logic [2:0]        e_region;
  logic signed [7:0] e_depth;
  logic signed [8:0] e_lower;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_region <= '0;
      e_depth <= '0;
      e_lower <= '0;
    end else begin
      e_valid <= d_valid;
      e_region <= d_region;
      e_depth <= d_depth;
      e_lower <= (d_sum < comfort_far) ? comfort_far : d_sum;
    end
  end

  logic              f_valid;
  logic [2:0]        f_region;
  logic signed [7:0] f_depth;
  logic signed [7:0] f_place;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      f_region <= '0;
      f_depth <= '0;
      f_place <= '0;
    end else begin
      f_valid <= e_valid;
      f_region <= e_region;
      f_depth <= e_depth;
      f_place <= (e_lower > comfort_near) ? cfg_comfort_near : e_lower[7:0];
    end
  end

  // OFFSETS AND STATUS
  logic [7:0] left_offset;
  logic [7:0] right_offset;
  logic [7:0] default_left [2];
  logic [7:0] default_right [2];

  s3d_plane_split u_region_split (
    .place        (f_place),
    .offset_left  (left_offset),
    .offset_right (right_offset)
  );

  for (genvar plane = 0; plane < 2; plane++) begin : g_default
    s3d_plane_split u_default_split (
      .place        (cfg_default_place[8*plane +: 8]),
      .offset_left  (default_left[plane]),
      .offset_right (default_right[plane])
    );
  end

  // Each region has two gates, and the defaults load with region 7.
  for (genvar region = 0; region < 8; region++) begin : g_region_out
    logic region_enable;
    logic offset_clk;
    logic status_clk;

    assign region_enable = rst | (f_valid & (f_region == 3'(region)));

    s3d_clock_gate u_gate_offset (
      .clk         (clk),
      .enable      (region_enable),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    s3d_clock_gate u_gate_status (
      .clk         (clk),
      .enable      (region_enable),
      .test_enable (scan_en),
      .gclk        (status_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (rst) begin
        offset_l[8*region +: 8] <= '0;
        offset_r[8*region +: 8] <= '0;
      end else begin
        offset_l[8*region +: 8] <= left_offset;
        offset_r[8*region +: 8] <= right_offset;
      end
    end

    always_ff @(posedge status_clk) begin
      if (rst) begin
        status_depth[8*region +: 8] <= '0;
        status_place[8*region +: 8] <= '0;
      end else begin
        status_depth[8*region +: 8] <= f_depth;
        status_place[8*region +: 8] <= f_place;
      end
    end
  end

  logic default_enable;
  logic default_left_clk;
  logic default_right_clk;

  assign default_enable = rst | (f_valid & (f_region == 3'd7));

  s3d_clock_gate u_gate_default_left (
    .clk         (clk),
    .enable      (default_enable),
    .test_enable (scan_en),
    .gclk        (default_left_clk)
  );

  s3d_clock_gate u_gate_default_right (
    .clk         (clk),
    .enable      (default_enable),
    .test_enable (scan_en),
    .gclk        (default_right_clk)
  );

  always_ff @(posedge default_left_clk) begin
    if (rst) begin
      default_offset_l <= '0;
    end else begin
      default_offset_l <= {default_left[1], default_left[0]};
    end
  end

  always_ff @(posedge default_right_clk) begin
    if (rst) begin
      default_offset_r <= '0;
    end else begin
      default_offset_r <= {default_right[1], default_right[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_done <= 1'b0;
    end else begin
      tracker_done <= f_valid && f_region == 3'd7;
    end
  end

endmodule
