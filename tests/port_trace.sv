// The bench in a wrapper that writes the output ports of grake to a file, so that two runs can be compared
`timescale 1ns / 1ps

module port_trace;

  grake_tb bench ();

  // Output ports in the order of the port list
  function automatic string port_values();
    return $sformatf("fin_ready %b sym_valid %b sym_data %h cfg_ack %b cfg_rdata %h scan_out %h",
                     bench.dut.fin_ready, bench.dut.sym_valid, bench.dut.sym_data,
                     bench.dut.cfg_ack, bench.dut.cfg_rdata, bench.dut.scan_out);
  endfunction

  string trace_name;
  int trace_file;
  string last_values;
  longint clk_cycles = 0;
  longint cfg_cycles = 0;
  longint changes = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "port_trace: no +trace=FILE given");
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0)
      $fatal(1, "port_trace: can't write %s", trace_name);
  end

  always @(posedge bench.clk) clk_cycles++;
  always @(posedge bench.clk_cfg) cfg_cycles++;

  // One process for both clocks, so that edges of clk and clk_cfg in the same time step give one line
  // in either order. The ports are read before the registers behind them take the edge.
  always @(posedge bench.clk or posedge bench.clk_cfg) begin
    string values;

    values = port_values();
    if (values != last_values) begin
      $fdisplay(trace_file, "%0d ps %s", longint'($realtime * 1000.0), values);
      last_values = values;
      changes++;
    end
  end

  final begin
    $fdisplay(trace_file, "end %0d ps, %0d clk cycles, %0d clk_cfg cycles, %0d changes",
              longint'($realtime * 1000.0), clk_cycles, cfg_cycles, changes);
    $fclose(trace_file);
    $display("port_trace: %0d clk cycles, %0d clk_cfg cycles, %0d changes written to %s", clk_cycles,
             cfg_cycles, changes, trace_name);
  end

endmodule
