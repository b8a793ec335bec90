// Reports the intervals with both video inputs and the DMA port idle.
`timescale 1ns/1ps
module s3d_idle_finder (
  input logic pclk,
  input logic prst_n,
  input logic vin_l_valid,
  input logic vin_r_valid,
  input logic dma_valid,
  input logic wb_l_valid,
  input logic wb_r_valid
);

  // Runs shorter than this are not reported
  int     shortest = 1000;

  longint cycle = 0;
  longint run_cycles = 0;
  longint run_start_cycle = 0;
  realtime run_start_time = 0.0;
  longint run_output_beats = 0;
  bit     idle;

  initial
    void'($value$plusargs("idle_shortest=%d", shortest));

  assign idle = prst_n === 1'b1 && vin_l_valid === 1'b0 && vin_r_valid === 1'b0 && dma_valid === 1'b0;

  task automatic report_run();
    if (run_cycles >= shortest)
      $display("IDLE\t%0d\t%0d\t%0d\t%0.3f\t%0.3f\t%0d", run_start_cycle, cycle, run_cycles,
               run_start_time, $realtime, run_output_beats);
  endtask

  always @(posedge pclk) begin
    cycle <= cycle + 1;
    if (idle) begin
      if (run_cycles == 0) begin
        run_start_cycle <= cycle;
        run_start_time <= $realtime;
        run_output_beats <= 0;
      end
      run_cycles <= run_cycles + 1;
      run_output_beats <= (run_cycles == 0 ? 0 : run_output_beats) + (wb_l_valid === 1'b1) + (wb_r_valid === 1'b1);
    end else begin
      report_run();
      run_cycles <= 0;
    end
  end

  final
    report_run();

endmodule
