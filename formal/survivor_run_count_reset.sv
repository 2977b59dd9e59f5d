// Miter of the weight unit against its copy whose run_count has no reset, from reset
module survivor_run_count_reset #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     upd_start,
  input  logic                     upd_final,
  input  logic [29:0]              upd_desc,
  input  logic                     pw_valid,
  input  logic [3:0]               pw_i,
  input  logic [3:0]               pw_j,
  input  logic [47:0]              pw_data,
  input  logic                     upd_end,
  input  logic [NUM_DELAYS*72-1:0] h_snap,
  input  logic                     final_close,
  input  logic                     final_take,
  input  logic                     set_take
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
  localparam int OUTPUT_BITS = 1 + N * 36 + 30 + 1 + 9 + 1 + 14;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  grake_weight #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upd_start      (upd_start),
    .upd_final      (upd_final),
    .upd_desc       (upd_desc),
    .pw_valid       (pw_valid),
    .pw_i           (pw_i),
    .pw_j           (pw_j),
    .pw_data        (pw_data),
    .upd_end        (upd_end),
    .h_snap         (h_snap),
    .final_close    (final_close),
    .final_take     (final_take),
    .set_valid      (design_outputs[0]),
    .set_w          (design_outputs[N*36:1]),
    .set_desc       (design_outputs[N*36+30:N*36+1]),
    .set_take       (set_take),
    .set_lost       (design_outputs[N*36+31]),
    .set_lost_total (design_outputs[N*36+40:N*36+32]),
    .weight_done    (design_outputs[N*36+41]),
    .weight_latency (design_outputs[N*36+55:N*36+42])
  );

  grake_weight_mutant #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upd_start      (upd_start),
    .upd_final      (upd_final),
    .upd_desc       (upd_desc),
    .pw_valid       (pw_valid),
    .pw_i           (pw_i),
    .pw_j           (pw_j),
    .pw_data        (pw_data),
    .upd_end        (upd_end),
    .h_snap         (h_snap),
    .final_close    (final_close),
    .final_take     (final_take),
    .set_valid      (mutant_outputs[0]),
    .set_w          (mutant_outputs[N*36:1]),
    .set_desc       (mutant_outputs[N*36+30:N*36+1]),
    .set_take       (set_take),
    .set_lost       (mutant_outputs[N*36+31]),
    .set_lost_total (mutant_outputs[N*36+40:N*36+32]),
    .weight_done    (mutant_outputs[N*36+41]),
    .weight_latency (mutant_outputs[N*36+55:N*36+42])
  );

  // Environment
  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
  end

  // Property
  always_comb begin
    outputs_equal: assert (design_outputs == mutant_outputs);
  end

endmodule
