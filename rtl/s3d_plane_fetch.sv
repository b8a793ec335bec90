// Plane line buffers, DMA input and the plane reader ahead of the video.
module s3d_plane_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         dma_valid,
  input  logic [127:0] dma_data,
  input  logic         dma_plane,
  input  logic         dma_last,
  output logic         dma_ready_raw,
  input  logic         boundary,
  input  logic         tracker_done,
  output logic         reader_ready,
  input  logic [1:0]   cfg_plane_en,
  input  logic [11:0]  cfg_height,
  input  logic [95:0]  cfg_region_x0,
  input  logic [95:0]  cfg_region_x1,
  input  logic [95:0]  cfg_region_y0,
  input  logic [95:0]  cfg_region_y1,
  input  logic [7:0]   cfg_region_en,
  input  logic [7:0]   cfg_region_plane,
  input  logic [63:0]  offset_l,
  input  logic [63:0]  offset_r,
  input  logic [15:0]  default_offset_l,
  input  logic [15:0]  default_offset_r,
  input  logic         pal_we,
  output logic         index_valid,
  output logic [31:0]  index_data,     // channel k = 2 plane + eye at [8k +: 8]
  output logic [3:0]   index_shown,
  output logic         index_last,
  input  logic         index_ready,
  input  logic         index_lead
);

  localparam int BLOCKS = 4;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int SLOTS = 16 * BLOCKS;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam logic [11:0] LAST_COLUMN = 12'd3839;

  // DMA INPUT
  logic [1:0]   front;
  logic [1:0]   swap;
  logic [1:0]   complete;
  logic         write_valid;
  logic         write_plane;
  logic         write_buffer;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  s3d_plane_dma u_dma (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dma_valid     (dma_valid),
    .dma_data      (dma_data),
    .dma_plane     (dma_plane),
    .dma_last      (dma_last),
    .dma_ready_raw (dma_ready_raw),
    .front         (front),
    .swap          (swap),
    .complete      (complete),
    .write_valid   (write_valid),
    .write_plane   (write_plane),
    .write_buffer  (write_buffer),
    .write_addr    (write_addr),
    .write_data    (write_data)
  );

  // READER CONTROL
  // The reader swaps at its own line boundaries, once every run of the
  // line has read the old front buffer, so the DMA never writes a buffer
  // that a read still needs. The last line of a frame has no swap.
  typedef enum logic [2:0] {
    READER_IDLE,
    READER_SETUP,
    READER_WAIT,
    READER_RUN,
    READER_FLUSH
  } reader_state_t;

  reader_state_t state;
  logic [11:0]   line;
  logic          go;
  logic          room_ok;
  logic          issue;
  logic          flush;
  logic          ranges_ready;
  logic          last_pair;
  logic          position_busy;
  logic [3:0]    runs_idle;
  logic [1:0]    read_valid;
  logic          drained;
  logic          lines_complete;
  logic          line_start;
  logic          frame_open;
  logic          last_line;
  logic [11:0]   line_plus;
  logic          frame_start;
  logic          line_clk;

  assign drained = ~position_busy & (&runs_idle) & ~(|read_valid);
  assign lines_complete = &(~cfg_plane_en | complete);
  assign line_start = (state == READER_WAIT) & ranges_ready & drained & lines_complete;
  assign swap = line_start ? cfg_plane_en : 2'b00;
  assign issue = (state == READER_RUN) & go & room_ok;
  assign flush = (state == READER_FLUSH) & go;
  assign frame_start = tracker_done & (state == READER_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= READER_IDLE;
      last_line <= 1'b0;
      line_plus <= '0;
      front <= '0;
      frame_open <= 1'b0;
      reader_ready <= 1'b0;
    end else begin
      case (state)
        READER_IDLE: begin
          if (tracker_done)
            state <= READER_SETUP;
        end
        READER_SETUP: begin
          state <= READER_WAIT;
        end
        READER_WAIT: begin
          if (line_start)
            state <= READER_RUN;
        end
        READER_RUN: begin
          if (issue && last_pair)
            state <= READER_FLUSH;
        end
        READER_FLUSH: begin
          if (flush) begin
            if (last_line)
              state <= READER_IDLE;
            else
              state <= READER_WAIT;
          end
        end
        default: begin
          state <= READER_IDLE;
        end
      endcase
      // the line number settles a whole line before these are used
      last_line <= line == cfg_height - 12'd1;
      line_plus <= line + 12'd1;
      front <= front ^ swap;
      if (boundary)
        frame_open <= 1'b0;
      else if (tracker_done)
        frame_open <= 1'b1;
      // The frame starts only with the colour queue above the lead and the
      // ring taken up, so a crowded start of line 0 or a palette write
      // cannot stall the first pixels.
      if (boundary)
        reader_ready <= 1'b0;
      else if (frame_open && index_lead && !room_ok)
        reader_ready <= 1'b1;
    end
  end

  // LINE NUMBER
  // Clocked only at the frame start and at the end of each line but the
  // last.
  s3d_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (rst | frame_start | (flush & ~last_line)),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst)
      line <= '0;
    else if (frame_start)
      line <= '0;
    else
      line <= line_plus;
  end

  // POSITIONS
  logic        position_valid;
  logic        position_flush;
  logic [7:0]  position_shown;
  logic [95:0] position_value;
  logic [7:0]  position_follows;

  s3d_plane_position u_position (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .ranges_ready     (ranges_ready),
    .line_start       (line_start),
    .line             (line),
    .advance          (go),
    .issue            (issue),
    .flush            (flush),
    .last_pair        (last_pair),
    .busy             (position_busy),
    .cfg_plane_en     (cfg_plane_en),
    .cfg_region_x0    (cfg_region_x0),
    .cfg_region_x1    (cfg_region_x1),
    .cfg_region_y0    (cfg_region_y0),
    .cfg_region_y1    (cfg_region_y1),
    .cfg_region_en    (cfg_region_en),
    .cfg_region_plane (cfg_region_plane),
    .offset_l         (offset_l),
    .offset_r         (offset_r),
    .default_offset_l (default_offset_l),
    .default_offset_r (default_offset_r),
    .out_valid        (position_valid),
    .out_flush        (position_flush),
    .out_shown        (position_shown),
    .out_position     (position_value),
    .out_follows      (position_follows)
  );

  // RUNS
  logic [3:0]  run_valid;
  logic [3:0]  run_shown;
  logic [47:0] run_position;
  logic [15:0] run_length;
  logic [3:0]  run_pop;
  logic [3:0]  run_space;

  for (genvar channel = 0; channel < 4; channel++) begin : g_runs
    s3d_plane_runs u_runs (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .advance       (go),
      .in_valid      (position_valid),
      .in_flush      (position_flush),
      .in_shown      (position_shown[2*channel +: 2]),
      .in_position   (position_value[24*channel +: 24]),
      .in_follows    (position_follows[2*channel +: 2]),
      .pop           (run_pop[channel]),
      .head_valid    (run_valid[channel]),
      .head_shown    (run_shown[channel]),
      .head_position (run_position[12*channel +: 12]),
      .head_length   (run_length[4*channel +: 4]),
      .space         (run_space[channel]),
      .idle          (runs_idle[channel])
    );
  end

  // The whole position pipeline holds while any queue is short of room.
  always_ff @(posedge clk) begin
    if (rst)
      go <= 1'b0;
    else
      go <= &run_space;
  end

  // RING OCCUPANCY
  // Slots are taken when a pair issues and freed when the head pops.
  // room_ok compares the count against a limit picked by issue and pop,
  // so that those two late signals only drive the final select.
  logic [COUNT_BITS-1:0] occupied;
  logic                  pop;
  logic [3:0]            room_after;   // indexed by {issue, pop}

  assign room_after[0] = occupied <= COUNT_BITS'(SLOTS - 2);
  assign room_after[1] = occupied <= COUNT_BITS'(SLOTS - 1);
  assign room_after[2] = occupied <= COUNT_BITS'(SLOTS - 4);
  assign room_after[3] = occupied <= COUNT_BITS'(SLOTS - 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      room_ok <= 1'b0;
    end else begin
      occupied <= occupied + (issue ? COUNT_BITS'(2) : '0) - COUNT_BITS'(pop);
      room_ok <= room_after[{issue, pop}];
    end
  end

  // PLANE MEMORIES AND FILL
  logic [7:0]            read_addr [2];
  logic [1:0]            read_buffer;
  logic [127:0]          rdata [2][2];
  logic [3:0]            ring_ready;
  logic [31:0]           head_index;
  logic [3:0]            head_shown;
  logic [BLOCK_BITS-1:0] head_block;
  logic [3:0]            head_lane;

  logic [1:0]   memory_ce [2];
  logic [1:0]   memory_we [2];
  logic [7:0]   memory_addr [2][2];

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic reads;
        logic writes;
        reads = read_valid[plane] & (read_buffer[plane] == buffer[0]);
        writes = write_valid & (write_plane == plane[0]) & (write_buffer == buffer[0]);
        memory_ce[plane][buffer] = reads | writes;
        memory_we[plane][buffer] = writes;
        memory_addr[plane][buffer] = writes ? write_addr : read_addr[plane];
      end
    end
  end

  s3d_sram_256x128 u_buf_p0a (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (memory_ce[0][0]),
    .we        (memory_we[0][0]),
    .addr      (memory_addr[0][0]),
    .wdata     (write_data),
    .rdata     (rdata[0][0])
  );

  s3d_sram_256x128 u_buf_p0b (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (memory_ce[0][1]),
    .we        (memory_we[0][1]),
    .addr      (memory_addr[0][1]),
    .wdata     (write_data),
    .rdata     (rdata[0][1])
  );

  s3d_sram_256x128 u_buf_p1a (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (memory_ce[1][0]),
    .we        (memory_we[1][0]),
    .addr      (memory_addr[1][0]),
    .wdata     (write_data),
    .rdata     (rdata[1][0])
  );

  s3d_sram_256x128 u_buf_p1b (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (memory_ce[1][1]),
    .we        (memory_we[1][1]),
    .addr      (memory_addr[1][1]),
    .wdata     (write_data),
    .rdata     (rdata[1][1])
  );

  for (genvar plane = 0; plane < 2; plane++) begin : g_fill
    s3d_plane_fill #(
      .BLOCKS (BLOCKS)
    ) u_fill (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .front        (front[plane]),
      .run_valid    (run_valid[2*plane +: 2]),
      .run_shown    (run_shown[2*plane +: 2]),
      .run_position (run_position[24*plane +: 24]),
      .run_length   (run_length[8*plane +: 8]),
      .run_pop      (run_pop[2*plane +: 2]),
      .read_valid   (read_valid[plane]),
      .read_buffer  (read_buffer[plane]),
      .read_addr    (read_addr[plane]),
      .rdata_a      (rdata[plane][0]),
      .rdata_b      (rdata[plane][1]),
      .head_block   (head_block),
      .head_lane    (head_lane),
      .ring_pop     (pop),
      .ring_ready   (ring_ready[2*plane +: 2]),
      .head_index   (head_index[16*plane +: 16]),
      .head_shown   (head_shown[2*plane +: 2])
    );
  end

  // INDEX STREAM
  // A palette write takes the palette ports for a cycle, so the stream
  // holds in that cycle on both sides.
  logic [11:0] pop_column;
  logic [11:0] pop_line;
  logic        pop_last_line;
  logic [11:0] pop_line_plus;
  logic        pop_last;
  logic        pop_line_clk;

  assign pop = ~pal_we & index_ready & (&ring_ready);
  assign pop_last = (pop_column == LAST_COLUMN) & pop_last_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_block <= '0;
      head_lane <= '0;
      pop_column <= '0;
      pop_last_line <= 1'b0;
      pop_line_plus <= '0;
      index_valid <= 1'b0;
      index_data <= '0;
      index_shown <= '0;
      index_last <= 1'b0;
    end else begin
      if (pop) begin
        head_lane <= head_lane + 4'd1;
        if (head_lane == 4'd15)
          head_block <= (head_block == BLOCK_BITS'(BLOCKS - 1)) ? '0 : head_block + 1'b1;
      end
      if (tracker_done)
        pop_column <= '0;
      else if (pop)
        pop_column <= (pop_column == LAST_COLUMN) ? 12'd0 : pop_column + 12'd1;
      pop_last_line <= pop_line == cfg_height - 12'd1;
      pop_line_plus <= pop_line + 12'd1;
      if (!pal_we) begin
        index_valid <= pop;
        if (pop) begin
          index_data <= head_index;
          index_shown <= head_shown;
          index_last <= pop_last;
        end
      end
    end
  end

  // OUTPUT LINE NUMBER
  s3d_clock_gate u_pop_line_gate (
    .clk         (clk),
    .enable      (rst | tracker_done | (pop & (pop_column == LAST_COLUMN))),
    .test_enable (scan_en),
    .gclk        (pop_line_clk)
  );

  always_ff @(posedge pop_line_clk) begin
    if (rst)
      pop_line <= '0;
    else if (tracker_done)
      pop_line <= '0;
    else
      pop_line <= pop_line_plus;
  end

endmodule
