// Ports of grake in a run of the bench, from reset to the end of the power window, for synthesis
`timescale 1ns / 1ps

module synth_activity;

  power_window window ();

  string dump_file = "synth_activity.vcd";

  // Ports only, as synthesis reads them
  initial begin
    void'($value$plusargs("activity_vcd=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, window.bench.dut.clk, window.bench.dut.rst_n, window.bench.dut.fin_valid,
              window.bench.dut.fin_ready, window.bench.dut.fin_data, window.bench.dut.sym_valid,
              window.bench.dut.sym_ready, window.bench.dut.sym_data, window.bench.dut.clk_cfg,
              window.bench.dut.rst_cfg_n, window.bench.dut.cfg_req, window.bench.dut.cfg_we,
              window.bench.dut.cfg_addr, window.bench.dut.cfg_wdata, window.bench.dut.cfg_ack,
              window.bench.dut.cfg_rdata, window.bench.dut.test_mode, window.bench.dut.scan_en,
              window.bench.dut.scan_in, window.bench.dut.scan_out);
  end

endmodule
