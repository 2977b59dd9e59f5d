// Miter of the combiner against its copy with sent cleared in IDLE, from reset
module survivor_idle_sent #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     set_valid,
  input  logic [NUM_DELAYS*72-1:0] set_w,
  input  logic [29:0]              set_desc,
  input  logic                     set_lost,
  input  logic [8:0]               set_lost_total,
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
  // Registers on global_clock step with the solver, which gives clk one edge a
  // step and a rising edge every other step.
  (* gclk *) logic global_clock;

  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // Both copies see the same inputs, also the answers to their record and
  // bank reads. That stands for the real units only while the copies ask
  // alike, which the property checks in every step.
  localparam int OUTPUT_BITS = 1 + 1 + 4 + 1 + 8 + 1 + 32 + 1 + 9 + 1 + 1;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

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
    .set_lost       (set_lost),
    .set_lost_total (set_lost_total),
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

  grake_combiner_mutant #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .set_valid      (set_valid),
    .set_w          (set_w),
    .set_desc       (set_desc),
    .set_take       (mutant_outputs[0]),
    .set_lost       (set_lost),
    .set_lost_total (set_lost_total),
    .rec_parity     (mutant_outputs[1]),
    .rec_row        (mutant_outputs[5:2]),
    .rec_codes      (rec_codes),
    .rec_delays     (rec_delays),
    .rec_count      (rec_count),
    .win_lost       (win_lost),
    .win_lost_total (win_lost_total),
    .rd_req         (mutant_outputs[6]),
    .rd_addr        (mutant_outputs[14:7]),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .sym_valid      (mutant_outputs[15]),
    .sym_ready      (sym_ready),
    .sym_data       (mutant_outputs[47:16]),
    .sym_drop_valid (mutant_outputs[48]),
    .sym_drop_count (mutant_outputs[57:49]),
    .overrun        (mutant_outputs[58]),
    .sym_saturated  (mutant_outputs[59])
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
  // The copies hold the same value in every register but sent, which may
  // differ only while the walk is in IDLE or TAKE, and the copy clears it
  // before TAKE. That needs the MAC to be empty then, so the last group
  // counts the symbols in flight against reserved. Each is proved with the
  // property.
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] TAKE = 3'd1;
  localparam logic [2:0] MAC = 3'd6;

  logic [2:0] state;
  logic [1:0] in_flight;

  assign state = u_design.state;
  assign in_flight = 2'(u_design.finger != 4'd0) + 2'(u_design.a_valid && u_design.a_last)
                     + 2'(u_design.b_valid && u_design.b_last) + 2'(u_design.c_done) + 2'(u_design.marker_push);

`define SAME(name) same_``name: assert (u_design.name == u_mutant.name);

  always_comb begin
    if (started) begin
      // Same registers
      `SAME(active_w)
      `SAME(active_count)
      `SAME(active_parity)
      `SAME(active_shift)
      `SAME(active_total)
      `SAME(control_on)
      `SAME(state)
      `SAME(set_take)
      `SAME(rd_req)
      `SAME(overrun)
      `SAME(row)
      `SAME(codes_left)
      `SAME(row_delays)
      `SAME(pair)
      `SAME(half)
      `SAME(finger)
      `SAME(first_symbol)
      `SAME(reserved)
      `SAME(fifo_count)
      `SAME(sym_valid)
      `SAME(write_pointer)
      `SAME(read_pointer)
      `SAME(marker_drops)
      `SAME(marker_push)
      `SAME(mac_on)
      `SAME(end_pending)
      `SAME(set_pending)
      `SAME(win_pending)
      `SAME(sym_drop_valid)
      `SAME(sym_drop_count)
      `SAME(end_amount)
      `SAME(set_amount)
      `SAME(win_amount)
      `SAME(marker_word)
      `SAME(a_valid)
      `SAME(b_valid)
      `SAME(b_last)
      `SAME(c_done)
      `SAME(operand_w_i)
      `SAME(operand_w_q)
      `SAME(operand_y_i)
      `SAME(operand_y_q)
      `SAME(a_first)
      `SAME(a_last)
      `SAME(a_code)
      `SAME(a_row)
      `SAME(product_ii)
      `SAME(product_qq)
      `SAME(product_iq)
      `SAME(product_qi)
      `SAME(b_first)
      `SAME(b_code)
      `SAME(b_row)
      `SAME(sum_i)
      `SAME(sum_q)
      `SAME(c_code)
      `SAME(c_row)
      same_set_gate: assert (u_design.u_set_gate.u_cell.open_q == u_mutant.u_set_gate.u_cell.open_q);
      same_control_gate: assert (u_design.u_control_gate.u_cell.open_q == u_mutant.u_control_gate.u_cell.open_q);
      same_mac_gate: assert (u_design.u_mac_gate.u_cell.open_q == u_mutant.u_mac_gate.u_cell.open_q);
      same_store_gate: assert (u_design.u_store_gate.u_cell.open_q == u_mutant.u_store_gate.u_cell.open_q);

      // sent
      sent_outside_take: assert (state == IDLE || state == TAKE || u_design.sent == u_mutant.sent);
      sent_cleared_for_take: assert (state != TAKE || u_mutant.sent == 9'd0);

      // Symbols in flight
      finger_in_range: assert (u_design.finger <= 4'd11);
      finger_in_mac: assert (u_design.finger == 4'd0 || state == MAC);
      last_with_valid: assert (!u_design.b_last || u_design.b_valid);
      reserved_in_flight: assert (u_design.reserved == in_flight);
      walk_empty: assert (!(state == IDLE || state == TAKE) || (in_flight == 2'd0 && !u_design.a_valid && !u_design.b_valid));
      mac_running: assert (!(u_design.a_valid || u_design.b_valid || u_design.c_done || state == MAC) || u_design.mac_on);
      control_running: assert (state == IDLE || u_design.control_on);
    end
  end

`undef SAME

  for (genvar entry = 0; entry < 16; entry++) begin : g_same_entry
    always_comb begin
      if (started) begin
        same_entry: assert (u_design.entries[entry] == u_mutant.entries[entry]);
      end
    end
  end
`endif

endmodule
