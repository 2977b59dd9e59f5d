// Miter of the estimator against its copy whose h filter never clamps high, from reset
module grake4_survivor_h_high_clamp #(
  parameter int NUM_DELAYS = 4
) (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  m_cfg,
  input  logic        update_per_window,
  input  logic        pilot_valid,
  input  logic [2:0]  pilot_delay,
  input  logic [31:0] pilot_data,
  input  logic        slot_close,
  input  logic        slot_final,
  input  logic [29:0] win_desc,
  input  logic        vec_take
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
  localparam int OUTPUT_BITS = 1 + N * 36 + 1 + 30 + N * 36 + 1 + 1 + 9;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  grake_estimator #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .m_cfg             (m_cfg),
    .update_per_window (update_per_window),
    .pilot_valid       (pilot_valid),
    .pilot_delay       (pilot_delay),
    .pilot_data        (pilot_data),
    .slot_close        (slot_close),
    .slot_final        (slot_final),
    .win_desc          (win_desc),
    .vec_valid         (design_outputs[0]),
    .vec_u             (design_outputs[N*36:1]),
    .vec_final         (design_outputs[N*36+1]),
    .vec_desc          (design_outputs[N*36+31:N*36+2]),
    .vec_take          (vec_take),
    .h_snap            (design_outputs[N*72+31:N*36+32]),
    .vector_lost       (design_outputs[N*72+33]),
    .vector_lost_total (design_outputs[N*72+42:N*72+34]),
    .update_skip       (design_outputs[N*72+32])
  );

  grake_estimator_mutant #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .m_cfg             (m_cfg),
    .update_per_window (update_per_window),
    .pilot_valid       (pilot_valid),
    .pilot_delay       (pilot_delay),
    .pilot_data        (pilot_data),
    .slot_close        (slot_close),
    .slot_final        (slot_final),
    .win_desc          (win_desc),
    .vec_valid         (mutant_outputs[0]),
    .vec_u             (mutant_outputs[N*36:1]),
    .vec_final         (mutant_outputs[N*36+1]),
    .vec_desc          (mutant_outputs[N*36+31:N*36+2]),
    .vec_take          (vec_take),
    .h_snap            (mutant_outputs[N*72+31:N*36+32]),
    .vector_lost       (mutant_outputs[N*72+33]),
    .vector_lost_total (mutant_outputs[N*72+42:N*72+34]),
    .update_skip       (mutant_outputs[N*72+32])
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

`ifndef PROPERTIES_ONLY
  // Invariants
  // A piece moves h towards x << 8, which lies in [-65,536, 65,280] for
  // 8-bit pilots, so h stays in that range from reset and the high clamp is
  // never reached. Proved with the property.
  for (genvar finger = 0; finger < N; finger++) begin : g_finger
    logic signed [17:0] h_i;
    logic signed [17:0] h_q;

    assign h_i = u_design.g_finger[finger].h_i;
    assign h_q = u_design.g_finger[finger].h_q;

    always_comb begin
      if (started) begin
        h_in_range: assert (h_i >= -18'sd65536 && h_i <= 18'sd65280 && h_q >= -18'sd65536 && h_q <= 18'sd65280);
        same_h: assert (h_i == u_mutant.g_finger[finger].h_i && h_q == u_mutant.g_finger[finger].h_q);
      end
    end
  end
`endif

endmodule
