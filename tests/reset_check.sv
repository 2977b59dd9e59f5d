// Control outputs of grake known from both resets on, in four states
`timescale 1ns / 1ps

module reset_check;

  localparam real CLK_PERIOD_NS = 7.234;
  localparam real CFG_PERIOD_NS = 32.552;
  localparam real CFG_PHASE_NS = 11.3;
  localparam int RESET_CFG_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  wire         fin_ready;
  wire         sym_valid;
  wire  [31:0] sym_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [7:0]  scan_out;

`ifdef GRAKE4
  grake4 dut (
`else
  grake dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .fin_valid (1'b0),
    .fin_ready (fin_ready),
    .fin_data  (48'd0),
    .sym_valid (sym_valid),
    .sym_ready (1'b1),
    .sym_data  (sym_data),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Outputs are sampled a quarter period before each rising edge of clk
  logic checking = 1'b0;
  int   bad_cycles = 0;
  int   cycle = 0;

  always @(negedge clk) begin
    #(CLK_PERIOD_NS / 4.0);
    if (checking) begin
      cycle++;
      if ($isunknown({fin_ready, sym_valid, cfg_ack, scan_out})) begin
        bad_cycles++;
        if (bad_cycles <= REPORT_LIMIT)
          $display("reset_check: cycle %0d: fin_ready %b sym_valid %b cfg_ack %b scan_out %b", cycle,
                   fin_ready, sym_valid, cfg_ack, scan_out);
      end
    end
  end

  // The resets start high and fall, so that every flop sees the edge
  initial begin
    #1;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CFG_CYCLES) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    #(CLK_PERIOD_NS / 2.0);

    if (cycle < CHECK_CYCLES)
      $fatal(1, "reset_check: only %0d cycles checked", cycle);
    if (bad_cycles != 0)
      $fatal(1, "reset_check: FAIL, a control output is X or Z in %0d of %0d cycles", bad_cycles, cycle);
    $display("reset_check: PASS, fin_ready %b sym_valid %b cfg_ack %b scan_out %b known in all %0d cycles",
             fin_ready, sym_valid, cfg_ack, scan_out, cycle);
    $finish;
  end

endmodule
