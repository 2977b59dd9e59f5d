// Miter of the RLS engine against its copy that reads windup flag 2 inverted
// at the flop, from reset
module grake4_survivor_windup2_inverted #(
  parameter int NUM_DELAYS = 4
) (
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     vec_valid,
  input  logic [NUM_DELAYS*72-1:0] vec_u,
  input  logic                     vec_final,
  input  logic [29:0]              vec_desc,
  input  logic [3:0]               k_cfg,
  input  logic [22:0]              p_init,
  input  logic                     restart
);

  // Clock
  // Registers on global_clock step with the solver, which gives clk one edge a
  // step and a rising edge every other step.
  (* gclk *) logic global_clock;

  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // Copies
  localparam int N = 2 * NUM_DELAYS;
  localparam int OUTPUT_BITS = 1 + 1 + 10 + 1 + 1 + 1 + 1 + 30 + 1 + 4 + 4 + 48 + 1;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  grake_rls #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .vec_valid     (vec_valid),
    .vec_u         (vec_u),
    .vec_final     (vec_final),
    .vec_desc      (vec_desc),
    .vec_take      (design_outputs[0]),
    .k_cfg         (k_cfg),
    .p_init        (p_init),
    .restart       (restart),
    .update_done   (design_outputs[1]),
    .update_cycles (design_outputs[11:2]),
    .rls_busy      (design_outputs[12]),
    .init_busy     (design_outputs[13]),
    .upd_start     (design_outputs[14]),
    .upd_final     (design_outputs[15]),
    .upd_desc      (design_outputs[45:16]),
    .pw_valid      (design_outputs[46]),
    .pw_i          (design_outputs[50:47]),
    .pw_j          (design_outputs[54:51]),
    .pw_data       (design_outputs[102:55]),
    .upd_end       (design_outputs[103])
  );

  grake_rls_mutant #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .vec_valid     (vec_valid),
    .vec_u         (vec_u),
    .vec_final     (vec_final),
    .vec_desc      (vec_desc),
    .vec_take      (mutant_outputs[0]),
    .k_cfg         (k_cfg),
    .p_init        (p_init),
    .restart       (restart),
    .update_done   (mutant_outputs[1]),
    .update_cycles (mutant_outputs[11:2]),
    .rls_busy      (mutant_outputs[12]),
    .init_busy     (mutant_outputs[13]),
    .upd_start     (mutant_outputs[14]),
    .upd_final     (mutant_outputs[15]),
    .upd_desc      (mutant_outputs[45:16]),
    .pw_valid      (mutant_outputs[46]),
    .pw_i          (mutant_outputs[50:47]),
    .pw_j          (mutant_outputs[54:51]),
    .pw_data       (mutant_outputs[102:55]),
    .upd_end       (mutant_outputs[103])
  );

  // Environment
  // The macro's read data is free, the same in both copies. That stands for
  // one real macro only while both copies drive its pins alike, which
  // same_pins checks in every step.
  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
    same_read_data: assume (u_design.u_matrix.macro_data == u_mutant.u_matrix.macro_data);
  end

  // Properties
  always_comb begin
    outputs_equal: assert (design_outputs == mutant_outputs);
    same_pins: assert (u_design.u_matrix.memory_enable == u_mutant.u_matrix.memory_enable
                       && u_design.u_matrix.write_enable == u_mutant.u_matrix.write_enable
                       && u_design.u_matrix.read_enable == u_mutant.u_matrix.read_enable
                       && u_design.u_matrix.address_held == u_mutant.u_matrix.address_held
                       && u_design.u_matrix.data_held == u_mutant.u_matrix.data_held);
  end

`ifndef PROPERTIES_ONLY
  // Invariant
  // Every flag but 2 reads the same in both copies. Proved with the
  // properties.
  always_comb begin
    if (started) begin
      other_flags_equal: assert (((u_design.windup ^ u_mutant.windup) & ~(N'(1) << 2)) == '0);
    end
  end
`endif

endmodule
