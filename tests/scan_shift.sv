// Shift through every scan chain of the stitched netlist and check each chain's length
`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 5;

  // Shift mode: both clocks from one source, resets held off by the pins
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               fin_ready;
  wire               sym_valid;
  wire  [31:0]       sym_data;
  wire               cfg_ack;
  wire  [31:0]       cfg_rdata;

`ifdef GRAKE4
  grake4 dut (
`else
  grake dut (
`endif
    .clk       (clk),
    .rst_n     (1'b1),
    .fin_valid (1'b0),
    .fin_ready (fin_ready),
    .fin_data  (48'd0),
    .sym_valid (sym_valid),
    .sym_ready (1'b1),
    .sym_data  (sym_data),
    .clk_cfg   (clk),
    .rst_cfg_n (1'b1),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Chain lengths from the stitch stage, one plusarg a chain, and the count of spare flops that
  // scan_lengths.py found outside the chains
  int length [CHAINS];
  int longest = 0;
  int spare_flops;

  initial begin
    if (!$value$plusargs("spare_flops=%d", spare_flops))
      $fatal(1, "scan_shift: no +spare_flops=N");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: no +length%0d=N for chain %0d", chain, chain);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Pattern: one 32-bit LFSR a chain, each from its own seed
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];
  int          matched [CHAINS];
  int          mismatched [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    int cycle;
    int failed;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      matched[chain] = 0;
      mismatched[chain] = 0;
    end
    #1;

    // Inputs change on the falling edge, outputs are read just before the rising one
    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] || cycle >= length[chain] + PATTERN_BITS) continue;
        expected = sent[chain][cycle - length[chain]];
        if (scan_out[chain] === expected) begin
          matched[chain]++;
        end else begin
          mismatched[chain]++;
          if (mismatched[chain] <= REPORT_LIMIT)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops: %0d of %0d bits out after exactly %0d shifts", chain,
               length[chain], matched[chain], PATTERN_BITS, length[chain]);
      if (matched[chain] != PATTERN_BITS) failed++;
    end
    $display("scan_shift: %0d spare flops outside the chains, checked in the chain file and the netlist",
             spare_flops);
    if (failed != 0)
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
