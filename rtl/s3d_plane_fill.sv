// Front buffer reads of one plane and the index rings they fill.
module s3d_plane_fill #(
  parameter int BLOCKS = 5,
  parameter int BLOCK_BITS = $clog2(BLOCKS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  front,          // buffer that holds the line
  input  logic [1:0]            run_valid,      // eye e at bit e
  input  logic [1:0]            run_shown,
  input  logic [23:0]           run_position,
  input  logic [7:0]            run_length,
  output logic [1:0]            run_pop,
  output logic                  read_valid,
  output logic                  read_buffer,
  output logic [7:0]            read_addr,
  input  logic [127:0]          rdata_a,
  input  logic [127:0]          rdata_b,
  input  logic [BLOCK_BITS-1:0] head_block,
  input  logic [3:0]            head_lane,
  input  logic                  ring_pop,
  output logic [1:0]            ring_ready,
  output logic [15:0]           head_index,
  output logic [1:0]            head_shown
);

  localparam int SLOTS = 16 * BLOCKS;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // READ ARBITER
  // A transparent run needs no read, so both eyes can take one in the
  // same cycle. Two shown runs take turns for the single port.
  logic [1:0] wants_read;
  logic [1:0] reads;
  logic       turn;

  assign wants_read = run_valid & run_shown;
  assign reads[0] = wants_read[0] & (~wants_read[1] | ~turn);
  assign reads[1] = wants_read[1] & ~reads[0];
  assign run_pop = run_valid & (~run_shown | reads);

  always_ff @(posedge clk) begin
    if (rst)
      turn <= 1'b0;
    else if (&wants_read)
      turn <= ~turn;
  end

  // FILL POINTERS
  logic [BLOCK_BITS-1:0] fill_block [2];
  logic [3:0]            fill_lane [2];
  logic [4:0]            lane_sum [2];

  always_comb begin
    for (int eye = 0; eye < 2; eye++)
      lane_sum[eye] = {1'b0, fill_lane[eye]} + {1'b0, run_length[4*eye +: 4]} + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int eye = 0; eye < 2; eye++) begin
        fill_block[eye] <= '0;
        fill_lane[eye] <= '0;
      end
    end else begin
      for (int eye = 0; eye < 2; eye++) begin
        if (run_pop[eye]) begin
          fill_lane[eye] <= lane_sum[eye][3:0];
          if (lane_sum[eye][4])
            fill_block[eye] <= (fill_block[eye] == BLOCK_BITS'(BLOCKS - 1)) ? '0 : fill_block[eye] + 1'b1;
        end
      end
    end
  end

  // STAGE 1, MEMORY INPUTS
  // The rotation brings byte q % 16 of the word to the lane of the run's
  // first slot.
  logic                  reader;
  logic [3:0]            rotate [2];
  logic [1:0]            s1_valid;
  logic [1:0]            s1_shown;
  logic [BLOCK_BITS-1:0] s1_block [2];
  logic [3:0]            s1_lane [2];
  logic [3:0]            s1_length [2];
  logic [3:0]            s1_rotate;

  assign reader = reads[1];
  assign rotate[0] = run_position[3:0] - fill_lane[0];
  assign rotate[1] = run_position[15:12] - fill_lane[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_buffer <= 1'b0;
      read_addr <= '0;
      s1_valid <= '0;
      s1_shown <= '0;
      s1_rotate <= '0;
      for (int eye = 0; eye < 2; eye++) begin
        s1_block[eye] <= '0;
        s1_lane[eye] <= '0;
        s1_length[eye] <= '0;
      end
    end else begin
      read_valid <= |reads;
      read_buffer <= front;
      read_addr <= run_position[12*reader + 4 +: 8];
      s1_valid <= run_pop;
      s1_shown <= run_shown;
      s1_rotate <= rotate[reader];
      for (int eye = 0; eye < 2; eye++) begin
        s1_block[eye] <= fill_block[eye];
        s1_lane[eye] <= fill_lane[eye];
        s1_length[eye] <= run_length[4*eye +: 4];
      end
    end
  end

  // STAGE 2, MEMORY ACCESS
  logic                  s2_buffer;
  logic [1:0]            s2_valid;
  logic [1:0]            s2_shown;
  logic [BLOCK_BITS-1:0] s2_block [2];
  logic [3:0]            s2_lane [2];
  logic [3:0]            s2_length [2];
  logic [3:0]            s2_rotate;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_buffer <= 1'b0;
      s2_valid <= '0;
      s2_shown <= '0;
      s2_rotate <= '0;
      for (int eye = 0; eye < 2; eye++) begin
        s2_block[eye] <= '0;
        s2_lane[eye] <= '0;
        s2_length[eye] <= '0;
      end
    end else begin
      s2_buffer <= read_buffer;
      s2_valid <= s1_valid;
      s2_shown <= s1_shown;
      s2_rotate <= s1_rotate;
      s2_block <= s1_block;
      s2_lane <= s1_lane;
      s2_length <= s1_length;
    end
  end

  // STAGE 3, READ DATA
  // The word is captured every cycle, straight from the two memories,
  // to keep the path from the macro pins short.
  logic [127:0]          word;
  logic [1:0]            s3_valid;
  logic [1:0]            s3_shown;
  logic [BLOCK_BITS-1:0] s3_block [2];
  logic [3:0]            s3_lane [2];
  logic [3:0]            s3_length [2];
  logic [3:0]            s3_rotate;

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      s3_valid <= '0;
      s3_shown <= '0;
      s3_rotate <= '0;
      for (int eye = 0; eye < 2; eye++) begin
        s3_block[eye] <= '0;
        s3_lane[eye] <= '0;
        s3_length[eye] <= '0;
      end
    end else begin
      word <= s2_buffer ? rdata_b : rdata_a;
      s3_valid <= s2_valid;
      s3_shown <= s2_shown;
      s3_rotate <= s2_rotate;
      s3_block <= s2_block;
      s3_lane <= s2_lane;
      s3_length <= s2_length;
    end
  end

  // LANE ROTATION
  logic [127:0] lanes;
  logic [3:0]   source [16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      source[lane] = 4'(lane) + s3_rotate;
      lanes[8*lane +: 8] = word[8*source[lane] +: 8];
    end
  end

  // RINGS
  for (genvar eye = 0; eye < 2; eye++) begin : g_eye
    s3d_plane_ring #(
      .BLOCKS (BLOCKS)
    ) u_ring (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .write_valid  (s3_valid[eye]),
      .write_shown  (s3_shown[eye]),
      .write_block  (s3_block[eye]),
      .write_lane   (s3_lane[eye]),
      .write_length (s3_length[eye]),
      .write_word   (lanes),
      .head_block   (head_block),
      .head_lane    (head_lane),
      .head_index   (head_index[8*eye +: 8]),
      .head_shown   (head_shown[eye])
    );
  end

  // FILLED SLOTS
  // ring_ready is exact for the next cycle, so a pop never runs ahead of
  // the written slots. The sum before the pop is formed first, to keep
  // the late pop signal at the end of the path.
  logic [COUNT_BITS-1:0] filled [2];
  logic [COUNT_BITS-1:0] written [2];

  always_comb begin
    for (int eye = 0; eye < 2; eye++)
      written[eye] = s3_valid[eye] ? filled[eye] + COUNT_BITS'(s3_length[eye]) + 1'b1 : filled[eye];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled[0] <= '0;
      filled[1] <= '0;
      ring_ready <= '0;
    end else begin
      for (int eye = 0; eye < 2; eye++) begin
        filled[eye] <= written[eye] - COUNT_BITS'(ring_pop);
        ring_ready[eye] <= ring_pop ? written[eye] > COUNT_BITS'(1) : written[eye] != '0;
      end
    end
  end

endmodule
