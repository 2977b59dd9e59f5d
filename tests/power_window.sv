// The bench in a wrapper that marks the steady-state window of a run for the power estimate
`timescale 1ns / 1ps

module power_window;

  // Windows 1 and 2: by then the input, estimator, RLS engine and combiner all work
  localparam int WINDOW_CYCLES = 2 * 9216;
  localparam int FIRST_WINDOW = 1;

  grake_tb bench ();

  longint given_start_ps = -1;
  longint start_ps;
  longint end_ps;

  // A beat is taken at the rising edge after the bench's sampling point
  initial begin
    void'($value$plusargs("window_start_ps=%d", given_start_ps));
    forever begin
      @(negedge bench.clk);
      #(bench.clk_period_ns / 4.0);
      if (bench.fin_valid === 1'b1 && bench.fin_ready === 1'b1 &&
          bench.fin_data[43] === 1'(FIRST_WINDOW) && bench.fin_data[42:39] === 4'd0)
        break;
    end
    start_ps = longint'($realtime * 1000.0);
    $display("power_window: window start %0d ps", start_ps);
    if (given_start_ps >= 0 && given_start_ps != start_ps)
      $fatal(1, "power_window: the window starts at %0d ps, not at the given %0d ps", start_ps,
             given_start_ps);

    repeat (WINDOW_CYCLES) @(negedge bench.clk);
    #(bench.clk_period_ns / 4.0);
    end_ps = longint'($realtime * 1000.0);
    $display("power_window: window end %0d ps, %0d cycles of %0.3f ns", end_ps, WINDOW_CYCLES,
             bench.clk_period_ns);
    $finish;
  end

endmodule
