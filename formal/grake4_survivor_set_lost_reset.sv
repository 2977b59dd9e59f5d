// Miter of the weight unit against its copy whose set_lost flag has no reset,
// and the combiner's side of the flag
module grake4_survivor_set_lost_reset #(
  parameter int NUM_DELAYS = 4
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

  // Outputs but set_lost, and set_lost apart
  localparam int N = 2 * NUM_DELAYS;
  localparam int OUTPUT_BITS = 1 + N * 36 + 30 + 9 + 1 + 14;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;
  logic                   design_lost;
  logic                   mutant_lost;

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
    .set_lost       (design_lost),
    .set_lost_total (design_outputs[N*36+39:N*36+31]),
    .weight_done    (design_outputs[N*36+40]),
    .weight_latency (design_outputs[N*36+54:N*36+41])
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
    .set_lost       (mutant_lost),
    .set_lost_total (mutant_outputs[N*36+39:N*36+31]),
    .weight_done    (mutant_outputs[N*36+40]),
    .weight_latency (mutant_outputs[N*36+54:N*36+41])
  );

  // Flags apart after a reset
  // From a core reset until the unit shows a set, a lost set or a total, it
  // sends the combiner no event. The reader below takes the same window from
  // the same ports, so the two proofs meet there.
  logic after_reset = 1'b0;
  logic apart;

  assign apart = (!rst_n || after_reset) && !design_outputs[0] && !design_lost
                 && design_outputs[N*36+39:N*36+31] == 9'd0;

  always_ff @(posedge global_clock) begin
    after_reset <= apart;
  end

  // Environment
  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
  end

  // Properties
  always_comb begin
    outputs_equal: assert (design_outputs == mutant_outputs);
    lost_equal: assert (design_lost == mutant_lost || apart);
  end

`ifndef PROPERTIES_ONLY
  // Invariant
  // The flags differ only between a reset and the lane clock's next edge, and
  // the lane rests in IDLE with no set until then. Proved with the
  // properties.
  always_comb begin
    if (started) begin
      lost_apart_at_rest: assert (design_lost == mutant_lost
                                  || ((!rst_n || after_reset) && u_design.state == 2'd0 && !u_design.set_valid
                                      && !design_lost && u_design.set_lost_total == 9'd0));
    end
  end
`endif

endmodule

