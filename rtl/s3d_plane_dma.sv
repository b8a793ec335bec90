// Plane DMA input buffer and back buffer write stage.
module s3d_plane_dma (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         dma_valid,
  input  logic [127:0] dma_data,
  input  logic         dma_plane,
  input  logic         dma_last,
  output logic         dma_ready_raw,
  input  logic [1:0]   front,          // set when buffer b is the front
  input  logic [1:0]   swap,
  output logic [1:0]   complete,       // back buffer holds a whole line
  output logic         write_valid,
  output logic         write_plane,
  output logic         write_buffer,
  output logic [7:0]   write_addr,
  /* verilator lint_off MULTIDRIVEN */
  output logic [127:0] write_data      // one gated clock per slice
  /* verilator lint_on MULTIDRIVEN */
);

  // PORT REGISTERS
  // The DMA inputs go straight into flops, so a beat is seen one cycle
  // after its transfer. The data flops have no reset because they are only
  // read under port_valid.
  logic         port_valid;             // transfer in the previous cycle
  logic [127:0] port_data;
  logic         port_plane;
  logic         port_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dma_valid & dma_ready_raw;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= dma_data;
    port_plane <= dma_plane;
    port_last <= dma_last;
  end

  // INPUT BUFFER
  // Two slots behind the port register. While the slots are empty the
  // port register is the head, so a streaming beat is written in the
  // cycle after its transfer.
  logic [127:0] slot_data [2];          // wires from the slots' registers
  logic [1:0]   slot_plane;
  logic [1:0]   slot_last;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         held;
  logic [127:0] head_data;
  logic         head_plane;
  logic         head_last;
  logic         head_go;
  logic         store;

  assign held = count != 2'd0;
  assign head_data = held ? slot_data[read_pointer] : port_data;
  assign head_plane = held ? slot_plane[read_pointer] : port_plane;
  assign head_last = held ? slot_last[read_pointer] : port_last;
  assign head_go = (held | port_valid) & ~complete[head_plane];
  assign store = port_valid & (held | ~head_go);
  assign count_next = count + {1'b0, port_valid} - {1'b0, head_go};

  // Ready leaves room for the beat that may be transferred in this cycle
  // as well as the next one, because a transfer is only seen a cycle late
  // and can never be refused.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_plane <= '0;
      slot_last <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      dma_ready_raw <= 1'b0;
    end else begin
      if (store) begin
        slot_plane[write_pointer] <= port_plane;
        slot_last[write_pointer] <= port_last;
        write_pointer <= ~write_pointer;
      end
      if (head_go & held) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      dma_ready_raw <= (count_next == 2'd0) | ((count_next == 2'd1) & ~dma_ready_raw);
    end
  end

  // SLOT DATA
  // One gate per 16 bits of a slot, open on the reset and on a store into
  // that slot.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      logic        gated_clk;
      logic [15:0] data;

      s3d_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (store & (write_pointer == slot[0]))),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst)
          data <= '0;
        else
          data <= port_data[16*slice +: 16];
      end

      assign slot_data[slot][16*slice +: 16] = data;
    end
  end

  // LINE POSITION AND COMPLETION
  // A beat waits at the head while its plane's back buffer is complete.
  // A swap only happens on a complete buffer, so it never meets a write
  // of the same plane.
  logic [7:0] beat [2];                 // wires from the counters' registers
  logic [1:0] beat_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= '0;
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        if (swap[plane]) begin
          complete[plane] <= 1'b0;
        end else if (head_go && head_plane == plane[0]) begin
          complete[plane] <= head_last;
        end
      end
    end
  end

  // BEAT COUNTERS
  for (genvar plane = 0; plane < 2; plane++) begin : g_beat
    logic       gated_clk;
    logic [7:0] position;

    assign beat_step[plane] = ~swap[plane] & head_go & (head_plane == plane[0]);

    s3d_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | beat_step[plane]),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst)
        position <= '0;
      else if (head_last)
        position <= '0;
      else
        position <= position + 8'd1;
    end

    assign beat[plane] = position;
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= head_go;
  end

  // The address and the data are clocked only on a beat, through one gate
  // for the address and one per 16 data bits.
  logic write_clk;

  s3d_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | head_go),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_plane <= 1'b0;
      write_buffer <= 1'b0;
      write_addr <= '0;
    end else begin
      write_plane <= head_plane;
      write_buffer <= ~front[head_plane];
      write_addr <= beat[head_plane];
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_write_data
    logic gated_clk;

    s3d_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | head_go),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst)
        write_data[16*slice +: 16] <= '0;
      else
        write_data[16*slice +: 16] <= head_data[16*slice +: 16];
    end
  end

endmodule
