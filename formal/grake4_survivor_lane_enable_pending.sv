// Miter of the weight unit against its copy whose lane gate reads
// start_pending inverted, and the RLS engine's side of the update protocol

// Update protocol of the engine's outputs
// An update opens with upd_start and closes with upd_end, and updates never
// overlap. No word and no end come in the QUIET_CYCLES cycles after the cycle
// of upd_start. The engine task proves this of grake_rls, and the weight
// unit's miter assumes it.
module grake4_update_protocol #(
  parameter int QUIET_CYCLES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic upd_start,
  input  logic pw_valid,
  input  logic upd_end
);

  logic       update_open;
  logic [7:0] quiet_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_open <= 1'b0;
      quiet_left <= '0;
    end else begin
      update_open <= upd_start || (update_open && !upd_end);
      if (upd_start) begin
        quiet_left <= 8'(QUIET_CYCLES);
      end else if (quiet_left != 8'd0) begin
        quiet_left <= quiet_left - 8'd1;
      end
    end
  end

`ifdef ENGINE
`define FACT assert
`else
`define FACT assume
`endif

  always_comb begin
    start_when_closed: `FACT (!upd_start || !update_open);
    end_when_open: `FACT (!upd_end || update_open);
    quiet_after_start: `FACT (quiet_left == 8'd0 || (!pw_valid && !upd_end));
  end

`undef FACT

endmodule

module grake4_survivor_lane_enable_pending #(
  parameter int NUM_DELAYS = 4,
  parameter int QUIET_CYCLES = 8,
  parameter int CHECKED_GROUP = 3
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
  grake4_update_protocol #(
    .QUIET_CYCLES (QUIET_CYCLES)
  ) u_protocol (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_start (upd_start),
    .pw_valid  (pw_valid),
    .upd_end   (upd_end)
  );

  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
  end

  // The bounded search holds the word data and the snapshot at zero, so every
  // data register stays zero and a difference must show in the control
  // outputs. With free data abc bmc3 spent 15 minutes in step 30, where it
  // must show the two copies' products equal, short of any control's trace.
`ifdef DIRECTED
  always_comb begin
    assume (pw_data == '0);
    assume (h_snap == '0);
  end
`endif

  // Property
  // The proof checks it with the last register group.
  always_comb begin
    if (CHECKED_GROUP == 3) begin
      outputs_equal: assert (design_outputs == mutant_outputs);
    end
  end

`ifndef PROPERTIES_ONLY
  // Invariants
  // The lane enables differ in two cases only. In IDLE with no start pending
  // the copy's lane clock runs, and every lane register holds, since the lane
  // is empty. In the cycle after a lane start the copy's clock stops, and the
  // update is still in its quiet cycles, so no word and no end come for the
  // edge that the copy skips. A pending start is taken soon enough for that,
  // because the lane drains in a few cycles.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0] state;
  logic       start_pending;
  logic       design_enable;
  logic       mutant_enable;
  logic       lane_empty;
  logic [7:0] quiet_left;
  logic [7:0] drain_cycles;

  assign state = u_design.state;
  assign start_pending = u_design.start_pending;
  assign design_enable = u_design.lane_enable;
  assign mutant_enable = u_mutant.lane_enable;
  assign lane_empty = u_design.lane_empty;
  assign quiet_left = u_protocol.quiet_left;

  // Cycles until the lane is empty, for a lane in DRAIN that takes no word
  always_comb begin
    if (u_design.hold_second) begin
      drain_cycles = 8'd4;
    end else if (u_design.in_flight[0]) begin
      drain_cycles = 8'd3;
    end else if (u_design.in_flight[1]) begin
      drain_cycles = 8'd2;
    end else if (u_design.u_multiplier.out_valid) begin
      drain_cycles = 8'd1;
    end else begin
      drain_cycles = 8'd0;
    end
  end

  // Control of both copies
  // The control task proves the invariants and the registers that read no
  // product, and the data tasks assume them.
`define SAME(name) (u_design.name == u_mutant.name)

`ifdef CONTROL_GROUP
`define FACT assert
`else
`define FACT assume
`endif

  always_comb begin
    if (started) begin
      // Update protocol
      quiet_in_update: `FACT (quiet_left <= 8'(QUIET_CYCLES) && (quiet_left == 8'd0 || u_protocol.update_open));
      active_in_update: `FACT (state != ACTIVE || (u_protocol.update_open && !start_pending));
      start_in_time: `FACT (!start_pending
                            || (state == IDLE && quiet_left >= 8'd2)
                            || (state == FINISH && quiet_left >= 8'd3)
                            || (state == DRAIN && !u_design.hold_first && quiet_left >= drain_cycles + 8'd4));

      // Lane of the design's copy
      pipeline_mirrored: `FACT (u_design.in_flight == {u_design.u_multiplier.stage_valid,
                                                       u_design.u_multiplier.operand_valid});
      empty_at_rest: `FACT (!(state == IDLE || state == FINISH) || lane_empty);
      quiet_at_idle: `FACT (state != IDLE || (!u_design.weight_done && !u_design.set_lost));

      // Lane enables apart
      enable_apart_at_idle: `FACT (!(mutant_enable && !design_enable) || (state == IDLE && !start_pending));
      enable_apart_after_start: `FACT (!(design_enable && !mutant_enable)
                                       || (state == ACTIVE && quiet_left != 8'd0 && lane_empty
                                           && !u_design.weight_done && !u_design.set_lost));

      control_equal: `FACT (`SAME(start_pending) && `SAME(set_valid) && `SAME(state)
                            && `SAME(wait_active) && `SAME(taken_active) && `SAME(run_active)
                            && `SAME(wait_count) && `SAME(taken_count) && `SAME(run_count)
                            && `SAME(hold_first) && `SAME(hold_second) && `SAME(in_flight)
                            && `SAME(hold_row) && `SAME(hold_column) && `SAME(touched)
                            && `SAME(weight_done) && `SAME(weight_latency) && `SAME(set_lost)
                            && `SAME(set_lost_total) && `SAME(desc_held) && `SAME(set_desc)
                            && `SAME(u_multiplier.operand_valid) && `SAME(u_multiplier.operand_tag)
                            && `SAME(u_multiplier.stage_valid) && `SAME(u_multiplier.stage_tag)
                            && `SAME(u_multiplier.out_valid) && `SAME(u_multiplier.out_tag));
    end
  end

`undef FACT

`ifndef CONTROL_GROUP
  // Data registers of both copies
  // Each task checks one group. It assumes the groups before it in every
  // step and those after it in every earlier step, so that a first
  // difference anywhere fails the task of its first group. With the operands
  // assumed equal, the products task can share one multiplier between the
  // copies (see the sby file).
  localparam int GROUPS = 4;
  localparam int OPERANDS = 1;
  localparam int PRODUCTS = 2;
  localparam int SUMS = 3;

  logic [GROUPS-1:0] groups_equal;
  logic [GROUPS-1:0] groups_equal_before = '1;

  assign groups_equal[0] = 1'b1;

  // Word and operands
  assign groups_equal[OPERANDS] =
      `SAME(hold_data)
      && `SAME(u_multiplier.operand_a) && `SAME(u_multiplier.operand_b)
      && `SAME(u_multiplier.operand_c) && `SAME(u_multiplier.operand_d)
      && `SAME(u_multiplier.operand_ab) && `SAME(u_multiplier.operand_cd);

  // Half products
  assign groups_equal[PRODUCTS] =
      `SAME(u_multiplier.g_half_products.ac_low) && `SAME(u_multiplier.g_half_products.ac_high)
      && `SAME(u_multiplier.g_half_products.bd_low) && `SAME(u_multiplier.g_half_products.bd_high)
      && `SAME(u_multiplier.g_half_products.k_low) && `SAME(u_multiplier.g_half_products.k_high);

  // Products, accumulators and the weight set
  assign groups_equal[SUMS] =
      `SAME(u_multiplier.out_i) && `SAME(u_multiplier.out_q)
      && `SAME(accumulator_i) && `SAME(accumulator_q) && `SAME(set_w);

  always_ff @(posedge global_clock) begin
    groups_equal_before <= groups_equal;
  end

  always_comb begin
    if (started) begin
      for (int group = 1; group < GROUPS; group++) begin
        if (group < CHECKED_GROUP) begin
          assume (groups_equal[group]);
        end else if (group > CHECKED_GROUP) begin
          assume (groups_equal_before[group]);
        end
      end
      case (CHECKED_GROUP)
        OPERANDS: begin
          operands_equal: assert (groups_equal[OPERANDS]);
        end
        PRODUCTS: begin
          products_equal: assert (groups_equal[PRODUCTS]);
        end
        default: begin
          sums_equal: assert (groups_equal[SUMS]);
        end
      endcase
    end
  end
`endif

`undef SAME
`endif

endmodule

// The RLS engine against the update protocol, from reset with every input and
// the macro's read data free. The update lane proof's wrapper brings the
// engine with its invariants, which are proved here again at this size.
module grake4_survivor_lane_enable_engine #(
  parameter int NUM_DELAYS = 4,
  parameter int QUIET_CYCLES = 8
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

  update_lane_proof #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_lane (
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .vec_valid (vec_valid),
    .vec_u     (vec_u),
    .vec_final (vec_final),
    .vec_desc  (vec_desc),
    .k_cfg     (k_cfg),
    .p_init    (p_init),
    .restart   (restart)
  );

  grake4_update_protocol #(
    .QUIET_CYCLES (QUIET_CYCLES)
  ) u_protocol (
    .clk       (u_lane.clk),
    .rst_n     (rst_n),
    .upd_start (u_lane.u_rls.upd_start),
    .pw_valid  (u_lane.u_rls.pw_valid),
    .upd_end   (u_lane.u_rls.upd_end)
  );

  // Invariants
  // An update opens in RUN with the g pass at its first word, and the quiet
  // cycles fall inside the g pass, which keeps the update lane closed.
  localparam int N = 2 * NUM_DELAYS;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  logic [2:0] state;
  logic       upd_start;
  logic       upd_end;
  logic       g_pass_active;
  logic [7:0] pass_position;

  assign state = u_lane.u_rls.state;
  assign upd_start = u_lane.u_rls.upd_start;
  assign upd_end = u_lane.u_rls.upd_end;
  assign g_pass_active = u_lane.u_rls.g_pass_active;
  assign pass_position = 8'(u_lane.u_rls.pass_row) * 8'(N) + 8'(u_lane.u_rls.pass_column);

  always_comb begin
    start_opens_run: assert (!upd_start || (state == RUN && g_pass_active && pass_position == 8'd0));
    end_in_idle: assert (!upd_end || state == IDLE);
    open_in_update: assert (u_protocol.update_open == ((state == RUN && !upd_start) || state == FINISH || upd_end));
    quiet_in_g_pass: assert (u_protocol.quiet_left == 8'd0
                             || (u_protocol.quiet_left <= 8'(QUIET_CYCLES) && state == RUN && g_pass_active
                                 && pass_position == 8'(QUIET_CYCLES + 1) - u_protocol.quiet_left));
    no_word_in_g_pass: assert (!g_pass_active || !u_lane.u_rls.pw_valid);
  end

endmodule
