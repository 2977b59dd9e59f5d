// Weight unit. During the final update of a window it forms w = P h from the
// matrix words as the RLS engine writes them, two products a word on its own
// complex multiplier: P_ij h_j into w_i and conj(P_ij) h_i into w_j, or one
// for a diagonal word. After the last word we round the accumulators into the
// pending weight set, which the combiner takes at the start of the window.
// The unit also measures the cycles from the final slot close to that point,
// for each final update on its own.
module grake_weight #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // RLS engine
  input  logic                        upd_start,
  input  logic                        upd_final,
  input  logic [29:0]                 upd_desc,
  input  logic                        pw_valid,
  input  logic [3:0]                  pw_i,
  input  logic [3:0]                  pw_j,
  input  logic [47:0]                 pw_data,
  input  logic                        upd_end,

  // estimator and input unit
  input  logic [2*NUM_DELAYS*36-1:0]  h_snap,
  input  logic                        final_close,
  input  logic                        final_take,

  // combiner
  output logic                        set_valid,
  output logic [2*NUM_DELAYS*36-1:0]  set_w,
  output logic [29:0]                 set_desc,
  input  logic                        set_take,
  output logic                        set_lost,
  output logic [8:0]                  set_lost_total,

  // status
  output logic                        weight_done,
  output logic [13:0]                 weight_latency
);

  localparam int N = 2 * NUM_DELAYS;
  localparam int INDEX_WIDTH = $clog2(N);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    DRAIN,
    FINISH
  } state_type;

  // Rounding to the weight width: sat_18(rnd(value, 20))
  function automatic logic [17:0] round_to_weight(input logic signed [45:0] value);
    logic signed [45:0] shifted;
    shifted = (value + 46'sd524288) >>> 20;
    if (shifted > 46'sd131071) begin
      return 18'h1FFFF;
    end else if (shifted < -46'sd131072) begin
      return 18'h20000;
    end else begin
      return shifted[17:0];
    end
  endfunction

  // Free-running flags

  state_type state;
  logic      lane_enable;
  logic      start_pending;
  logic      commit;
  logic      lane_start;

  // The lane gate opens on the start of a final update and stays open until
  // the cycle after the commit, which clears the status pulses. A start that
  // comes while the previous set is still draining is kept until the lane is
  // idle again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
      start_pending <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      lane_enable <= (upd_start && upd_final) || start_pending || (state != IDLE);
      start_pending <= (upd_start && upd_final) || (start_pending && !lane_start);
      set_valid <= commit || (set_valid && !set_take);
    end
  end

  assign lane_start = (state == IDLE) && lane_enable && start_pending;

  // Latency counters
  // A final update passes three stages: its vector waits in the estimator
  // from the final close until the engine takes it, then the update waits
  // for the lane, which may still be draining the previous set, and then it
  // runs in the lane until the commit. Each stage has its own count, handed
  // on with the update, so a later final close restarts only the first.
  // A count holds the cycles since the close, saturating at 0x3FFF.
  function automatic logic [13:0] count_up(input logic [13:0] count);
    return (count == 14'h3FFF) ? count : count + 14'd1;
  endfunction

  logic        wait_active;
  logic        taken_active;
  logic        run_active;
  logic [13:0] wait_count;
  logic [13:0] taken_count;
  logic [13:0] run_count;
  logic        latency_clk;
  logic        wait_clk;
  logic        taken_clk;
  logic        run_clk;

  // One gate on the free-running clock, and one below it for each stage.
  // The stage flags change only while the first is open.
  clock_gate u_latency_gate (
    .clk       (clk),
    .enable    (final_close || wait_active || final_take || taken_active || lane_start || run_active),
    .scan_en   (scan_en),
    .gated_clk (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_active <= 1'b0;
      taken_active <= 1'b0;
      run_active <= 1'b0;
    end else begin
      wait_active <= final_close || (wait_active && !final_take);
      taken_active <= final_take || (taken_active && !lane_start);
      run_active <= lane_start || (run_active && !commit);
    end
  end

  clock_gate u_wait_gate (
    .clk       (latency_clk),
    .enable    (final_close || wait_active),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  clock_gate u_taken_gate (
    .clk       (latency_clk),
    .enable    (final_take || taken_active),
    .scan_en   (scan_en),
    .gated_clk (taken_clk)
  );

  clock_gate u_run_gate (
    .clk       (latency_clk),
    .enable    (lane_start || run_active),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (final_close) begin
      wait_count <= 14'd1;
    end else begin
      wait_count <= count_up(wait_count);
    end
  end

  always_ff @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_count <= '0;
    end else if (final_take) begin
      taken_count <= count_up(wait_count);
    end else begin
      taken_count <= count_up(taken_count);
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
    end else if (lane_start) begin
      run_count <= count_up(taken_count);
    end else begin
      run_count <= count_up(run_count);
    end
  end

  // Weight lane

  logic lane_clk;

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Word holding register
  // A word is taken in one cycle and multiplied in the next two, so the
  // engine's one word every two cycles never overruns it.
  logic        hold_first;
  logic        hold_second;
  logic [3:0]  hold_row;
  logic [3:0]  hold_column;
  logic [47:0] hold_data;
  logic [1:0]  in_flight;
  logic        out_valid;
  logic        lane_empty;
  logic [29:0] desc_held;

  assign lane_empty = !hold_first && !hold_second && (in_flight == 2'b00) && !out_valid;
  assign commit = (state == DRAIN) && lane_empty;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_first <= 1'b0;
      hold_second <= 1'b0;
      in_flight <= '0;
      weight_done <= 1'b0;
      weight_latency <= '0;
      set_lost <= 1'b0;
      set_lost_total <= '0;
      desc_held <= '0;
    end else begin
      hold_first <= pw_valid && (state == ACTIVE);
      hold_second <= hold_first && (hold_row != hold_column);
      in_flight <= {in_flight[0], hold_first || hold_second};
      weight_done <= 1'b0;
      set_lost <= 1'b0;
      case (state)
        IDLE: begin
          if (start_pending) begin
            state <= ACTIVE;
            desc_held <= upd_desc;
          end
        end
        ACTIVE: begin
          if (upd_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (lane_empty) begin
            state <= FINISH;
            weight_done <= 1'b1;
            weight_latency <= count_up(run_count);
            set_lost <= set_valid && !set_take;
            set_lost_total <= set_desc[8:0];
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The word and its indices change at every write of the engine, also in
  // updates that are not final. They reach the holding register through an
  // AND, because a flop behind a closed gate still switches on every change
  // at D.
  logic hold_load;
  logic hold_clk;

  assign hold_load = pw_valid && (state == ACTIVE);

  clock_gate u_hold_gate (
    .clk       (lane_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row <= hold_load ? pw_i : '0;
    hold_column <= hold_load ? pw_j : '0;
    hold_data <= hold_load ? pw_data : '0;
  end

  // Operand select: P_ij h_j for w_i, then conj(P_ij) h_i for w_j
  logic [35:0] h_selected;
  logic [3:0]  in_target;

  always_comb begin
    if (hold_first) begin
      h_selected = h_snap[hold_column * 36 +: 36];
      in_target = hold_row;
    end else begin
      h_selected = h_snap[hold_row * 36 +: 36];
      in_target = hold_column;
    end
  end

  logic [3:0]         out_target;
  logic signed [42:0] out_i;
  logic signed [42:0] out_q;

  grake_cmul #(
    .X_WIDTH   (24),
    .TAG_WIDTH (4)
  ) u_multiplier (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (hold_first || hold_second),
    .in_conj   (hold_second),
    .in_x_i    (hold_data[47:24]),
    .in_x_q    (hold_data[23:0]),
    .in_y_i    (h_selected[35:18]),
    .in_y_q    (h_selected[17:0]),
    .in_tag    (in_target),
    .out_valid (out_valid),
    .out_tag   (out_target),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Accumulate stage
  // An accumulator starts from its first product of the update, which the
  // touched flags mark, so nothing is cleared between windows.
  logic [N-1:0][45:0] accumulator_i;
  logic [N-1:0][45:0] accumulator_q;
  logic [N-1:0]       touched;
  logic signed [45:0] base_i;
  logic signed [45:0] base_q;

  always_comb begin
    if (touched[out_target[INDEX_WIDTH-1:0]]) begin
      base_i = accumulator_i[out_target];
      base_q = accumulator_q[out_target];
    end else begin
      base_i = '0;
      base_q = '0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if ((state == IDLE) && start_pending) begin
      touched <= '0;
    end else if (out_valid) begin
      touched[out_target[INDEX_WIDTH-1:0]] <= 1'b1;
    end
  end

  // One gate per accumulator row, since a row takes one product in several
  // lane cycles. Each row sees the sum only when it is the target.
  logic signed [45:0] sum_i;
  logic signed [45:0] sum_q;

  assign sum_i = base_i + 46'(out_i);
  assign sum_q = base_q + 46'(out_q);

  for (genvar r = 0; r < N; r++) begin : g_row
    logic        accumulator_load;
    logic        accumulator_clk;
    logic [45:0] accumulator_i_q;
    logic [45:0] accumulator_q_q;

    assign accumulator_load = out_valid && (out_target == 4'(r));

    clock_gate u_accumulator_gate (
      .clk       (lane_clk),
      .enable    (accumulator_load),
      .scan_en   (scan_en),
      .gated_clk (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      accumulator_i_q <= accumulator_load ? sum_i : '0;
      accumulator_q_q <= accumulator_load ? sum_q : '0;
    end

    assign accumulator_i[r] = accumulator_i_q;
    assign accumulator_q[r] = accumulator_q_q;
  end

  // Pending weight set
  logic set_clk;

  clock_gate u_set_gate (
    .clk       (lane_clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_desc <= desc_held;
    for (int f = 0; f < N; f++) begin
      set_w[f * 36 +: 36] <= {round_to_weight(accumulator_i[f]), round_to_weight(accumulator_q[f])};
    end
  end

endmodule
