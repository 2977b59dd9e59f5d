// Miter of the input unit against its copy that keeps record row 21's delay
// mask through a reset, and the combiner's side of the record
module grake4_survivor_record21_reset #(
  parameter int NUM_DELAYS = 4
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
  // The masks may differ only for a row without codes, whose mask the
  // combiner does not take (grake4_survivor_record_reader below).
  logic [14:0] rec_codes;

  assign rec_codes = design_outputs[128:114];

  always_comb begin
    outputs_equal: assert (design_outputs == mutant_outputs);
    delays_equal: assert (design_delays == mutant_delays || rec_codes == 15'd0);
  end

`ifndef PROPERTIES_ONLY
  // Invariants
  // Row 21's masks may differ only while the row holds no codes, since a
  // close writes codes and mask together and its codes are never empty. The
  // masks reach rec_delays alone. A close merges with the codes that each
  // delay still owes, and those rows, the row valid flags and the retire
  // flop are the same in both copies. Each is proved with the properties.
  logic row_empty;
  logic row_closing;

  assign row_empty = u_design.g_record[21].codes_q == 15'd0;
  assign row_closing = u_design.close_select[21];

  always_comb begin
    if (started) begin
      delays_apart_when_empty: assert (u_design.g_record[21].delays_q == u_mutant.g_record[21].delays_q || row_empty);
      close_codes_held: assert (!row_closing || u_design.close_codes != 15'd0);
      same_retire: assert (u_design.retire == u_mutant.retire);
    end
  end

  for (genvar row = 0; row < 32; row++) begin : g_same_valid
    always_comb begin
      if (started) begin
        same_valid: assert (u_design.g_record[row].valid_q == u_mutant.g_record[row].valid_q);
      end
    end
  end

  for (genvar symbol = 0; symbol < 16; symbol++) begin : g_same_missing
    always_comb begin
      if (started) begin
        same_missing: assert (u_design.g_missing[symbol].missing_q == u_mutant.g_missing[symbol].missing_q);
      end
    end
  end
`endif

endmodule

// The combiner against a copy whose record mask is free for a row without
// codes. Its only reader of the mask takes it in ROW, and only with codes.
module grake4_survivor_record_reader #(
  parameter int NUM_DELAYS = 4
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
  input  logic [NUM_DELAYS-1:0]    empty_row_delays,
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

  // Copies
  localparam int OUTPUT_BITS = 1 + 1 + 4 + 1 + 8 + 1 + 32 + 1 + 9 + 1 + 1;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] other_outputs;
  logic [NUM_DELAYS-1:0]  other_delays;

  assign other_delays = rec_codes == 15'd0 ? empty_row_delays : rec_delays;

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
    .set_lost       (set_lost),
    .set_lost_total (set_lost_total),
    .rec_parity     (other_outputs[1]),
    .rec_row        (other_outputs[5:2]),
    .rec_codes      (rec_codes),
    .rec_delays     (other_delays),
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

endmodule