// The combiner against a copy whose weight-unit flag is free while that unit
// rests after a reset. Both join it with the estimator's lost vector as grake
// does.
module grake4_survivor_set_lost_reader #(
  parameter int NUM_DELAYS = 4
) (
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     set_valid,
  input  logic [NUM_DELAYS*72-1:0] set_w,
  input  logic [29:0]              set_desc,
  input  logic                     set_lost,
  input  logic                     rest_set_lost,
  input  logic [8:0]               set_lost_total,
  input  logic                     vector_lost,
  input  logic [8:0]               vector_lost_total,
  input  logic [14:0]              rec_codes,
  input  logic [NUM_DELAYS-1:0]    rec_delays,
  input  logic [15:0]              rec_count,
  input  logic                     win_lost,
  input  logic [8:0]               win_lost_total,
  input  logic                     rd_grant,
  input  logic                     rd_valid,
  input  logic [NUM_DELAYS*64-1:0] rd_data,
  input  logic                     sym_ready
);

  // Clock
  (* gclk *) logic global_clock;

  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // Flags apart after a reset, as the weight unit's miter proves them
  logic after_reset = 1'b0;
  logic apart;
  logic other_lost;

  assign apart = (!rst_n || after_reset) && !set_valid && !set_lost && set_lost_total == 9'd0;
  assign other_lost = apart ? rest_set_lost : set_lost;

  always_ff @(posedge global_clock) begin
    after_reset <= apart;
  end

  // Lost weight sets of the window
  logic       design_window_lost;
  logic [8:0] design_window_total;
  logic       other_window_lost;
  logic [8:0] other_window_total;

  assign design_window_lost = set_lost || vector_lost;
  assign design_window_total = (set_lost ? set_lost_total : 9'd0) + (vector_lost ? vector_lost_total : 9'd0);
  assign other_window_lost = other_lost || vector_lost;
  assign other_window_total = (other_lost ? set_lost_total : 9'd0) + (vector_lost ? vector_lost_total : 9'd0);

  // Copies
  localparam int OUTPUT_BITS = 1 + 1 + 4 + 1 + 8 + 1 + 32 + 1 + 9 + 1 + 1;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] other_outputs;

  grake_combiner #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .set_valid      (set_valid),
    .set_w          (set_w),
    .set_desc       (set_desc),
    .set_take       (design_outputs[0]),
    .set_lost       (design_window_lost),
    .set_lost_total (design_window_total),
    .rec_parity     (design_outputs[1]),
    .rec_row        (design_outputs[5:2]),
    .rec_codes      (rec_codes),
    .rec_delays     (rec_delays),
    .rec_count      (rec_count),
    .win_lost       (win_lost),
    .win_lost_total (win_lost_total),
    .rd_req         (design_outputs[6]),
    .rd_addr        (design_outputs[14:7]),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .sym_valid      (design_outputs[15]),
    .sym_ready      (sym_ready),
    .sym_data       (design_outputs[47:16]),
    .sym_drop_valid (design_outputs[48]),
    .sym_drop_count (design_outputs[57:49]),
    .overrun        (design_outputs[58]),
    .sym_saturated  (design_outputs[59])
  );

  grake_combiner #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_other (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .set_valid      (set_valid),
    .set_w          (set_w),
    .set_desc       (set_desc),
    .set_take       (other_outputs[0]),
    .set_lost       (other_window_lost),
    .set_lost_total (other_window_total),
    .rec_parity     (other_outputs[1]),
    .rec_row        (other_outputs[5:2]),
    .rec_codes      (rec_codes),
    .rec_delays     (rec_delays),
    .rec_count      (rec_count),
    .win_lost       (win_lost),
    .win_lost_total (win_lost_total),
    .rd_req         (other_outputs[6]),
    .rd_addr        (other_outputs[14:7]),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .sym_valid      (other_outputs[15]),
    .sym_ready      (sym_ready),
    .sym_data       (other_outputs[47:16]),
    .sym_drop_valid (other_outputs[48]),
    .sym_drop_count (other_outputs[57:49]),
    .overrun        (other_outputs[58]),
    .sym_saturated  (other_outputs[59])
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
    outputs_equal: assert (design_outputs == other_outputs);
  end

`ifndef PROPERTIES_ONLY
  // Invariants
  // After a reset and until the weight unit's first event the walk rests in
  // IDLE with the FIFO and MAC empty, though a lost vector may start a report.
  // A control clock that only the copy sees then finds nothing to do, but for
  // set_amount, which is read only while set_pending is set. Each is proved
  // with the property.
  logic at_rest;
  logic quiet;

  assign at_rest = u_design.state == 3'd0 && !u_design.set_take && !u_design.end_pending
                   && u_design.reserved == 2'd0 && u_design.fifo_count == 5'd0 && !u_design.sym_valid
                   && !u_design.a_valid && !u_design.b_valid && !u_design.c_done && !u_design.marker_push
                   && !u_design.overrun && !u_design.mac_on && u_design.finger == 4'd0;
  assign quiet = at_rest && !u_design.control_on && !u_design.set_pending && !u_design.win_pending
                 && !u_design.sym_drop_valid;

`define SAME(name) same_``name: assert (u_design.name == u_other.name);

  always_comb begin
    if (started) begin
      rest_after_reset: assert (!after_reset || at_rest);
      control_apart_when_quiet: assert (u_design.control_on == u_other.control_on || quiet);
      gate_apart_when_quiet: assert (u_design.u_control_gate.u_cell.open_q == u_other.u_control_gate.u_cell.open_q
                                     || quiet);
      amount_apart_when_idle: assert (u_design.set_amount == u_other.set_amount || !u_design.set_pending);
      `SAME(state)
      `SAME(set_take)
      `SAME(end_pending)
      `SAME(set_pending)
      `SAME(win_pending)
      `SAME(sym_drop_valid)
      `SAME(sym_drop_count)
      `SAME(marker_drops)
      `SAME(fifo_count)
      `SAME(reserved)
      `SAME(mac_on)
    end
  end

`undef SAME
`endif

endmodule
