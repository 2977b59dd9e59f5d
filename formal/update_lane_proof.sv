// Proof of the RLS update lane's two-cycle product on grake_rls
module update_lane_proof #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        vec_valid,
  input  logic [2*NUM_DELAYS*36-1:0]  vec_u,
  input  logic                        vec_final,
  input  logic [29:0]                 vec_desc,
  input  logic [3:0]                  k_cfg,
  input  logic [22:0]                 p_init,
  input  logic                        restart
);

  // Clock
  // Registers on global_clock step with the solver. The script makes them so,
  // which gives clk one edge a step, a rising edge every other step.
  (* gclk *) logic global_clock;

  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  grake_rls #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_rls (
    .clk       (clk),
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

  // Environment
  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
  end

  // Directed runs hold the inputs to one trace that the proof's environment
  // allows, with reset in the first step and a vector offered in every cycle
  // after it. A failure found there is a failure of the proof as well.
`ifdef DIRECTED
  always_comb begin
    if (started) begin
      assume (rst_n);
    end
    assume (!restart);
    assume (vec_valid);
  end
`endif

  // Operand loads and product captures
  logic operand_clk;
  logic capture_clk;
  logic operand_clk_before = 1'b0;
  logic capture_clk_before = 1'b0;
  logic operand_load;
  logic capture;
  logic loaded_previous_edge = 1'b0;
  logic loaded_two_edges_back = 1'b0;

  assign operand_clk = u_rls.u_update_multiplier.operand_clk;
  assign capture_clk = u_rls.difference_clk;
  assign operand_load = operand_clk && !operand_clk_before;
  assign capture = capture_clk && !capture_clk_before;

  always_ff @(posedge global_clock) begin
    operand_clk_before <= operand_clk;
    capture_clk_before <= capture_clk;
    if (clk) begin
      loaded_previous_edge <= operand_load;
      loaded_two_edges_back <= loaded_previous_edge;
    end
  end

  // Properties
  // The capture enable is the multiplier's output valid, which opens the
  // difference gate. It is checked between edges, where it stands for the
  // next edge.
  logic capture_enable;

  assign capture_enable = u_rls.update_out_valid;

  always_comb begin
    operand_load_on_edge: assert (!operand_load || clk);
    operand_load_apart: assert (!operand_load || !loaded_previous_edge);
    capture_on_edge: assert (!capture || clk);
    capture_two_after_load: assert (!capture || (loaded_two_edges_back && !loaded_previous_edge));
    if (!clk) begin
      capture_enable_two_after_load: assert (!capture_enable || (loaded_two_edges_back && !loaded_previous_edge));
    end
  end

  always_comb begin
    operand_load_reached: cover (operand_load);
    capture_reached: cover (capture);
  end

