// Proof that the combiner never pushes a marker and a symbol in one cycle
module marker_apart_proof #(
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

  grake_combiner #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .set_valid      (set_valid),
    .set_w          (set_w),
    .set_desc       (set_desc),
    .set_lost       (set_lost),
    .set_lost_total (set_lost_total),
    .rec_codes      (rec_codes),
    .rec_delays     (rec_delays),
    .rec_count      (rec_count),
    .win_lost       (win_lost),
    .win_lost_total (win_lost_total),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .sym_ready      (sym_ready)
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
    marker_apart: assert (!(u_combiner.c_done && u_combiner.marker_push));
  end

endmodule
