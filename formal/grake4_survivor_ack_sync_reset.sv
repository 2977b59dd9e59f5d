// Miter of the register port, behind its reset synchronizers, against its copy
// whose acknowledge synchronizer has no reset on the second stage
module grake4_survivor_ack_sync_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [31:0] acc_rdata
);

  // Steps
  // The two clocks are free inputs, so either may rise or fall in any step,
  // which covers every phase and ratio between them.
  (* gclk *) logic global_clock;

  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
  end

  // Resets
  // One set of synchronizers drives both copies, wired from the pins as grake
  // wires u_cfg_port.
  logic port_rst_n;
  logic core_rst_n;
  logic core_cfg_rst_n;

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .async_rst_n (rst_cfg_n),
    .test_mode   (test_mode),
    .sync_rst_n  (port_rst_n)
  );

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_core_cfg_reset (
    .clk         (clk_cfg),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_cfg_rst_n)
  );

  // Copies
  localparam int OUTPUT_BITS = 1 + 32 + 1 + 1 + 8 + 32;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  grake_cfg_port u_design (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (port_rst_n),
    .rst_core_cfg_n (core_cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (design_outputs[0]),
    .cfg_rdata      (design_outputs[32:1]),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .acc_valid      (design_outputs[33]),
    .acc_we         (design_outputs[34]),
    .acc_addr       (design_outputs[42:35]),
    .acc_wdata      (design_outputs[74:43]),
    .acc_rdata      (acc_rdata)
  );

  grake_cfg_port_mutant u_mutant (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (port_rst_n),
    .rst_core_cfg_n (core_cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (mutant_outputs[0]),
    .cfg_rdata      (mutant_outputs[32:1]),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .acc_valid      (mutant_outputs[33]),
    .acc_we         (mutant_outputs[34]),
    .acc_addr       (mutant_outputs[42:35]),
    .acc_wdata      (mutant_outputs[74:43]),
    .acc_rdata      (acc_rdata)
  );

  // Environment
  always_comb begin
    function_mode: assume (!scan_en && !test_mode);
    if (!started) begin
      reset_at_start: assume (!rst_n && !rst_cfg_n);
    end
  end

  // Property
  always_comb begin
    outputs_equal: assert (design_outputs == mutant_outputs);
  end

`ifndef PROPERTIES_ONLY
  // Invariants
  // The second stages differ only in a port reset before its first clk_cfg
  // edge, which the synchronizer's first stage marks. Proved with the
  // property.
  logic design_ack;
  logic mutant_ack;

  assign design_ack = u_design.u_ack_sync.second_stage;
  assign mutant_ack = u_mutant.u_ack_sync.second_stage;

  always_comb begin
    if (started) begin
      release_after_first: assert (!u_cfg_reset.second_stage || u_cfg_reset.first_stage);
      ack_apart_in_reset: assert (design_ack == mutant_ack || (!port_rst_n && !u_cfg_reset.first_stage));
    end
  end
`endif

endmodule
