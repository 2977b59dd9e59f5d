// Miter of the RLS engine against its copy that reads windup flag 2 inverted
// at the flop, from reset
module grake4_survivor_windup2_inverted #(
  parameter int NUM_DELAYS = 4,
  parameter int CHECKED_GROUP = 4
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

  // The bounded search holds the inputs to one run that the proof allows,
  // with a zero vector offered in every cycle after the reset and one word
  // from the macro, which clears every flag. Free inputs and data reach the
  // first update pass only at a depth that the search cannot afford.
`ifdef DIRECTED
  always_comb begin
    if (started) begin
      assume (rst_n);
    end
    assume (!restart);
    assume (vec_valid);
    assume (vec_u == '0);
    assume (u_design.u_matrix.macro_data == 48'h1000_0000_0000);
  end
`endif

`ifndef SEQUENCER
  // Properties
  // The proof checks them with the last register group.
  always_comb begin
    if (CHECKED_GROUP == 4) begin
      outputs_equal: assert (design_outputs == mutant_outputs);
      same_pins: assert (u_design.u_matrix.memory_enable == u_mutant.u_matrix.memory_enable
                         && u_design.u_matrix.write_enable == u_mutant.u_matrix.write_enable
                         && u_design.u_matrix.read_enable == u_mutant.u_matrix.read_enable
                         && u_design.u_matrix.address_held == u_mutant.u_matrix.address_held
                         && u_design.u_matrix.data_held == u_mutant.u_matrix.data_held);
    end
  end
`endif

