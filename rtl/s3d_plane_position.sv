// Plane positions of two video pixels a cycle for both eyes and planes.
module s3d_plane_position (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_start,
  output logic        ranges_ready,
  input  logic        line_start,
  input  logic [11:0] line,
  input  logic        advance,
  input  logic        issue,
  input  logic        flush,
  output logic        last_pair,
  output logic        busy,
  input  logic [1:0]  cfg_plane_en,
  input  logic [95:0] cfg_region_x0,
  input  logic [95:0] cfg_region_x1,
  input  logic [95:0] cfg_region_y0,
  input  logic [95:0] cfg_region_y1,
  input  logic [7:0]  cfg_region_en,
  input  logic [7:0]  cfg_region_plane,
  input  logic [63:0] offset_l,
  input  logic [63:0] offset_r,
  input  logic [15:0] default_offset_l,
  input  logic [15:0] default_offset_r,
  output logic        out_valid,
  output logic        out_flush,
  output logic [7:0]  out_shown,       // channel k, pixel i at [2k + i]
  output logic [95:0] out_position,
  output logic [7:0]  out_follows      // same offset as the pixel before, not at a word start
);

  localparam int LAST_PAIR = 1919;

  // A channel k is plane k / 2 and eye k % 2 (0 left, 1 right). A range
  // is the video columns that reach a region rectangle, one per eye,
  // region and kind: kind 0 at the region's own offset, kind 1 at the
  // default offset of its plane. Range n = 16 eye + 8 kind + region.

  function automatic logic [7:0] region_offset(input int eye, input int region);
    return (eye == 0) ? offset_l[8*region +: 8] : offset_r[8*region +: 8];
  endfunction

  function automatic logic [7:0] default_offset(input int eye, input logic plane);
    logic [15:0] both;
    both = (eye == 0) ? default_offset_l : default_offset_r;
    return plane ? both[15:8] : both[7:0];
  endfunction

  // Half of a column bound, clamped to -1 .. 2047. Pair indices run from
  // 0 to 1919, so a clamped bound compares the same.
  function automatic logic [11:0] half_bound(input logic [13:0] sum);
    logic signed [12:0] half;
    half = 13'(signed'(sum) >>> 1);
    if (half < 0)
      return 12'hFFF;
    else if (half > 13'sd2047)
      return 12'h7FF;
    else
      return half[11:0];
  endfunction

  // RANGE SETUP
  // One region a cycle after the tracker has made the offsets.
  logic       setup_active;
  logic [2:0] setup_region;
  logic       setup_valid;
  logic [2:0] setup_index;
  logic [11:0] setup_x0;
  logic [11:0] setup_x1;
  logic [7:0]  setup_offset [2];
  logic [7:0]  setup_default [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_active <= 1'b0;
      setup_region <= '0;
      setup_valid <= 1'b0;
      setup_index <= '0;
      setup_x0 <= '0;
      setup_x1 <= '0;
      for (int eye = 0; eye < 2; eye++) begin
        setup_offset[eye] <= '0;
        setup_default[eye] <= '0;
      end
    end else begin
      if (frame_start) begin
        setup_active <= 1'b1;
        setup_region <= '0;
      end else if (setup_active) begin
        setup_active <= setup_region != 3'd7;
        setup_region <= setup_region + 3'd1;
      end
      setup_valid <= setup_active & ~frame_start;
      setup_index <= setup_region;
      setup_x0 <= cfg_region_x0[12*setup_region +: 12];
      setup_x1 <= cfg_region_x1[12*setup_region +: 12];
      for (int eye = 0; eye < 2; eye++) begin
        setup_offset[eye] <= region_offset(eye, int'(setup_region));
        setup_default[eye] <= default_offset(eye, cfg_region_plane[setup_region]);
      end
    end
  end

  // wires from the range bounds' registers
  logic [11:0] low_half [32];
  logic [31:0] low_odd;
  logic [11:0] high_half [32];
  logic [31:0] high_odd;
  logic [13:0] low_sum [2][2];
  logic [13:0] high_sum [2][2];

  always_comb begin
    for (int eye = 0; eye < 2; eye++) begin
      low_sum[eye][0] = {2'b00, setup_x0} + 14'(signed'(setup_offset[eye]));
      high_sum[eye][0] = {2'b00, setup_x1} + 14'(signed'(setup_offset[eye]));
      low_sum[eye][1] = {2'b00, setup_x0} + 14'(signed'(setup_default[eye]));
      high_sum[eye][1] = {2'b00, setup_x1} + 14'(signed'(setup_default[eye]));
    end
  end

  // RANGE BOUNDS
  // Two gates per range, one for each bound, open on the reset and on the
  // setup of the range's region.
  for (genvar range = 0; range < 32; range++) begin : g_range
    localparam int EYE = range / 16;
    localparam int KIND = (range / 8) % 2;
    localparam int REGION = range % 8;

    logic       setup_here;
    logic [1:0] gated_clk;              // low bound, high bound
    logic [11:0] low;
    logic        low_bit;
    logic [11:0] high;
    logic        high_bit;

    assign setup_here = setup_valid & (setup_index == 3'(REGION));

    s3d_clock_gate u_gate_low (
      .clk         (clk),
      .enable      (rst | setup_here),
      .test_enable (scan_en),
      .gclk        (gated_clk[0])
    );

    s3d_clock_gate u_gate_high (
      .clk         (clk),
      .enable      (rst | setup_here),
      .test_enable (scan_en),
      .gclk        (gated_clk[1])
    );

    always_ff @(posedge gated_clk[0]) begin
      if (rst) begin
        low <= '0;
        low_bit <= 1'b0;
      end else begin
        low <= half_bound(low_sum[EYE][KIND]);
        low_bit <= low_sum[EYE][KIND][0];
      end
    end

    always_ff @(posedge gated_clk[1]) begin
      if (rst) begin
        high <= '0;
        high_bit <= 1'b0;
      end else begin
        high <= half_bound(high_sum[EYE][KIND]);
        high_bit <= high_sum[EYE][KIND][0];
      end
    end

    assign low_half[range] = low;
    assign low_odd[range] = low_bit;
    assign high_half[range] = high;
    assign high_odd[range] = high_bit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ranges_ready <= 1'b0;
    end else begin
      if (frame_start)
        ranges_ready <= 1'b0;
      else if (setup_valid && setup_index == 3'd7)
        ranges_ready <= 1'b1;
    end
  end

  // LINE START
  // Each range keeps two flags for the current pair index m: m above the
  // low half bound, and m at or below the high one. Equality compares
  // then update them as m counts up.
  logic [7:0]  row_active;
  logic [10:0] pair;
  logic [31:0] above_low;
  logic [31:0] below_high;

  // PAIR ISSUE
  logic [31:0] equal_low;
  logic [31:0] equal_high;
  logic [1:0]  covered [32];

  always_comb begin
    for (int range = 0; range < 32; range++) begin
      equal_low[range] = ~low_half[range][11] & (low_half[range][10:0] == pair);
      equal_high[range] = ~high_half[range][11] & (high_half[range][10:0] == pair);
      covered[range][0] = (above_low[range] | (equal_low[range] & ~low_odd[range])) & below_high[range] & row_active[range % 8];
      covered[range][1] = (above_low[range] | equal_low[range]) & below_high[range] & ~(equal_high[range] & ~high_odd[range]) & row_active[range % 8];
    end
  end

  assign last_pair = pair == 11'(LAST_PAIR);

  logic        s1_valid;
  logic        s1_flush;
  logic [10:0] s1_pair;
  logic [1:0]  s1_inside [32];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
      above_low <= '0;
      below_high <= '0;
      s1_valid <= 1'b0;
      s1_flush <= 1'b0;
      s1_pair <= '0;
      for (int range = 0; range < 32; range++)
        s1_inside[range] <= '0;
    end else begin
      if (line_start) begin
        pair <= '0;
        for (int range = 0; range < 32; range++) begin
          above_low[range] <= low_half[range][11];
          below_high[range] <= ~high_half[range][11];
        end
      end else if (advance && issue) begin
        pair <= pair + 11'd1;
        above_low <= above_low | equal_low;
        below_high <= below_high & ~equal_high;
      end
      if (advance) begin
        s1_valid <= issue | flush;
        s1_flush <= flush;
        s1_pair <= pair;
        for (int range = 0; range < 32; range++)
          s1_inside[range] <= covered[range];
      end
    end
  end

  // ROWS OF THE LINE
  logic row_clk;

  s3d_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (rst | line_start),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row_active <= '0;
    end else begin
      for (int region = 0; region < 8; region++)
        row_active[region] <= cfg_region_en[region] & (cfg_region_y0[12*region +: 12] <= line) & (line <= cfg_region_y1[12*region +: 12]);
    end
  end

  // OFFSET SELECT
  // The highest region of the plane that holds the position wins. Without
  // one, the default offset applies unless its position lies in a region.
  logic [7:0] select_offset [8];
  logic [7:0] select_shown;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int pixel = 0; pixel < 2; pixel++) begin
        logic [7:0] hits;
        logic [7:0] blocked;
        logic       plane;
        logic [7:0] offset;
        plane = channel[1];
        for (int region = 0; region < 8; region++) begin
          hits[region] = s1_inside[16*channel[0] + region][pixel] & (cfg_region_plane[region] == plane);
          blocked[region] = s1_inside[16*channel[0] + 8 + region][pixel] & (cfg_region_plane[region] == plane);
        end
        offset = default_offset(int'(channel[0]), plane);
        for (int region = 0; region < 8; region++)
          if (hits[region])
            offset = region_offset(int'(channel[0]), region);
        select_offset[2*channel + pixel] = offset;
        select_shown[2*channel + pixel] = cfg_plane_en[plane] & ((|hits) | ~(|blocked));
      end
    end
  end

  logic        s2_valid;
  logic        s2_flush;
  logic [10:0] s2_pair;
  logic [7:0]  s2_offset [8];
  logic [7:0]  s2_shown;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_flush <= 1'b0;
      s2_pair <= '0;
      s2_shown <= '0;
      for (int lane = 0; lane < 8; lane++)
        s2_offset[lane] <= '0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_flush <= s1_flush;
      s2_pair <= s1_pair;
      s2_shown <= select_shown;
      for (int lane = 0; lane < 8; lane++)
        s2_offset[lane] <= select_offset[lane];
    end
  end

  // PLANE POSITION
  // q = x - o; positions outside the line are transparent. Only the low
  // eight bits form a carry chain. The offset is one byte, so the high
  // bits are those of x, one more or one less, picked by that carry and
  // the offset's sign.
  logic [4:0]  column_high;
  logic [4:0]  column_high_up;
  logic [4:0]  column_high_down;
  logic [8:0]  position_low [8];
  logic [12:0] position [8];

  assign column_high = {1'b0, s2_pair[10:7]};
  assign column_high_up = column_high + 5'd1;
  assign column_high_down = column_high - 5'd1;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      position_low[lane] = {1'b0, s2_pair[6:0], lane[0]} + {1'b0, ~s2_offset[lane]} + 9'd1;
      position[lane][7:0] = position_low[lane][7:0];
      case ({position_low[lane][8], s2_offset[lane][7]})
        2'b00: position[lane][12:8] = column_high_down;
        2'b11: position[lane][12:8] = column_high_up;
        default: position[lane][12:8] = column_high;
      endcase
    end
  end

  // A pixel whose offset equals that of the pixel before it has the next
  // position, so the run builder only needs the equal offsets and the
  // word start.
  logic [7:0] previous_offset [8];
  logic [7:0] last_offset [4];    // of pixel b of the last pair, per channel

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      previous_offset[lane] = lane[0] ? s2_offset[lane - 1] : last_offset[lane / 2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_flush <= 1'b0;
      out_shown <= '0;
      out_position <= '0;
      out_follows <= '0;
      for (int channel = 0; channel < 4; channel++)
        last_offset[channel] <= '0;
    end else if (advance) begin
      out_valid <= s2_valid;
      out_flush <= s2_flush;
      for (int lane = 0; lane < 8; lane++) begin
        out_shown[lane] <= s2_shown[lane] & ~position[lane][12] & ~(&position[lane][11:8]);
        out_position[12*lane +: 12] <= position[lane][11:0];
        out_follows[lane] <= (s2_offset[lane] == previous_offset[lane]) & (position[lane][3:0] != 4'd0);
      end
      if (s2_valid) begin
        for (int channel = 0; channel < 4; channel++)
          last_offset[channel] <= s2_offset[2*channel + 1];
      end
    end
  end

  assign busy = s1_valid | s2_valid | out_valid;

endmodule
