// Plane palettes and the colour stream to the blender.
module s3d_palette (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        pal_we,
  input  logic [1:0]  pal_sel,
  input  logic [7:0]  pal_addr,
  input  logic [31:0] pal_wdata,
  input  logic        index_valid,
  input  logic [31:0] index_data,
  input  logic [3:0]  index_shown,
  input  logic        index_last,
  output logic        index_ready,
  output logic        index_lead,
  output logic        plane_valid,
  input  logic        plane_ready,
  output logic [31:0] plane_l0,
  output logic [31:0] plane_r0,
  output logic [31:0] plane_l1,
  output logic [31:0] plane_r1,
  output logic        plane_lead
);

  // The queue refills four cycles after a pop, so it settles at nine
  // entries with a depth of 13, and the one-cycle gap of a palette write
  // leaves it at the lead of eight.
  localparam int DEPTH = 13;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] LEAD = COUNT_BITS'(8);
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(DEPTH - 2);

  // PALETTE MEMORIES
  // Palette m serves channel m (0 plane 0 left, 1 plane 0 right, 2 plane 1
  // left, 3 plane 1 right). A write takes every palette's turn for the
  // cycle, and the index stream holds with it.
  logic        lookup;
  logic [3:0]  memory_ce;
  logic [3:0]  memory_we;
  logic [7:0]  memory_addr [4];
  logic [31:0] memory_rdata [4];

  assign lookup = index_valid & ~pal_we;

  always_comb begin
    for (int palette = 0; palette < 4; palette++) begin
      memory_we[palette] = pal_we & (pal_sel == 2'(palette));
      memory_ce[palette] = memory_we[palette] | lookup;
      memory_addr[palette] = pal_we ? pal_addr : index_data[8*palette +: 8];
    end
  end

  s3d_sram_256x32 u_pal_p0l (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (memory_ce[0]),
    .we        (memory_we[0]),
    .addr      (memory_addr[0]),
    .wdata     (pal_wdata),
    .rdata     (memory_rdata[0])
  );

  s3d_sram_256x32 u_pal_p0r (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (memory_ce[1]),
    .we        (memory_we[1]),
    .addr      (memory_addr[1]),
    .wdata     (pal_wdata),
    .rdata     (memory_rdata[1])
  );

  s3d_sram_256x32 u_pal_p1l (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (memory_ce[2]),
    .we        (memory_we[2]),
    .addr      (memory_addr[2]),
    .wdata     (pal_wdata),
    .rdata     (memory_rdata[2])
  );

  s3d_sram_256x32 u_pal_p1r (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (memory_ce[3]),
    .we        (memory_we[3]),
    .addr      (memory_addr[3]),
    .wdata     (pal_wdata),
    .rdata     (memory_rdata[3])
  );

  // LOOKUP STAGE
  logic       read_valid;
  logic [3:0] read_shown;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_shown <= '0;
      read_last <= 1'b0;
    end else begin
      read_valid <= lookup;
      read_shown <= index_shown;
      read_last <= index_last;
    end
  end

  // COLOUR QUEUE
  // The read data goes straight into the queue slot. A transparent pixel
  // is stored as zero, alpha included.
  logic [127:0] slot_colour [DEPTH];    // wires from the slots' registers
  logic [$clog2(DEPTH)-1:0] write_pointer;
  logic [$clog2(DEPTH)-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] reserved_next;
  logic [127:0] masked;
  logic         take;
  logic         tail;
  logic         tail_next;

  always_comb begin
    for (int palette = 0; palette < 4; palette++)
      masked[32*palette +: 32] = read_shown[palette] ? memory_rdata[palette] : 32'd0;
  end

  assign take = plane_valid & plane_ready;
  assign count_next = count + COUNT_BITS'(read_valid) - COUNT_BITS'(take);
  assign reserved_next = count_next + COUNT_BITS'(lookup);
  assign tail_next = read_valid ? read_last : tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      tail <= 1'b0;
      plane_valid <= 1'b0;
      plane_lead <= 1'b0;
      index_lead <= 1'b0;
      index_ready <= 1'b0;
    end else begin
      if (read_valid) begin
        write_pointer <= (write_pointer == ($clog2(DEPTH))'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take)
        read_pointer <= (read_pointer == ($clog2(DEPTH))'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count <= count_next;
      tail <= tail_next;
      plane_valid <= count_next != '0;
      plane_lead <= (count_next >= LEAD) | tail_next;
      index_lead <= count_next > LEAD;
      // one entry may wait in the fetch output register besides those counted
      index_ready <= reserved_next <= READY_LIMIT;
    end
  end

  // COLOUR SLOTS
  // One gate per 16 bits of a slot, open on the reset and on a write of
  // that slot.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      logic        gated_clk;
      logic [15:0] colour;

      s3d_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (read_valid & (write_pointer == ($clog2(DEPTH))'(slot)))),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst)
          colour <= '0;
        else
          colour <= masked[16*slice +: 16];
      end

      assign slot_colour[slot][16*slice +: 16] = colour;
    end
  end

  // STREAM OUTPUT
  assign {plane_r1, plane_l1, plane_r0, plane_l0} = slot_colour[read_pointer];

endmodule
