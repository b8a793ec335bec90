// Runs of plane pixels that share one buffer word, and their queue.
module s3d_plane_runs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_flush,
  input  logic [1:0]  in_shown,
  input  logic [23:0] in_position,
  input  logic [1:0]  in_follows,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_shown,
  output logic [11:0] head_position,
  output logic [3:0]  head_length,     // pixels minus one
  output logic        space,
  output logic        idle
);

  // A shown run holds consecutive positions inside one word, so at most
  // 16 pixels. A transparent run is cut at 16 pixels as well, because the
  // ring writes a run in one cycle through its 16 lanes.

  // OPEN RUN
  // The open run always ends with pixel b of the last pair, so pixel a's
  // follow flag compares against it.
  logic        open;
  logic        open_shown;
  logic [11:0] open_position;
  logic [3:0]  open_length;

  logic        a_shown;
  logic [11:0] a_position;
  logic        b_shown;
  logic [11:0] b_position;

  assign a_shown = in_shown[0];
  assign a_position = in_position[11:0];
  assign b_shown = in_shown[1];
  assign b_position = in_position[23:12];

  // PIXEL A JOINS THE OPEN RUN
  logic        a_joins;
  logic [11:0] a_run_position;
  logic [3:0]  a_run_length;

  always_comb begin
    if (open_shown)
      a_joins = open & a_shown & in_follows[0];
    else
      a_joins = open & ~a_shown & (open_length != 4'd15);
    a_run_position = a_joins ? open_position : a_position;
    a_run_length = a_joins ? open_length + 4'd1 : 4'd0;
  end

  // PIXEL B JOINS THE RUN OF A
  logic b_joins;

  always_comb begin
    if (a_shown)
      b_joins = b_shown & in_follows[1];
    else
      b_joins = ~b_shown & (a_run_length != 4'd15);
  end

  // EMITTED RUNS
  // Registered before the queue, to keep the run logic and the queue
  // writes in separate cycles.
  logic        take;
  logic        emit_first;
  logic        emit_second;
  logic        first_valid;
  logic        second_valid;
  logic [16:0] first_entry;
  logic [16:0] second_entry;

  assign take = advance & in_valid;
  assign emit_first = take & open & (in_flush | ~a_joins);
  assign emit_second = take & ~in_flush & ~b_joins;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      first_entry <= '0;
      second_entry <= '0;
    end else begin
      first_valid <= emit_first;
      second_valid <= emit_second;
      first_entry <= {open_shown, open_position, open_length};
      second_entry <= {a_shown, a_run_position, a_run_length};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      open_shown <= 1'b0;
      open_position <= '0;
      open_length <= '0;
    end else if (take) begin
      if (in_flush) begin
        open <= 1'b0;
      end else if (b_joins) begin
        open <= 1'b1;
        open_shown <= a_shown;
        open_position <= a_run_position;
        open_length <= a_run_length + 4'd1;
      end else begin
        open <= 1'b1;
        open_shown <= b_shown;
        open_position <= b_position;
        open_length <= 4'd0;
      end
    end
  end

  // QUEUE
  // Up to two runs enter in a cycle, the first run into the first free
  // slot and the second into the next. The position pipeline is held by a
  // register of space, which is one cycle late, so space leaves room for
  // two cycles of runs beyond those already emitted.
  logic [16:0] entry [8];               // wires from the entries' registers
  logic [2:0]  write_pointer;
  logic [2:0]  write_next;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        do_pop;
  logic [1:0]  pushes;

  assign do_pop = pop & (count != 4'd0);
  assign pushes = {1'b0, first_valid} + {1'b0, second_valid};
  assign write_next = write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(pushes);
      if (do_pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(pushes) - 4'(do_pop);
    end
  end

  // ENTRIES
  // Two gates per entry, one for the shown flag and the high position
  // bits and one for the rest, both open on the reset and on a write of
  // the entry.
  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic        first_here;
    logic        second_here;
    logic [16:0] value;
    logic [1:0]  gated_clk;
    logic [16:8] held_high;
    logic [7:0]  held_low;

    assign first_here = (first_valid | second_valid) & (write_pointer == 3'(slot));
    assign second_here = first_valid & second_valid & (write_next == 3'(slot));
    assign value = (first_here & first_valid) ? first_entry : second_entry;

    s3d_clock_gate u_gate_high (
      .clk         (clk),
      .enable      (rst | first_here | second_here),
      .test_enable (scan_en),
      .gclk        (gated_clk[1])
    );

    s3d_clock_gate u_gate_low (
      .clk         (clk),
      .enable      (rst | first_here | second_here),
      .test_enable (scan_en),
      .gclk        (gated_clk[0])
    );

    always_ff @(posedge gated_clk[1]) begin
      if (rst)
        held_high <= '0;
      else
        held_high <= value[16:8];
    end

    always_ff @(posedge gated_clk[0]) begin
      if (rst)
        held_low <= '0;
      else
        held_low <= value[7:0];
    end

    assign entry[slot] = {held_high, held_low};
  end

  assign space = count + 4'(pushes) <= 4'd4;
  assign head_valid = count != 4'd0;
  assign {head_shown, head_position, head_length} = entry[read_pointer];
  assign idle = (count == 4'd0) & ~open & ~first_valid & ~second_valid;

endmodule
