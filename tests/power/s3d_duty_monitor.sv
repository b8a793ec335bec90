// Counts the clock edges at which a clock gate's enable is high.
`timescale 1ns/1ps
module s3d_duty_monitor (
  input logic clock,
  input logic enable
);

  // WINDOW
  // +idle_window_ns=START:END in simulation time; none counts nothing
  real    window_start = -1.0;
  real    window_end = -1.0;
  string  window_text;

  // COUNTS
  longint cycles = 0;
  longint enabled = 0;
  longint window_cycles = 0;
  longint window_enabled = 0;

  initial begin
    if ($value$plusargs("idle_window_ns=%s", window_text))
      void'($sscanf(window_text, "%f:%f", window_start, window_end));
  end

  always @(posedge clock) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      enabled <= enabled + 1;
    if ($realtime >= window_start && $realtime < window_end) begin
      window_cycles <= window_cycles + 1;
      if (enable === 1'b1)
        window_enabled <= window_enabled + 1;
    end
  end

  final
    $display("DUTY\t%m\t%0d\t%0d\t%0d\t%0d", cycles, enabled, window_cycles, window_enabled);

endmodule
