// Channel and impairment estimator. Each CPICH piece is derotated by the known
// symbol 1 + j, gives the impairment of its two fingers against the estimate
// held so far, and then moves the estimate by a first-order filter. At a slot
// close the impairment vector is handed to a waiting register for the RLS
// engine and the next slot starts from zeros, and a final close also takes a
// snapshot of h for the weights of its window. A close and the first piece of
// the next slot can come in the same cycle, and the close then takes the
// vector as it was before the piece.
module grake_estimator #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // configuration
  input  logic [2:0]                 m_cfg,
  input  logic                       update_per_window,

  // pieces and closes from the input unit
  input  logic                       pilot_valid,
  input  logic [2:0]                 pilot_delay,
  input  logic [31:0]                pilot_data,
  input  logic                       slot_close,
  input  logic                       slot_final,
  input  logic [29:0]                win_desc,

  // waiting vector to the RLS engine
  output logic                       vec_valid,
  output logic [NUM_DELAYS*72-1:0]   vec_u,
  output logic                       vec_final,
  output logic [29:0]                vec_desc,
  input  logic                       vec_take,

  // channel snapshot for the weight unit
  output logic [NUM_DELAYS*72-1:0]   h_snap,

  // final vector replaced while waiting
  output logic                       vector_lost,
  output logic [8:0]                 vector_lost_total,

  output logic                       update_skip
);

  localparam int D = NUM_DELAYS;
  localparam int N = 2 * NUM_DELAYS;

  function automatic logic signed [17:0] saturate_18(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      saturate_18 = 18'sd131071;
    end else if (value < -20'sd131072) begin
      saturate_18 = -18'sd131072;
    end else begin
      saturate_18 = value[17:0];
    end
  endfunction

  // rnd(e, m) of the specification, half up
  function automatic logic signed [18:0] round_shift(input logic signed [18:0] value,
                                                     input logic [2:0] shift);
    logic signed [19:0] biased;
    biased = 20'(value);
    if (shift != 3'd0) begin
      biased = biased + (20'sd1 <<< (shift - 3'd1));
    end
    round_shift = 19'(biased >>> shift);
  endfunction

  // Piece datapath, one finger per antenna, I and Q parts alike
  logic signed [17:0] h_now     [N][2];
  logic signed [17:0] h_piece   [2][2];
  logic signed [17:0] u_piece   [2][2];
  logic signed [17:0] h_updated [2][2];

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int part = 0; part < 2; part++) begin
        h_piece[antenna][part] = 18'sd0;
        for (int d = 0; d < D; d++) begin
          if (pilot_delay == 3'(d)) begin
            h_piece[antenna][part] = h_now[2 * d + antenna][part];
          end
        end
      end
    end
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [7:0] pilot_i;
    logic signed [7:0] pilot_q;
    logic signed [8:0] x_part [2];

    assign pilot_i = pilot_data[16 * antenna + 8 +: 8];
    assign pilot_q = pilot_data[16 * antenna +: 8];

    // Derotation by the conjugate of 1 + j
    assign x_part[0] = 9'(pilot_i) + 9'(pilot_q);
    assign x_part[1] = 9'(pilot_q) - 9'(pilot_i);

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [16:0] x_scaled;
      logic signed [18:0] error;
      logic signed [18:0] step;
      logic signed [19:0] h_sum;

      assign x_scaled = {x_part[part], 8'd0};
      assign error = 19'(x_scaled) - 19'(h_piece[antenna][part]);
      assign step = round_shift(error, m_cfg);
      assign h_sum = 20'(h_piece[antenna][part]) + 20'(step);
      assign u_piece[antenna][part] = saturate_18(20'(error));
      assign h_updated[antenna][part] = saturate_18(h_sum);
    end
  end

  // Filter state and the vector of the open slot
  logic piece_clk;

  clock_gate u_piece_gate (
    .clk       (clk),
    .enable    (pilot_valid || slot_close),
    .scan_en   (scan_en),
    .gated_clk (piece_clk)
  );

  logic [N*36-1:0] h_all;
  logic [N*36-1:0] u_open;

  for (genvar finger = 0; finger < N; finger++) begin : g_finger
    localparam int DELAY = finger / 2;
    localparam int ANTENNA = finger % 2;

    logic               hit;
    logic signed [17:0] h_i;
    logic signed [17:0] h_q;
    logic        [35:0] u_q;

    assign hit = pilot_valid && pilot_delay == 3'(DELAY);

    always_ff @(posedge piece_clk or negedge rst_n) begin
      if (!rst_n) begin
        h_i <= 18'sd0;
        h_q <= 18'sd0;
        u_q <= 36'd0;
      end else if (hit) begin
        h_i <= h_updated[ANTENNA][0];
        h_q <= h_updated[ANTENNA][1];
        u_q <= {u_piece[ANTENNA][0], u_piece[ANTENNA][1]};
      end else if (slot_close) begin
        u_q <= 36'd0;
      end
    end

    assign h_now[finger][0] = h_i;
    assign h_now[finger][1] = h_q;
    assign h_all[finger*36 +: 36] = {h_i, h_q};
    assign u_open[finger*36 +: 36] = u_q;
  end

  // Hand-over
  // With one update a window only the final close hands its vector over. A
  // vector still waiting at the next hand-over is replaced and counted as a
  // skipped update, and a final mark on it moves to its replacement. A final
  // close keeps its own descriptor instead, and the replaced window has lost
  // its weight set.
  logic handover;
  logic replacing;
  logic carry_final;
  logic final_replaced;

  assign handover = slot_close && (!update_per_window || slot_final);
  assign replacing = handover && vec_valid && !vec_take;
  assign carry_final = replacing && vec_final;
  assign final_replaced = carry_final && slot_final;

  logic vector_clk;

  clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (slot_close),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_final <= 1'b0;
    end else if (handover) begin
      vec_final <= slot_final || carry_final;
    end
  end

  logic [N*36-1:0] h_waiting;

  always_ff @(posedge vector_clk) begin
    if (handover) begin
      vec_u <= u_open;
    end
    if (handover && !(carry_final && !slot_final)) begin
      vec_desc <= win_desc;
    end
    if (final_replaced) begin
      vector_lost_total <= vec_desc[8:0];
    end
    if (slot_close && slot_final) begin
      h_waiting <= h_all;
    end
  end

  logic control_clk;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (slot_close || vec_valid || update_skip),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      update_skip <= 1'b0;
      vector_lost <= 1'b0;
    end else begin
      update_skip <= replacing;
      vector_lost <= final_replaced;
      if (handover) begin
        vec_valid <= 1'b1;
      end else if (vec_take) begin
        vec_valid <= 1'b0;
      end
    end
  end

  // Snapshot of the running update
  // The weight unit reads h_snap until the last word of a final update, and
  // the next window's final close can come before that. Each final close
  // therefore writes h_waiting, and h_snap takes it only when the engine takes
  // the final vector. A take comes only while a vector waits, so this gate
  // sits below the control gate.
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk       (control_clk),
    .enable    (vec_take && vec_final),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    h_snap <= h_waiting;
  end

endmodule
