// Luma line memories of both eyes, with word assembly and read registers.
module s3d_luma_lines (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         boundary,
  input  logic         pair_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0]  pair_l,               // only Y[9:2] is stored
  input  logic [29:0]  pair_r,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  pair_x,
  input  logic [11:0]  pair_y,
  input  logic         line_read_left,
  input  logic [7:0]   line_read_left_addr,
  input  logic         line_read_right,
  input  logic         line_read_right_zero, // word outside the line, no access
  input  logic [7:0]   line_read_right_addr,
  output logic [383:0] line_left_data,       // memory m at [128m +: 128]
  output logic [383:0] line_right_data,
  output logic [11:0]  line_written_line,
  output logic [8:0]   line_written_words    // words of that line in memory
);

  localparam int LAST_COLUMN = 3839;

  logic [119:0] assembly_left;              // last fifteen pixels
  logic [119:0] assembly_right;
  logic [127:0] write_word_left;
  logic [127:0] write_word_right;
  logic         write_pending;
  logic [7:0]   write_addr;
  logic [1:0]   write_memory;
  logic [11:0]  write_line;
  logic [1:0]   input_memory;               // memory of the line being received
  logic         write_now;
  logic         word_done;
  logic         written_enable;
  logic         written_line_clk;
  logic         written_words_clk;

  logic [2:0]   left_ce;
  logic [2:0]   left_we;
  logic [7:0]   left_addr;
  logic [2:0]   right_ce;
  logic [2:0]   right_we;
  logic [7:0]   right_addr;
  logic [127:0] left_rdata [3];
  logic [127:0] right_rdata [3];
  logic         left_read_done;
  logic         right_read_done;
  logic         right_read_zero;

  // WORD ASSEMBLY
  assign word_done = pair_valid && (pair_x[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      assembly_left <= {pair_l[29:22], assembly_left[119:8]};
      assembly_right <= {pair_r[29:22], assembly_right[119:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_word_left <= {pair_l[29:22], assembly_left};
      write_word_right <= {pair_r[29:22], assembly_right};
      write_addr <= pair_x[11:4];
      write_memory <= input_memory;
      write_line <= pair_y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || boundary) begin
      input_memory <= 2'd0;
    end else if (pair_valid && (pair_x == 12'(LAST_COLUMN))) begin
      input_memory <= (input_memory == 2'd2) ? 2'd0 : input_memory + 2'd1;
    end
  end

  // WRITE SCHEDULE
  // A finished word waits while the estimator reads either eye. Reads come
  // in bursts of at most eight cycles per block, so the word is written
  // long before the next one is finished.
  assign write_now = write_pending && !line_read_left && !line_read_right;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (word_done) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  // WRITE PROGRESS GATES
  // One gate per bank of at most sixteen flops. D keeps the priority of
  // the ungated bank and has no hold branch.
  assign written_enable = rst || boundary || write_now;

  s3d_clock_gate u_written_line_gate (
    .clk         (clk),
    .enable      (written_enable),
    .test_enable (scan_en),
    .gclk        (written_line_clk)
  );

  s3d_clock_gate u_written_words_gate (
    .clk         (clk),
    .enable      (written_enable),
    .test_enable (scan_en),
    .gclk        (written_words_clk)
  );

  always_ff @(posedge written_line_clk) begin
    if (rst || boundary) begin
      line_written_line <= 12'd0;
    end else begin
      line_written_line <= write_line;
    end
  end

  always_ff @(posedge written_words_clk) begin
    if (rst || boundary) begin
      line_written_words <= 9'd0;
    end else begin
      line_written_words <= {1'b0, write_addr} + 9'd1;
    end
  end

  // MEMORY CONTROLS
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      left_we[m] = write_now && (write_memory == 2'(m));
      right_we[m] = write_now && (write_memory == 2'(m));
      left_ce[m] = line_read_left || left_we[m];
      right_ce[m] = (line_read_right && !line_read_right_zero) || right_we[m];
    end
  end

  assign left_addr = line_read_left ? line_read_left_addr : write_addr;
  assign right_addr = line_read_right ? line_read_right_addr : write_addr;

  // MEMORIES
  s3d_sram_256x128 u_line_l0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (left_ce[0]),
    .we        (left_we[0]),
    .addr      (left_addr),
    .wdata     (write_word_left),
    .rdata     (left_rdata[0])
  );

  s3d_sram_256x128 u_line_l1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (left_ce[1]),
    .we        (left_we[1]),
    .addr      (left_addr),
    .wdata     (write_word_left),
    .rdata     (left_rdata[1])
  );

  s3d_sram_256x128 u_line_l2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (left_ce[2]),
    .we        (left_we[2]),
    .addr      (left_addr),
    .wdata     (write_word_left),
    .rdata     (left_rdata[2])
  );

  s3d_sram_256x128 u_line_r0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (right_ce[0]),
    .we        (right_we[0]),
    .addr      (right_addr),
    .wdata     (write_word_right),
    .rdata     (right_rdata[0])
  );

  s3d_sram_256x128 u_line_r1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (right_ce[1]),
    .we        (right_we[1]),
    .addr      (right_addr),
    .wdata     (write_word_right),
    .rdata     (right_rdata[1])
  );

  s3d_sram_256x128 u_line_r2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (right_ce[2]),
    .we        (right_we[2]),
    .addr      (right_addr),
    .wdata     (write_word_right),
    .rdata     (right_rdata[2])
  );

  // READ REGISTERS
  // A left word is held until the next left read, because the estimator
  // takes its columns from here for a whole block.
  always_ff @(posedge clk) begin
    if (rst) begin
      left_read_done <= 1'b0;
      right_read_done <= 1'b0;
    end else begin
      left_read_done <= line_read_left;
      right_read_done <= line_read_right;
    end
  end

  always_ff @(posedge clk) begin
    right_read_zero <= line_read_right_zero;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (left_read_done) begin
        line_left_data[128*m +: 128] <= left_rdata[m];
      end
      if (right_read_done) begin
        line_right_data[128*m +: 128] <= right_read_zero ? 128'd0 : right_rdata[m];
      end
    end
  end

endmodule