`ifndef PROPERTIES_ONLY
  // Sequencer of the design's copy
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;
  localparam logic [1:0] MODE_G = 2'd0;
  localparam logic [1:0] MODE_T = 2'd1;
  localparam logic [1:0] MODE_SCALE = 2'd2;
  localparam logic [3:0] LAST_INDEX = 4'(N - 1);
  localparam logic [7:0] LAST_POSITION = 8'(N * N - 1);

  logic [2:0] state;
  logic       g_lane_enable;
  logic       update_lane_enable;

  assign state = u_design.state;
  assign g_lane_enable = u_design.g_lane_enable;
  assign update_lane_enable = u_design.update_lane_enable;

  // g lane
  logic       g_pass_active;
  logic [7:0] pass_position;
  logic [7:0] slot_position;
  logic       slot_valid_1;
  logic       slot_valid_2;
  logic       slot_valid_3;
  logic       slot_busy;
  logic       slots_done;
  logic       t_pass_active;
  logic [3:0] t_index;
  logic       t_done;
  logic       recip_running;
  logic [4:0] recip_steps_left;
  logic       recip_done;
  logic       scale_pass_active;
  logic [3:0] scale_index;
  logic       g_operand_valid;
  logic [1:0] g_operand_mode;
  logic [3:0] g_operand_index;
  logic       g_stage_valid;
  logic [1:0] g_stage_mode;
  logic [3:0] g_stage_index;
  logic       g_scale_items;
  logic       early_activity;
  logic       g_activity;

  assign g_pass_active = u_design.g_pass_active;
  assign pass_position = 8'(u_design.pass_row) * 8'(N) + 8'(u_design.pass_column);
  assign slot_position = 8'(u_design.slot_row) * 8'(N) + 8'(u_design.slot_column);
  assign slot_valid_1 = u_design.slot_valid_1;
  assign slot_valid_2 = u_design.slot_valid_2;
  assign slot_valid_3 = u_design.slot_valid_3;
  assign slot_busy = slot_valid_1 || slot_valid_2 || slot_valid_3;
  assign slots_done = u_design.slot_row == 4'(N) && u_design.slot_column == 4'd0;
  assign t_pass_active = u_design.t_pass_active;
  assign t_index = u_design.t_index;
  assign t_done = u_design.t_done;
  assign recip_running = u_design.u_recip.running;
  assign recip_steps_left = u_design.u_recip.steps_left;
  assign recip_done = u_design.u_recip.done;
  assign scale_pass_active = u_design.scale_pass_active;
  assign scale_index = u_design.scale_index;
  assign g_operand_valid = u_design.u_g_multiplier.operand_valid;
  assign g_operand_mode = u_design.u_g_multiplier.operand_tag[7:6];
  assign g_operand_index = u_design.u_g_multiplier.operand_tag[3:0];
  assign g_stage_valid = u_design.u_g_multiplier.stage_valid;
  assign g_stage_mode = u_design.u_g_multiplier.stage_tag[7:6];
  assign g_stage_index = u_design.u_g_multiplier.stage_tag[3:0];
  assign g_scale_items = (g_operand_valid && g_operand_mode == MODE_SCALE) ||
                         (g_stage_valid && g_stage_mode == MODE_SCALE);
  assign early_activity = g_pass_active || slot_busy || t_pass_active || t_done || recip_running || recip_done;
  assign g_activity = early_activity || scale_pass_active || g_operand_valid || g_stage_valid;

  // Update lane
  logic       update_pass_active;
  logic [3:0] word_row;
  logic [3:0] word_column;
  logic [7:0] word_address;
  logic       word_phase;
  logic       operand_valid;
  logic       operand_last;
  logic       stage_valid;
  logic       stage_last;
  logic       difference_valid;
  logic       difference_last;
  logic       divided_valid;
  logic       divided_last;
  logic       update_busy;

  assign update_pass_active = u_design.update_pass_active;
  assign word_row = u_design.word_row;
  assign word_column = u_design.word_column;
  assign word_address = u_design.word_address;
  assign word_phase = u_design.word_phase;
  assign operand_valid = u_design.u_update_multiplier.operand_valid;
  assign operand_last = u_design.u_update_multiplier.operand_tag[17];
  assign stage_valid = u_design.u_update_multiplier.stage_valid;
  assign stage_last = u_design.u_update_multiplier.stage_tag[17];
  assign difference_valid = u_design.update_d_valid;
  assign difference_last = u_design.update_d_tag.last;
  assign divided_valid = u_design.update_e_valid;
  assign divided_last = u_design.update_e_tag.last;
  assign update_busy = operand_valid || stage_valid || difference_valid || divided_valid;

  // Operand loads of the update multiplier
  logic operand_clk;
  logic operand_clk_before = 1'b0;
  logic operand_load;
  logic loaded_previous_edge = 1'b0;

  assign operand_clk = u_design.u_update_multiplier.operand_clk;
  assign operand_load = operand_clk && !operand_clk_before;

  always_ff @(posedge global_clock) begin
    operand_clk_before <= operand_clk;
    if (clk) begin
      loaded_previous_edge <= operand_load;
    end
  end

  // Sequencer facts
  // The sequencer task proves them of the design's copy, and the group tasks
  // assume them. Split so, the induction over both copies needs only three
  // steps.
`ifdef SEQUENCER
`define FACT assert
`else
`define FACT assume
`endif

  always_comb begin
    state_known: `FACT (state <= FINISH);
    control_clock_runs: `FACT (state == IDLE || u_design.control_enable);

    // g lane passes in order
    g_lane_in_run: `FACT (!g_lane_enable || state == RUN);
    g_lane_busy: `FACT (g_lane_enable == g_activity);
    g_pass_alone: `FACT (!(g_pass_active || slot_busy) ||
                         (!t_pass_active && !t_done && !recip_running && !recip_done && !scale_pass_active &&
                          (!g_operand_valid || g_operand_mode == MODE_G) &&
                          (!g_stage_valid || g_stage_mode == MODE_G)));
    g_pass_slots: `FACT (!g_pass_active ||
                         (pass_position <= LAST_POSITION && u_design.pass_column <= LAST_INDEX &&
                          slot_valid_1 == (pass_position >= 8'd1) && slot_valid_2 == (pass_position >= 8'd2) &&
                          slot_valid_3 == (pass_position >= 8'd3) &&
                          slot_position == ((pass_position >= 8'd3) ? pass_position - 8'd3 : 8'd0)));
    g_pass_tail: `FACT (g_pass_active || !slot_busy ||
                        (slot_valid_1 && slot_valid_2 && slot_valid_3 && slot_position == LAST_POSITION - 8'd2) ||
                        (!slot_valid_1 && slot_valid_2 && slot_valid_3 && slot_position == LAST_POSITION - 8'd1) ||
                        (!slot_valid_1 && !slot_valid_2 && slot_valid_3 && slot_position == LAST_POSITION));
    slot_range: `FACT (u_design.slot_column <= LAST_INDEX && (u_design.slot_row < 4'(N) || slots_done));
    slots_after_pass: `FACT (!((g_lane_enable && !g_pass_active && !slot_busy) || update_lane_enable) ||
                             slots_done);
    t_pass_items: `FACT (!t_pass_active ||
                         (!g_pass_active && !slot_busy && !t_done && !recip_running && !recip_done &&
                          !scale_pass_active && t_index <= LAST_INDEX &&
                          ((t_index == 4'd0) ? (g_operand_valid && g_operand_mode == MODE_G) :
                           (g_operand_valid && g_operand_mode == MODE_T && g_operand_index == t_index - 4'd1)) &&
                          ((t_index <= 4'd1) ? (g_stage_valid && g_stage_mode == MODE_G) :
                           (g_stage_valid && g_stage_mode == MODE_T && g_stage_index == t_index - 4'd2))));
    t_pass_tail: `FACT (t_pass_active || g_pass_active || slot_busy ||
                        !((g_operand_valid && g_operand_mode != MODE_SCALE) ||
                          (g_stage_valid && g_stage_mode != MODE_SCALE)) ||
                        (!t_done && !recip_running && !recip_done && !scale_pass_active &&
                         ((g_operand_valid && g_operand_mode == MODE_T && g_operand_index == LAST_INDEX &&
                           g_stage_valid && g_stage_mode == MODE_T && g_stage_index == LAST_INDEX - 4'd1) ||
                          (!g_operand_valid && g_stage_valid && g_stage_mode == MODE_T &&
                           g_stage_index == LAST_INDEX))));
    division_alone: `FACT (!(t_done || recip_running || recip_done) ||
                           (!g_pass_active && !slot_busy && !t_pass_active && !g_operand_valid && !g_stage_valid &&
                            !scale_pass_active && (2'(t_done) + 2'(recip_running) + 2'(recip_done)) == 2'd1 &&
                            (!recip_running || (recip_steps_left >= 5'd1 && recip_steps_left <= 5'd18))));
    scale_pass_alone: `FACT (!(scale_pass_active || g_scale_items) ||
                             (!early_activity && update_lane_enable &&
                              (!g_operand_valid || g_operand_mode == MODE_SCALE) &&
                              (!g_stage_valid || g_stage_mode == MODE_SCALE)));
    scale_pass_items: `FACT (!scale_pass_active ||
                             (scale_index <= LAST_INDEX &&
                              ((scale_index == 4'd0) ? !g_operand_valid :
                               (g_operand_valid && g_operand_index == scale_index - 4'd1)) &&
                              ((scale_index <= 4'd1) ? !g_stage_valid :
                               (g_stage_valid && g_stage_index == scale_index - 4'd2))));
    scale_pass_tail: `FACT (scale_pass_active || !g_scale_items ||
                            (g_operand_valid && g_operand_index == LAST_INDEX && g_stage_valid &&
                             g_stage_index == LAST_INDEX - 4'd1) ||
                            (!g_operand_valid && g_stage_valid && g_stage_index == LAST_INDEX));

    // Update lane against the g lane
    update_lane_open: `FACT (!(update_pass_active || update_busy) || update_lane_enable);
    update_lane_in_run: `FACT (!update_lane_enable || (state == RUN && !early_activity));
    update_lane_with_g: `FACT (!(update_lane_enable && g_lane_enable) || scale_pass_active || g_scale_items);
    update_pass_start: `FACT (!(update_lane_enable && g_lane_enable && !update_pass_active) ||
                              (scale_pass_active && scale_index <= 4'd2 && !update_busy));
    update_pass_with_scale: `FACT (!(update_pass_active && scale_pass_active) ||
                                   9'(scale_index) == {word_address, word_phase} + 9'd3);
    update_pass_with_tail: `FACT (!(update_pass_active && g_lane_enable && !scale_pass_active) ||
                                  (g_operand_valid && word_address == 8'(NUM_DELAYS - 2) && word_phase) ||
                                  (!g_operand_valid && word_address == 8'(NUM_DELAYS - 1) && !word_phase));
    word_in_triangle: `FACT (!update_pass_active ||
                             (word_row <= word_column && word_column <= LAST_INDEX &&
                              word_address == u_design.row_start(word_row) + 8'(word_column - word_row)));

    // Update pipeline
    operands_alternate: `FACT (!(update_pass_active && word_phase) || !operand_valid);
    pipeline_alternates: `FACT ((!operand_valid || (!stage_valid && !divided_valid)) &&
                                (!stage_valid || !difference_valid) && (!difference_valid || !divided_valid));
    operand_last_word: `FACT (!(operand_valid && operand_last) || (!update_pass_active && !g_lane_enable));
    stage_last_word: `FACT (!(stage_valid && stage_last) ||
                            (!update_pass_active && !g_lane_enable && !operand_valid));
    difference_last_word: `FACT (!(difference_valid && difference_last) ||
                                 (!update_pass_active && !g_lane_enable && !operand_valid && !stage_valid));
    divided_last_word: `FACT (!(divided_valid && divided_last) ||
                              (!update_pass_active && !g_lane_enable && !operand_valid && !stage_valid &&
                               !difference_valid));

    // Load history, between edges
    if (!clk) begin
      operand_valid_loaded: `FACT (!operand_valid || loaded_previous_edge);
      loaded_phase_cleared: `FACT (!loaded_previous_edge || !(update_pass_active && word_phase));
    end
  end

`undef FACT
`endif

`ifndef PROPERTIES_ONLY
`ifndef SEQUENCER
  // Flag 2
  // A load of flag 2 leaves the copy's flag inverted, and every load of
  // another flag inverts it again. So once the slots have passed the
  // diagonal of row 2, the slot position tells the difference, and after
  // the last slot the two flags agree.
  logic       flag_difference;
  logic [2:0] loads_after_row_2;
  logic       flags_agree;

  assign flag_difference = u_mutant.windup[2] ^ u_design.windup[2];

  always_comb begin
    loads_after_row_2 = '0;
    for (int row = 3; row < N; row++) begin
      if (slot_position > 8'(row * (N + 1))) begin
        loads_after_row_2 = loads_after_row_2 + 3'd1;
      end
    end
  end

  assign flags_agree = ((u_design.windup ^ u_mutant.windup) & ~(N'(1) << 2)) == '0 &&
                       (slot_position <= 8'(2 * (N + 1)) || flag_difference == !loads_after_row_2[0]);

  // Register groups of both copies
  // Each task checks one group. It assumes the groups before it in every
  // step and those after it in every earlier step, so that a first
  // difference anywhere fails the task of its first group. One group at a
  // time keeps each induction small for the solver.
  localparam int GROUPS = 5;
  localparam int CONTROL = 0;
  localparam int PRODUCTS = 1;
  localparam int SUMS = 2;
  localparam int DIFFERENCES = 3;
  localparam int WORDS = 4;

`define SAME(name) (u_design.name == u_mutant.name)

  logic [GROUPS-1:0] groups_equal;
  logic [GROUPS-1:0] groups_equal_before = '1;
  logic [N-1:0]      rows_equal;
  logic [N-1:0]      row_gates_equal;

  for (genvar r = 0; r < N; r++) begin : rows
    assign rows_equal[r] = `SAME(g_row[r].g_q) && `SAME(g_row[r].scaled_value);
    assign row_gates_equal[r] = `SAME(g_row[r].u_g_gate.u_cell.open_q) && `SAME(g_row[r].u_scaled_gate.u_cell.open_q);
  end

  // Sequencer, slots, word iterator, tags, gates and flags
  assign groups_equal[CONTROL] =
      `SAME(state) && `SAME(init_pending) && `SAME(restart_pending) && `SAME(control_enable)
      && `SAME(vector_load) && `SAME(g_lane_enable) && `SAME(update_lane_enable) && `SAME(cycle_count)
      && `SAME(upd_start) && `SAME(upd_end) && `SAME(update_done)
      && `SAME(g_pass_active) && `SAME(pass_row) && `SAME(pass_column) && `SAME(slot_valid_1)
      && `SAME(slot_valid_2) && `SAME(slot_valid_3) && `SAME(slot_row) && `SAME(slot_column)
      && `SAME(t_pass_active) && `SAME(t_index) && `SAME(scale_pass_active) && `SAME(scale_index)
      && `SAME(update_pass_active) && `SAME(word_address) && `SAME(word_row) && `SAME(word_column)
      && `SAME(word_phase)
      && `SAME(k_value) && `SAME(upd_final) && `SAME(upd_desc) && `SAME(update_cycles)
      && `SAME(u_matrix.memory_enable) && `SAME(u_matrix.write_enable) && `SAME(u_matrix.read_enable)
      && `SAME(u_matrix.read_done) && `SAME(u_matrix.address_held) && `SAME(u_matrix.read_data)
      && `SAME(pw_valid) && `SAME(pw_i) && `SAME(pw_j)
      && `SAME(u_g_multiplier.operand_valid) && `SAME(u_g_multiplier.operand_tag)
      && `SAME(u_g_multiplier.stage_valid) && `SAME(u_g_multiplier.stage_tag)
      && `SAME(row_ready) && `SAME(row_index) && `SAME(t_done)
      && `SAME(u_recip.running) && `SAME(u_recip.steps_left) && `SAME(u_recip.done)
      && `SAME(u_update_multiplier.operand_valid) && `SAME(u_update_multiplier.operand_tag)
      && `SAME(u_update_multiplier.stage_valid) && `SAME(u_update_multiplier.stage_tag)
      && `SAME(update_d_valid) && `SAME(update_d_tag) && `SAME(update_e_valid) && `SAME(update_e_tag)
      && `SAME(u_control_gate.u_cell.open_q) && `SAME(u_pass_gate.u_cell.open_q)
      && `SAME(u_word_gate.u_cell.open_q) && `SAME(u_hold_gate.u_cell.open_q)
      && `SAME(u_slot_gate.u_cell.open_q) && `SAME(u_vector_gate.u_cell.open_q)
      && `SAME(u_matrix.u_capture_gate.u_cell.open_q) && `SAME(u_matrix.u_data_gate.u_cell.open_q)
      && `SAME(u_written_gate.u_cell.open_q) && `SAME(u_g_lane_gate.u_cell.open_q)
      && `SAME(u_t_pass_gate.u_cell.open_q) && `SAME(u_scale_pass_gate.u_cell.open_q)
      && `SAME(u_g_multiplier.u_operand_gate.u_cell.open_q) && `SAME(u_g_multiplier.u_stage_gate.u_cell.open_q)
      && `SAME(u_windup_gate.u_cell.open_q) && `SAME(u_accumulator_gate.u_cell.open_q)
      && `SAME(u_gain_gate.u_cell.open_q) && `SAME(u_shift_gate.u_cell.open_q)
      && `SAME(u_row_gate.u_cell.open_q) && `SAME(u_t_gate.u_cell.open_q)
      && `SAME(u_recip.u_step_gate.u_cell.open_q) && `SAME(u_update_lane_gate.u_cell.open_q)
      && `SAME(u_update_multiplier.u_operand_gate.u_cell.open_q)
      && `SAME(u_update_multiplier.u_stage_gate.u_cell.open_q)
      && `SAME(u_difference_gate.u_cell.open_q) && `SAME(u_divided_gate.u_cell.open_q)
      && row_gates_equal == '1 && flags_agree;

  // Held values and the g multiplier
  assign groups_equal[PRODUCTS] =
      `SAME(p_init_held) && `SAME(u_vector)
      && `SAME(u_g_multiplier.operand_a) && `SAME(u_g_multiplier.operand_b)
      && `SAME(u_g_multiplier.operand_c) && `SAME(u_g_multiplier.operand_d)
      && `SAME(u_g_multiplier.operand_ab) && `SAME(u_g_multiplier.operand_cd)
      && `SAME(u_g_multiplier.g_whole_products.ac_product) && `SAME(u_g_multiplier.g_whole_products.bd_product)
      && `SAME(u_g_multiplier.g_whole_products.k_product);

  // Accumulate stage, g, its overflow and spread, t, the division and g'
  assign groups_equal[SUMS] =
      `SAME(accumulator_i) && `SAME(accumulator_q) && `SAME(row_sum_i) && `SAME(row_sum_q) && `SAME(t_sum)
      && `SAME(gain_overflow) && `SAME(gain_spread) && `SAME(scale_shift)
      && `SAME(u_recip.divisor_held) && `SAME(u_recip.remainder) && `SAME(u_recip.quotient)
      && rows_equal == '1;

  // Update multiplier and difference stage
  assign groups_equal[DIFFERENCES] =
      `SAME(u_update_multiplier.operand_a) && `SAME(u_update_multiplier.operand_b)
      && `SAME(u_update_multiplier.operand_c) && `SAME(u_update_multiplier.operand_d)
      && `SAME(u_update_multiplier.operand_ab) && `SAME(u_update_multiplier.operand_cd)
      && `SAME(difference_i) && `SAME(difference_q);

  // Divided words and the write data
  assign groups_equal[WORDS] = `SAME(update_e_i) && `SAME(update_e_q) && `SAME(u_matrix.data_held);

  always_ff @(posedge global_clock) begin
    groups_equal_before <= groups_equal;
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      if (group < CHECKED_GROUP) begin
        assume (groups_equal[group]);
      end else if (group > CHECKED_GROUP) begin
        assume (groups_equal_before[group]);
      end
    end
    case (CHECKED_GROUP)
      CONTROL: begin
        control_equal: assert (groups_equal[CONTROL]);
      end
      PRODUCTS: begin
        products_equal: assert (groups_equal[PRODUCTS]);
      end
      SUMS: begin
        sums_equal: assert (groups_equal[SUMS]);
      end
      DIFFERENCES: begin
        differences_equal: assert (groups_equal[DIFFERENCES]);
      end
      default: begin
        words_equal: assert (groups_equal[WORDS]);
      end
    endcase
  end

`undef SAME
`endif
`endif

endmodule
