// Miter of the input unit against its copy whose record row 4 loads its delay
// mask at every edge of the row's gate, from reset
module survivor_record4_delays #(
  parameter int NUM_DELAYS = 6
) (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fin_valid,
  input  logic [47:0] fin_data,
  input  logic [14:0] code_mask,
  input  logic [3:0]  out_shift,
  input  logic        rec_parity,
  input  logic [3:0]  rec_row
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

  // Outputs but the record's delay mask, and the mask apart
  localparam int OUTPUT_BITS = 1 + 1 + 3 + 8 + 1 + 32 + 1 + 3 + 32 + 1 + 1 + 30 + 15 + 16 + 1 + 9 + 1 + 1;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;
  logic [NUM_DELAYS-1:0]  design_delays;
  logic [NUM_DELAYS-1:0]  mutant_delays;

  grake_input #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fin_valid      (fin_valid),
    .fin_ready      (design_outputs[0]),
    .fin_data       (fin_data),
    .code_mask      (code_mask),
    .out_shift      (out_shift),
    .wr_en          (design_outputs[1]),
    .wr_bank        (design_outputs[4:2]),
    .wr_addr        (design_outputs[12:5]),
    .wr_half        (design_outputs[13]),
    .wr_data        (design_outputs[45:14]),
    .pilot_valid    (design_outputs[46]),
    .pilot_delay    (design_outputs[49:47]),
    .pilot_data     (design_outputs[81:50]),
    .slot_close     (design_outputs[82]),
    .slot_final     (design_outputs[83]),
    .win_desc       (design_outputs[113:84]),
    .rec_parity     (rec_parity),
    .rec_row        (rec_row),
    .rec_codes      (design_outputs[128:114]),
    .rec_delays     (design_delays),
    .rec_count      (design_outputs[144:129]),
    .win_lost       (design_outputs[145]),
    .win_lost_total (design_outputs[154:146]),
    .beat_drop      (design_outputs[155]),
    .window_start   (design_outputs[156])
  );

  grake_input_mutant #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fin_valid      (fin_valid),
    .fin_ready      (mutant_outputs[0]),
    .fin_data       (fin_data),
    .code_mask      (code_mask),
    .out_shift      (out_shift),
    .wr_en          (mutant_outputs[1]),
    .wr_bank        (mutant_outputs[4:2]),
    .wr_addr        (mutant_outputs[12:5]),
    .wr_half        (mutant_outputs[13]),
    .wr_data        (mutant_outputs[45:14]),
    .pilot_valid    (mutant_outputs[46]),
    .pilot_delay    (mutant_outputs[49:47]),
    .pilot_data     (mutant_outputs[81:50]),
    .slot_close     (mutant_outputs[82]),
    .slot_final     (mutant_outputs[83]),
    .win_desc       (mutant_outputs[113:84]),
    .rec_parity     (rec_parity),
    .rec_row        (rec_row),
    .rec_codes      (mutant_outputs[128:114]),
    .rec_delays     (mutant_delays),
    .rec_count      (mutant_outputs[144:129]),
    .win_lost       (mutant_outputs[145]),
    .win_lost_total (mutant_outputs[154:146]),
    .beat_drop      (mutant_outputs[155]),
    .window_start   (mutant_outputs[156])
  );

  // Environment
  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
  end

  // Properties
  // The masks may differ only in record row 4 while the window that claimed
  // it is open and its count is the row's, while the close of that slot is on
  // its way into the row, or once the row has expired. The combiner reads a
  // row only for a window whose final close has passed, and never an expired
  // row, which reads as half the count range older than the open window.
  logic [15:0] rec_count_design;
  logic        window_open;
  logic        row_closing;
  logic        row_expired;

  assign rec_count_design = design_outputs[144:129];
  assign window_open = u_design.have_window && !u_design.window_final && rec_count_design == u_design.window_number;
  assign row_closing = u_design.close_select[4];
  assign row_expired = !u_design.g_record[4].valid_q;

  always_comb begin
    outputs_equal: assert (design_outputs == mutant_outputs);
    delays_equal: assert (design_delays == mutant_delays
                          || (!rec_parity && rec_row == 4'd4 && (window_open || row_closing || row_expired)));
  end

`ifndef PROPERTIES_ONLY
  // Invariant
  // While the two masks of row 4 differ, slot 4 of parity 0 is open as the
  // row's first slot of a window that is not yet final and owns the row, the
  // close of that slot is on its way, or the row has expired (the copy loads
  // a mask at the expiry too). Proved with the properties.
  logic row_differs;
  logic slot_open_fresh;

  assign row_differs = u_design.g_record[4].delays_q != u_mutant.g_record[4].delays_q;
  assign slot_open_fresh = u_design.slot_open && u_design.open_slot == 5'd4 && u_design.open_fresh
                           && u_design.have_window && !u_design.window_final
                           && u_design.g_record[4].count_q == u_design.window_number;

  always_comb begin
    if (started) begin
      row_differs_while_open: assert (!row_differs || slot_open_fresh || row_closing || row_expired);
    end
  end
`endif

endmodule
