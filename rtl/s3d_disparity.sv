// Disparity estimator: block sequence, SAD lanes, best match and reliability.
module s3d_disparity #(
  parameter int CANDIDATES = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         boundary,
  input  logic         pair_valid,
  input  logic [11:0]  cfg_height,
  input  logic [13:0]  cfg_threshold,
  input  logic [13:0]  cfg_margin,
  input  logic [95:0]  cfg_region_x0,
  input  logic [95:0]  cfg_region_x1,
  input  logic [95:0]  cfg_region_y0,
  input  logic [95:0]  cfg_region_y1,
  input  logic [7:0]   cfg_region_en,
  output logic         line_read_left,
  output logic [7:0]   line_read_left_addr,
  output logic         line_read_right,
  output logic         line_read_right_zero,
  output logic [7:0]   line_read_right_addr,
  input  logic [383:0] line_left_data,
  input  logic [383:0] line_right_data,
  input  logic [11:0]  line_written_line,
  input  logic [8:0]   line_written_words,
  output logic         est_done,
  output logic [7:0]   frame_near_valid,
  output logic [63:0]  frame_near
);

  localparam int SPAN = CANDIDATES + 15;
  localparam int CHUNKS = (SPAN + 15) / 16;
  localparam int WORDS = CHUNKS + 1;              // words read per row and block
  localparam int LEVELS = $clog2(CANDIDATES);
  localparam int LAST_COLUMN = 239;
  localparam int LAST_FULL = 231;                 // first block that needs the whole line
  localparam int HOLD_DELAY = 17;                 // step to the block's last column sum

  // Fields that follow a block from its decision to its result.
  typedef struct packed {
    logic              searched;
    logic              last;
    logic              parity;
    logic [7:0]        column;
    logic [2:0]        owner;
    logic [7:0]        member;
    logic signed [7:0] window;
  } block_t;

  // SEQUENCE
  logic              step;                        // one cycle, at least 16 apart
  logic [4:0]        age;                         // cycles since the last step
  logic              go;
  logic              kick;
  logic [HOLD_DELAY+1:1] step_delay;
  logic [11:0]       last_line;

  // decision stage
  logic              decide_valid;
  logic [11:0]       decide_line;
  logic [7:0]        decide_column;
  logic              decide_last;
  logic              line_wrap;                   // last column of the line
  logic              decide_ready;
  logic              decide_done;
  logic              decide_searched;
  logic [2:0]        decide_owner;
  logic [7:0]        decide_member;
  logic signed [7:0] decide_window;
  logic              available;
  logic [8:0]        words_needed;
  logic signed [12:0] window_first;               // first right column of the window
  logic              address_due;
  logic signed [8:0] decide_word;
  logic [3:0]        decide_offset;
  logic [2:0]        decide_last_word;
  logic [6:0]        last_word_sum;

  // load stage
  logic              load_valid;
  block_t            load;
  logic [3:0]        load_offset;
  logic [2:0]        load_last_word;
  logic              burst_active;
  logic [2:0]        burst_count;
  logic signed [8:0] burst_word;
  logic              burst_zero;
  logic signed [8:0] burst_word_next;
  logic [2:0]        burst_count_next;
  logic [1:0]        fill_active;
  logic [2:0]        fill_index [2];

  // compute and result stages
  logic              compute_valid;
  logic              accumulate_valid;
  logic              held_valid;
  logic              checked_valid;
  block_t            compute;
  block_t            accumulate;
  block_t            held;
  logic              checked_searched;
  logic              checked_last;
  logic              checked_parity;
  logic [7:0]        checked_column;
  logic [2:0]        checked_owner;
  logic [7:0]        checked_member;
  logic [CANDIDATES*24-1:0] lane_right;
  logic [CANDIDATES*24-1:0] lane_left;
  logic [CANDIDATES*14-1:0] lane_sad;
  logic              tree_valid;
  logic [13:0]       best_sad;
  logic [LEVELS-1:0] best_index;
  logic [13:0]       runner_sad;
  logic [13:0]       cost_gap;
  logic              under_threshold;
  logic signed [7:0] best_disparity;
  logic              result_valid;
  logic              result_reliable;
  logic signed [7:0] result_disparity;
  logic              result_last;
  logic              result_parity;
  logic [7:0]        result_column;
  logic [2:0]        result_owner;
  logic [7:0]        result_member;

  // STEP
  // A step moves every block one stage on. It waits until the right-eye
  // words of the block about to be loaded are in memory, so the estimator
  // trails the input and drains on its own after the last pair.
  assign go = !step && (age >= 5'd15)
           && (decide_valid ? (decide_ready && available) : load_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 1'b0;
      age <= 5'd16;
    end else begin
      step <= go;
      if (step) begin
        age <= 5'd1;
      end else if (!age[4]) begin
        age <= age + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_delay <= '0;
      kick <= 1'b0;
    end else begin
      step_delay <= {step_delay[HOLD_DELAY:1], step};
      kick <= step || boundary;
    end
  end

  // DATA AVAILABLE
  // Both terms follow the decision stage by a cycle or two, which the
  // sixteen cycles between steps cover.
  always_ff @(posedge clk) begin
    words_needed <= (decide_column >= 8'(LAST_FULL)) ? 9'd240 : {1'b0, decide_column} + 9'd9;
    available <= (line_written_line > decide_line)
              || ((line_written_line == decide_line) && (line_written_words >= words_needed));
    last_line <= cfg_height - 12'd1;
  end

  // DECISION STAGE
  assign line_wrap = decide_column == 8'(LAST_COLUMN);
  assign decide_last = (decide_line >= last_line) && line_wrap;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else if (boundary) begin
      decide_valid <= 1'b1;
    end else if (step && decide_last) begin
      decide_valid <= 1'b0;
    end
  end

  // The column moves at every step and the line at the last column.
  logic decide_column_clk;
  logic decide_line_clk;

  s3d_clock_gate u_gate_decide_column (
    .clk         (clk),
    .enable      (rst | boundary | step),
    .test_enable (scan_en),
    .gclk        (decide_column_clk)
  );

  s3d_clock_gate u_gate_decide_line (
    .clk         (clk),
    .enable      (rst | boundary | (step & line_wrap)),
    .test_enable (scan_en),
    .gclk        (decide_line_clk)
  );

  always_ff @(posedge decide_column_clk) begin
    if (rst || boundary || line_wrap) begin
      decide_column <= 8'd0;
    end else begin
      decide_column <= decide_column + 8'd1;
    end
  end

  always_ff @(posedge decide_line_clk) begin
    if (rst) begin
      decide_line <= 12'd0;
    end else if (boundary) begin
      decide_line <= 12'd2;
    end else begin
      decide_line <= decide_line + 12'd1;
    end
  end

  s3d_disparity_steer #(
    .CANDIDATES (CANDIDATES)
  ) u_steer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .boundary         (boundary),
    .cfg_region_x0    (cfg_region_x0),
    .cfg_region_x1    (cfg_region_x1),
    .cfg_region_y0    (cfg_region_y0),
    .cfg_region_y1    (cfg_region_y1),
    .cfg_region_en    (cfg_region_en),
    .decide_start     (kick && decide_valid),
    .decide_column    (decide_column),
    .decide_line      (decide_line),
    .decide_done      (decide_done),
    .decide_searched  (decide_searched),
    .decide_owner     (decide_owner),
    .decide_member    (decide_member),
    .decide_window    (decide_window),
    .result_valid     (result_valid),
    .result_reliable  (result_reliable),
    .result_disparity (result_disparity),
    .result_owner     (result_owner),
    .result_member    (result_member),
    .result_column    (result_column),
    .result_parity    (result_parity),
    .frame_near_valid (frame_near_valid),
    .frame_near       (frame_near)
  );

  // WINDOW ADDRESS
  // Lane k of block b needs right columns 16b+c-(w+k). The window starts at
  // column 16b-w-(CANDIDATES-1), which may lie left of the line.
  always_ff @(posedge clk) begin
    if (decide_done) begin
      window_first <= 13'({decide_column, 4'd0}) - 13'(decide_window) - 13'(CANDIDATES - 1);
    end
  end

  assign last_word_sum = {3'd0, window_first[3:0]} + 7'(SPAN - 1);

  always_ff @(posedge clk) begin
    if (address_due) begin
      decide_word <= window_first[12:4];
      decide_offset <= window_first[3:0];
      decide_last_word <= 3'(last_word_sum >> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || boundary || step) begin
      address_due <= 1'b0;
      decide_ready <= 1'b0;
    end else begin
      address_due <= decide_done;
      if (address_due) begin
        decide_ready <= 1'b1;
      end
    end
  end

  // LOAD STAGE
  always_ff @(posedge clk) begin
    if (rst || boundary) begin
      load_valid <= 1'b0;
    end else if (step) begin
      load_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      load.searched <= decide_searched;
      load.last <= decide_last;
      load.parity <= decide_line[0];
      load.column <= decide_column;
      load.owner <= decide_owner;
      load.member <= decide_member;
      load.window <= decide_window;
      load_offset <= decide_offset;
      load_last_word <= decide_last_word;
    end
  end

  // RIGHT WORD BURST
  // Words outside the line, and the spare word after the last one needed,
  // are not read and come back as zero.
  assign burst_word_next = step ? decide_word : burst_word + 9'sd1;
  assign burst_count_next = step ? 3'd0 : burst_count + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_active <= 1'b0;
    end else if (step) begin
      burst_active <= decide_valid && decide_searched;
    end else if (burst_count == 3'(WORDS - 1)) begin
      burst_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step || burst_active) begin
      burst_count <= burst_count_next;
      burst_word <= burst_word_next;
      burst_zero <= burst_word_next[8] || (burst_word_next > 9'sd239)
                 || (burst_count_next > (step ? decide_last_word : load_last_word));
    end
  end

  assign line_read_right = burst_active;
  assign line_read_right_addr = burst_word[7:0];
  assign line_read_right_zero = burst_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= '0;
    end else begin
      fill_active <= {fill_active[0], burst_active};
    end
    fill_index[0] <= burst_count;
    fill_index[1] <= fill_index[0];
  end

  // LEFT WORD READ
  // The left word is read late in the step, so the read register still
  // holds the computing block's word until its last column.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_read_left <= 1'b0;
    end else begin
      line_read_left <= (age == 5'd13) && load_valid && load.searched;
    end
    line_read_left_addr <= load.column;
  end

  // COMPUTE STAGE
  always_ff @(posedge clk) begin
    if (rst || boundary) begin
      compute_valid <= 1'b0;
    end else if (step) begin
      compute_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      compute <= load;
    end
  end

  s3d_disparity_window #(
    .CANDIDATES (CANDIDATES)
  ) u_window (
    .clk         (clk),
    .rst         (rst),
    .step        (step),
    .fill_valid  (fill_active[1]),
    .fill_index  (fill_index[1]),
    .fill_offset (load_offset),
    .fill_data   (line_right_data),
    .left_data   (line_left_data),
    .lane_right  (lane_right),
    .lane_left   (lane_left)
  );

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_lane
    s3d_disparity_lane u_lane (
      .clk          (clk),
      .left_column  (lane_left[24*k +: 24]),
      .right_column (lane_right[24*k +: 24]),
      .column_first (step_delay[1]),
      .column_last  (step_delay[HOLD_DELAY - 1]),
      .sad          (lane_sad[14*k +: 14])
    );
  end

  // BLOCK FIELDS
  // The compute stage moves on at the next step, before the block's sums
  // are complete, so its fields are copied along with the sums.
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (step_delay[2]) begin
        accumulate_valid <= compute_valid;
      end
      if (step_delay[HOLD_DELAY]) begin
        held_valid <= accumulate_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_delay[2]) begin
      accumulate <= compute;
    end
    if (step_delay[HOLD_DELAY]) begin
      held <= accumulate;
    end
  end

  // MINIMUM TREE
  // The tree starts one cycle after the sums are held and gives its result
  // within 2*LEVELS+2 cycles, before the next block's sums replace them.
  s3d_disparity_tree #(
    .CANDIDATES (CANDIDATES)
  ) u_tree (
    .clk          (clk),
    .rst          (rst),
    .start        (step_delay[HOLD_DELAY + 1]),
    .sad          (lane_sad),
    .result_valid (tree_valid),
    .best_sad     (best_sad),
    .best_index   (best_index),
    .runner_sad   (runner_sad)
  );

  // RELIABILITY
  always_ff @(posedge clk) begin
    if (rst) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= tree_valid && held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      checked_searched <= held.searched;
      checked_last <= held.last;
      checked_parity <= held.parity;
      checked_column <= held.column;
      checked_owner <= held.owner;
      checked_member <= held.member;
      cost_gap <= runner_sad - best_sad;
      under_threshold <= best_sad < cfg_threshold;
      best_disparity <= held.window + 8'(best_index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= checked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (checked_valid) begin
      result_last <= checked_last;
      result_parity <= checked_parity;
      result_column <= checked_column;
      result_owner <= checked_owner;
      result_member <= checked_member;
      result_reliable <= checked_searched && under_threshold && (cost_gap >= cfg_margin);
      result_disparity <= best_disparity;
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      est_done <= 1'b1;
    end else if (pair_valid) begin
      est_done <= 1'b0;
    end else if (result_valid && result_last) begin
      est_done <= 1'b1;
    end
  end

endmodule
