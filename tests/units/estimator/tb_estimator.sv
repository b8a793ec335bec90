`timescale 1ns/1ps

// Unit bench of the luma line memories and the disparity estimator.
module tb_estimator;

  parameter int CANDIDATES = 48;

  localparam int WIDTH = 3840;
  localparam int LEVELS = $clog2(CANDIDATES);
  localparam int WATCHDOG = 2000;                 // cycles without progress

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         boundary = 1'b0;
  logic         pair_valid = 1'b0;
  logic [29:0]  pair_l = '0;
  logic [29:0]  pair_r = '0;
  logic [11:0]  pair_x = '0;
  logic [11:0]  pair_y = '0;
  logic [11:0]  cfg_height = 12'd2160;
  logic [13:0]  cfg_threshold = 14'd1536;
  logic [13:0]  cfg_margin = 14'd64;
  logic [95:0]  cfg_region_x0 = '0;
  logic [95:0]  cfg_region_x1 = '0;
  logic [95:0]  cfg_region_y0 = '0;
  logic [95:0]  cfg_region_y1 = '0;
  logic [7:0]   cfg_region_en = '0;
  logic         est_done;
  logic [7:0]   frame_near_valid;
  logic [63:0]  frame_near;

  logic         line_read_left;
  logic [7:0]   line_read_left_addr;
  logic         line_read_right;
  logic         line_read_right_zero;
  logic [7:0]   line_read_right_addr;
  logic [383:0] line_left_data;
  logic [383:0] line_right_data;
  logic [11:0]  line_written_line;
  logic [8:0]   line_written_words;

  int           errors = 0;
  int           idle = 0;
  longint       cycle = 0;

  always #0.5 clk = ~clk;

  s3d_luma_lines u_luma_lines (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .boundary             (boundary),
    .pair_valid           (pair_valid),
    .pair_l               (pair_l),
    .pair_r               (pair_r),
    .pair_x               (pair_x),
    .pair_y               (pair_y),
    .line_read_left       (line_read_left),
    .line_read_left_addr  (line_read_left_addr),
    .line_read_right      (line_read_right),
    .line_read_right_zero (line_read_right_zero),
    .line_read_right_addr (line_read_right_addr),
    .line_left_data       (line_left_data),
    .line_right_data      (line_right_data),
    .line_written_line    (line_written_line),
    .line_written_words   (line_written_words)
  );

  s3d_disparity #(
    .CANDIDATES (CANDIDATES)
  ) u_disparity (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .boundary             (boundary),
    .pair_valid           (pair_valid),
    .cfg_height           (cfg_height),
    .cfg_threshold        (cfg_threshold),
    .cfg_margin           (cfg_margin),
    .cfg_region_x0        (cfg_region_x0),
    .cfg_region_x1        (cfg_region_x1),
    .cfg_region_y0        (cfg_region_y0),
    .cfg_region_y1        (cfg_region_y1),
    .cfg_region_en        (cfg_region_en),
    .line_read_left       (line_read_left),
    .line_read_left_addr  (line_read_left_addr),
    .line_read_right      (line_read_right),
    .line_read_right_zero (line_read_right_zero),
    .line_read_right_addr (line_read_right_addr),
    .line_left_data       (line_left_data),
    .line_right_data      (line_right_data),
    .line_written_line    (line_written_line),
    .line_written_words   (line_written_words),
    .est_done             (est_done),
    .frame_near_valid     (frame_near_valid),
    .frame_near           (frame_near)
  );

  // BLOCK MONITOR
  // Every block of a frame gives one record, in frame order, for the golden
  // comparison.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_disparity.tree_valid && u_disparity.held_valid) begin
      $display("BLOCK %0d %0d %0d %0d %0d %0d %0d %0d", u_disparity.held.column,
               u_disparity.held.searched, u_disparity.held.owner, u_disparity.held.member,
               $signed(u_disparity.held.window), u_disparity.best_sad, u_disparity.best_index,
               u_disparity.runner_sad);
    end
    if (u_disparity.result_valid) begin
      $display("RESULT %0d %0d", u_disparity.result_reliable, $signed(u_disparity.result_disparity));
    end
  end

  // WRITE CHECK
  // A finished word must be written before the next one is finished.
  always @(posedge clk) begin
    if (!rst && pair_valid && pair_x[3:0] == 4'd15 && u_luma_lines.write_pending
        && !u_luma_lines.write_now) begin
      $display("ERROR line word lost at x %0d y %0d", pair_x, pair_y);
      errors++;
    end
  end

  // DONE CHECK
  // est_done falls with the first pair of a frame.
  logic first_pair = 1'b0;

  always @(posedge clk) begin
    first_pair <= pair_valid && pair_x == 12'd0 && pair_y == 12'd0;
    if (first_pair && est_done) begin
      $display("ERROR est_done high after the first pair");
      errors++;
    end
  end

  // STIMULUS
  task automatic send_frame(input int height, input int fd);
    int code;
    logic [23:0] record;
    longint last_cycle;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        code = $fscanf(fd, "%h\n", record);
        if (code != 1) begin
          $display("ERROR pixel stream ends at x %0d y %0d", x, y);
          errors++;
          return;
        end
        repeat (int'(record[23:16])) @(posedge clk);
        pair_valid <= #0.1 1'b1;
        pair_l <= #0.1 {record[15:8], 22'd0};
        pair_r <= #0.1 {record[7:0], 22'd0};
        pair_x <= #0.1 12'(x);
        pair_y <= #0.1 12'(y);
        @(posedge clk);
        pair_valid <= #0.1 1'b0;
      end
    end
    last_cycle = cycle;
    idle = 0;
    while (!est_done) begin
      @(posedge clk);
      idle++;
      if (idle > WATCHDOG) begin
        $display("ERROR est_done never rose");
        errors++;
        return;
      end
    end
    $display("DRAIN %0d", cycle - last_cycle);
  endtask

  initial begin
    string dir;
    int fd_frames;
    int fd_pixels;
    int code;
    int frame_index;
    int height;
    int threshold;
    int margin;
    int enable;
    int wait_cycles;
    logic [95:0] x0;
    logic [95:0] x1;
    logic [95:0] y0;
    logic [95:0] y1;

    if (!$value$plusargs("stimulus=%s", dir)) begin
      $display("tb_estimator FAIL no +stimulus=DIR");
      $finish;
    end
    fd_frames = $fopen({dir, "/frames.txt"}, "r");
    fd_pixels = $fopen({dir, "/pixels.hex"}, "r");
    if (fd_frames == 0 || fd_pixels == 0) begin
      $display("tb_estimator FAIL stimulus files missing in %s", dir);
      $finish;
    end

    repeat (8) @(posedge clk);
    rst <= #0.1 1'b0;
    repeat (4) @(posedge clk);
    if (!est_done) begin
      $display("ERROR est_done low after reset");
      errors++;
    end

    frame_index = 0;
    forever begin
      code = $fscanf(fd_frames, "%d %d %d %h %h %h %h %h %d\n", height, threshold, margin,
                     enable, x0, x1, y0, y1, wait_cycles);
      if (code != 9) begin
        break;
      end

      // boundary, new configuration from the next cycle
      boundary <= #0.1 1'b1;
      @(posedge clk);
      boundary <= #0.1 1'b0;
      cfg_height <= #0.1 12'(height);
      cfg_threshold <= #0.1 14'(threshold);
      cfg_margin <= #0.1 14'(margin);
      cfg_region_en <= #0.1 8'(enable);
      cfg_region_x0 <= #0.1 x0;
      cfg_region_x1 <= #0.1 x1;
      cfg_region_y0 <= #0.1 y0;
      cfg_region_y1 <= #0.1 y1;
      repeat (wait_cycles + 1) @(posedge clk);

      $display("FRAME %0d", frame_index);
      send_frame(height, fd_pixels);
      repeat (3) @(posedge clk);
      $display("NEAR %0d %0d %0d %0d %0d %0d %0d %0d %0d", frame_near_valid,
               $signed(frame_near[7:0]), $signed(frame_near[15:8]), $signed(frame_near[23:16]),
               $signed(frame_near[31:24]), $signed(frame_near[39:32]), $signed(frame_near[47:40]),
               $signed(frame_near[55:48]), $signed(frame_near[63:56]));
      frame_index++;
      if (errors > 0) begin
        break;
      end
    end

    if (errors == 0) begin
      $display("tb_estimator DONE");
    end else begin
      $display("tb_estimator FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
