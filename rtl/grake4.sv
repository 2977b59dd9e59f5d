// Burin-GRAKE four-delay derivative: grake with four delays on each antenna (eight fingers, four history
// banks, an 8x8 Hermitian matrix of 36 stored entries). Every unit is grake's; only the delay count differs.
module grake4 (
  input  logic        clk,
  input  logic        rst_n,

  // finger stream
  input  logic        fin_valid,
  output logic        fin_ready,
  input  logic [47:0] fin_data,

  // soft-symbol stream
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,

  // register port
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  grake #(
    .NUM_DELAYS (4)
  ) u_grake (
    .clk       (clk),
    .rst_n     (rst_n),
    .fin_valid (fin_valid),
    .fin_ready (fin_ready),
    .fin_data  (fin_data),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
