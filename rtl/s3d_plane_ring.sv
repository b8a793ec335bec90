// Ring of palette indices for one eye of one plane, written a run at a time.
module s3d_plane_ring #(
  parameter int BLOCKS = 5,
  parameter int BLOCK_BITS = $clog2(BLOCKS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  write_valid,
  input  logic                  write_shown,
  input  logic [BLOCK_BITS-1:0] write_block,
  input  logic [3:0]            write_lane,
  input  logic [3:0]            write_length,   // pixels minus one
  input  logic [127:0]          write_word,     // already rotated to the lanes
  input  logic [BLOCK_BITS-1:0] head_block,
  input  logic [3:0]            head_lane,
  output logic [7:0]            head_index,
  output logic                  head_shown
);

  // Slot 16 b + l sits in block b and lane l. A run of up to 16 pixels
  // starting at (write_block, write_lane) uses every lane at most once,
  // wrapping into the next block, so each slot takes its lane's byte.

  // LANE ENABLES
  logic [15:0]           lane_write;
  logic [3:0]            lane_distance [16];
  logic [BLOCK_BITS-1:0] lane_block [16];
  logic [BLOCK_BITS-1:0] next_block;

  assign next_block = (write_block == BLOCK_BITS'(BLOCKS - 1)) ? '0 : write_block + 1'b1;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_distance[lane] = 4'(lane) - write_lane;
      lane_write[lane] = write_valid & (lane_distance[lane] <= write_length);
      lane_block[lane] = (4'(lane) >= write_lane) ? write_block : next_block;
    end
  end

  // SLOTS
  // One gate per slot, open on the reset and on a write of that slot.
  // Each slot is a register of its own generate block, read through
  // these wires.
  logic [7:0]  slot_index [BLOCKS][16];
  logic [15:0] slot_shown [BLOCKS];

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic       gated_clk;
      logic [7:0] index;
      logic       shown;

      s3d_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (lane_write[lane] & (lane_block[lane] == BLOCK_BITS'(block)))),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          index <= '0;
          shown <= 1'b0;
        end else begin
          index <= write_word[8*lane +: 8];
          shown <= write_shown;
        end
      end

      assign slot_index[block][lane] = index;
      assign slot_shown[block][lane] = shown;
    end
  end

  // HEAD
  assign head_index = slot_index[head_block][head_lane];
  assign head_shown = slot_shown[head_block][head_lane];

endmodule