`ifndef PROPERTIES_ONLY
  // Invariants
  // They make the properties provable by induction over a few steps. Each is
  // proved with the properties, so none of them is assumed.
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;
  localparam logic [1:0] MODE_G = 2'd0;
  localparam logic [1:0] MODE_T = 2'd1;
  localparam logic [1:0] MODE_SCALE = 2'd2;

  // Matrix size
  localparam int N = 2 * NUM_DELAYS;
  localparam logic [3:0] LAST_INDEX = 4'(N - 1);
  localparam logic [7:0] LAST_POSITION = 8'(N * N - 1);

  // Sequencer
  logic [2:0] state;
  logic       control_enable;
  logic       g_lane_enable;
  logic       update_lane_enable;

  assign state = u_rls.state;
  assign control_enable = u_rls.control_enable;
  assign g_lane_enable = u_rls.g_lane_enable;
  assign update_lane_enable = u_rls.update_lane_enable;

  // g lane
  logic       g_pass_active;
  logic [7:0] pass_position;
  logic [7:0] slot_position;
  logic       slot_valid_1;
  logic       slot_valid_2;
  logic       slot_valid_3;
  logic       slot_busy;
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

  assign g_pass_active = u_rls.g_pass_active;
  assign pass_position = 8'(u_rls.pass_row) * 8'(N) + 8'(u_rls.pass_column);
  assign slot_position = 8'(u_rls.slot_row) * 8'(N) + 8'(u_rls.slot_column);
  assign slot_valid_1 = u_rls.slot_valid_1;
  assign slot_valid_2 = u_rls.slot_valid_2;
  assign slot_valid_3 = u_rls.slot_valid_3;
  assign slot_busy = slot_valid_1 || slot_valid_2 || slot_valid_3;
  assign t_pass_active = u_rls.t_pass_active;
  assign t_index = u_rls.t_index;
  assign t_done = u_rls.t_done;
  assign recip_running = u_rls.u_recip.running;
  assign recip_steps_left = u_rls.u_recip.steps_left;
  assign recip_done = u_rls.u_recip.done;
  assign scale_pass_active = u_rls.scale_pass_active;
  assign scale_index = u_rls.scale_index;
  assign g_operand_valid = u_rls.u_g_multiplier.operand_valid;
  assign g_operand_mode = u_rls.u_g_multiplier.operand_tag[7:6];
  assign g_operand_index = u_rls.u_g_multiplier.operand_tag[3:0];
  assign g_stage_valid = u_rls.u_g_multiplier.stage_valid;
  assign g_stage_mode = u_rls.u_g_multiplier.stage_tag[7:6];
  assign g_stage_index = u_rls.u_g_multiplier.stage_tag[3:0];
  assign g_scale_items = (g_operand_valid && g_operand_mode == MODE_SCALE) ||
                         (g_stage_valid && g_stage_mode == MODE_SCALE);
  assign early_activity = g_pass_active || slot_busy || t_pass_active || t_done || recip_running || recip_done;
  assign g_activity = early_activity || scale_pass_active || g_operand_valid || g_stage_valid;

  // Update lane
  logic       update_pass_active;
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

  assign update_pass_active = u_rls.update_pass_active;
  assign word_address = u_rls.word_address;
  assign word_phase = u_rls.word_phase;
  assign operand_valid = u_rls.u_update_multiplier.operand_valid;
  assign operand_last = u_rls.u_update_multiplier.operand_tag[17];
  assign stage_valid = u_rls.u_update_multiplier.stage_valid;
  assign stage_last = u_rls.u_update_multiplier.stage_tag[17];
  assign difference_valid = u_rls.update_d_valid;
  assign difference_last = u_rls.update_d_tag.last;
  assign divided_valid = u_rls.update_e_valid;
  assign divided_last = u_rls.update_e_tag.last;
  assign update_busy = operand_valid || stage_valid || difference_valid || divided_valid;

  always_comb begin
    // Sequencer
    state_known: assert (state <= FINISH);
    control_clock_runs: assert (state == IDLE || control_enable);

    // g lane passes in order
    g_lane_in_run: assert (!g_lane_enable || state == RUN);
    g_lane_busy: assert (g_lane_enable == g_activity);
    g_pass_alone: assert (!(g_pass_active || slot_busy) ||
                          (!t_pass_active && !t_done && !recip_running && !recip_done && !scale_pass_active &&
                           (!g_operand_valid || g_operand_mode == MODE_G) &&
                           (!g_stage_valid || g_stage_mode == MODE_G)));
    g_pass_slots: assert (!g_pass_active ||
                          (pass_position <= LAST_POSITION && u_rls.pass_column <= LAST_INDEX &&
                           u_rls.slot_column <= LAST_INDEX &&
                           slot_valid_1 == (pass_position >= 8'd1) && slot_valid_2 == (pass_position >= 8'd2) &&
                           slot_valid_3 == (pass_position >= 8'd3) &&
                           slot_position == ((pass_position >= 8'd3) ? pass_position - 8'd3 : 8'd0)));
    g_pass_tail: assert (g_pass_active || !slot_busy ||
                         (slot_valid_1 && slot_valid_2 && slot_valid_3 &&
                          slot_position == LAST_POSITION - 8'd2 && u_rls.slot_column == LAST_INDEX - 4'd2) ||
                         (!slot_valid_1 && slot_valid_2 && slot_valid_3 &&
                          slot_position == LAST_POSITION - 8'd1 && u_rls.slot_column == LAST_INDEX - 4'd1) ||
                         (!slot_valid_1 && !slot_valid_2 && slot_valid_3 &&
                          slot_position == LAST_POSITION && u_rls.slot_column == LAST_INDEX));
    t_pass_items: assert (!t_pass_active ||
                          (!g_pass_active && !slot_busy && !t_done && !recip_running && !recip_done &&
                           !scale_pass_active && t_index <= LAST_INDEX &&
                           ((t_index == 4'd0) ? (g_operand_valid && g_operand_mode == MODE_G) :
                            (g_operand_valid && g_operand_mode == MODE_T && g_operand_index == t_index - 4'd1)) &&
                           ((t_index <= 4'd1) ? (g_stage_valid && g_stage_mode == MODE_G) :
                            (g_stage_valid && g_stage_mode == MODE_T && g_stage_index == t_index - 4'd2))));
    t_pass_tail: assert (t_pass_active || g_pass_active || slot_busy ||
                         !((g_operand_valid && g_operand_mode != MODE_SCALE) ||
                           (g_stage_valid && g_stage_mode != MODE_SCALE)) ||
                         (!t_done && !recip_running && !recip_done && !scale_pass_active &&
                          ((g_operand_valid && g_operand_mode == MODE_T && g_operand_index == LAST_INDEX &&
                            g_stage_valid && g_stage_mode == MODE_T && g_stage_index == LAST_INDEX - 4'd1) ||
                           (!g_operand_valid && g_stage_valid && g_stage_mode == MODE_T &&
                            g_stage_index == LAST_INDEX))));
    division_alone: assert (!(t_done || recip_running || recip_done) ||
                            (!g_pass_active && !slot_busy && !t_pass_active && !g_operand_valid && !g_stage_valid &&
                             !scale_pass_active && (2'(t_done) + 2'(recip_running) + 2'(recip_done)) == 2'd1 &&
                             (!recip_running || (recip_steps_left >= 5'd1 && recip_steps_left <= 5'd18))));
    scale_pass_alone: assert (!(scale_pass_active || g_scale_items) ||
                              (!early_activity && update_lane_enable &&
                               (!g_operand_valid || g_operand_mode == MODE_SCALE) &&
                               (!g_stage_valid || g_stage_mode == MODE_SCALE)));
    scale_pass_items: assert (!scale_pass_active ||
                              (scale_index <= LAST_INDEX &&
                               ((scale_index == 4'd0) ? !g_operand_valid :
                                (g_operand_valid && g_operand_index == scale_index - 4'd1)) &&
                               ((scale_index <= 4'd1) ? !g_stage_valid :
                                (g_stage_valid && g_stage_index == scale_index - 4'd2))));
    scale_pass_tail: assert (scale_pass_active || !g_scale_items ||
                             (g_operand_valid && g_operand_index == LAST_INDEX && g_stage_valid &&
                              g_stage_index == LAST_INDEX - 4'd1) ||
                             (!g_operand_valid && g_stage_valid && g_stage_index == LAST_INDEX));

    // Update lane against the g lane
    update_lane_open: assert (!(update_pass_active || update_busy) || update_lane_enable);
    update_lane_in_run: assert (!update_lane_enable || (state == RUN && !early_activity));
    update_lane_with_g: assert (!(update_lane_enable && g_lane_enable) || scale_pass_active || g_scale_items);
    update_pass_start: assert (!(update_lane_enable && g_lane_enable && !update_pass_active) ||
                               (scale_pass_active && scale_index <= 4'd2 && !update_busy));
    update_pass_with_scale: assert (!(update_pass_active && scale_pass_active) ||
                                    9'(scale_index) == {word_address, word_phase} + 9'd3);
    update_pass_with_tail: assert (!(update_pass_active && g_lane_enable && !scale_pass_active) ||
                                   (g_operand_valid && word_address == 8'(NUM_DELAYS - 2) && word_phase) ||
                                   (!g_operand_valid && word_address == 8'(NUM_DELAYS - 1) && !word_phase));

    // Update pipeline
    operands_alternate: assert (!(update_pass_active && word_phase) || !operand_valid);
    pipeline_alternates: assert ((!operand_valid || (!stage_valid && !divided_valid)) &&
                                 (!stage_valid || !difference_valid) && (!difference_valid || !divided_valid));
    operand_last_word: assert (!(operand_valid && operand_last) || (!update_pass_active && !g_lane_enable));
    stage_last_word: assert (!(stage_valid && stage_last) ||
                             (!update_pass_active && !g_lane_enable && !operand_valid));
    difference_last_word: assert (!(difference_valid && difference_last) ||
                                  (!update_pass_active && !g_lane_enable && !operand_valid && !stage_valid));
    divided_last_word: assert (!(divided_valid && divided_last) ||
                               (!update_pass_active && !g_lane_enable && !operand_valid && !stage_valid &&
                                !difference_valid));

    // Load history, between edges
    if (!clk) begin
      operand_valid_loaded: assert (!operand_valid || loaded_previous_edge);
      loaded_phase_cleared: assert (!loaded_previous_edge || !(update_pass_active && word_phase));
    end
  end
`endif

endmodule
