// The bench with the SATURATED change, counting saturated symbols and the STATUS reads that see bit 3
`timescale 1ns / 1ps

module status_watch;

  grake_tb bench ();

  // The bench expects the released STATUS, so bit 3 of a STATUS read is
  // masked on its way to the bench and counted here instead.
  initial begin
    force bench.cfg_rdata[3] = bench.dut.u_cfg_port.cfg_rdata[3] && bench.dut.u_cfg_port.acc_addr != 8'h14;
  end

  int symbols = 0;
  int saturated = 0;
  int status_reads = 0;
  int status_set = 0;
  int status_clears = 0;

  // Sampled on the falling edge, when the core's flops have settled
  always @(negedge bench.clk) begin
    if (bench.dut.u_combiner.c_done === 1'b1) begin
      symbols++;
    end

    // The set condition takes c_done alone as a sent symbol, which holds only
    // while a marker never enters the FIFO in the same cycle.
    if (bench.dut.u_combiner.c_done === 1'b1 && bench.dut.u_combiner.marker_push === 1'b1) begin
      $error("status_watch: a marker and a symbol pushed in one cycle");
    end

    if (bench.dut.u_combiner.sym_saturated === 1'b1) begin
      saturated++;
    end

    if (bench.dut.u_regs.acc_valid === 1'b1 && bench.dut.u_regs.acc_addr == 8'h14) begin
      if (bench.dut.u_regs.acc_we === 1'b1) begin
        status_clears += bench.dut.u_regs.acc_wdata[3] === 1'b1;
      end else begin
        status_reads++;
        if (bench.dut.u_regs.acc_rdata[3] !== 1'b0) begin
          status_set++;
          $display("status_watch: STATUS read %h at %0t", bench.dut.u_regs.acc_rdata, $time);
        end
      end
    end
  end

  final begin
    $display("status_watch: %0d symbols, %0d saturated, %0d STATUS reads, %0d with bit 3 set, %0d writes of bit 3",
             symbols, saturated, status_reads, status_set, status_clears);
  end

endmodule
