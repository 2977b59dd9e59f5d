// Proof of STATUS.SATURATED on grake_regs
module saturated_flag_proof #(
  parameter int NUM_DELAYS = 6
) (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  input  logic        beat_drop,
  input  logic        window_start,
  input  logic        update_skip,
  input  logic        update_done,
  input  logic [9:0]  update_cycles,
  input  logic        rls_busy,
  input  logic        init_busy,
  input  logic        weight_done,
  input  logic [13:0] weight_latency,
  input  logic        sym_drop_valid,
  input  logic [8:0]  sym_drop_count,
  input  logic        overrun,
  input  logic        sym_saturated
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

  logic [31:0] acc_rdata;

  grake_regs #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .code_mask         (),
    .update_per_window (),
    .k_cfg             (),
    .m_cfg             (),
    .out_shift         (),
    .p_init            (),
    .restart           (),
    .beat_drop         (beat_drop),
    .window_start      (window_start),
    .update_skip       (update_skip),
    .update_done       (update_done),
    .update_cycles     (update_cycles),
    .rls_busy          (rls_busy),
    .init_busy         (init_busy),
    .weight_done       (weight_done),
    .weight_latency    (weight_latency),
    .sym_drop_valid    (sym_drop_valid),
    .sym_drop_count    (sym_drop_count),
    .overrun           (overrun),
    .sym_saturated     (sym_saturated)
  );

  // Environment
  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
  end

  // The bit and its events
  // The clear is decoded here from the register map, not taken from the RTL.
  // A flop on clk takes the values of the step before its rising edge.
  localparam logic [7:0] ADDR_STATUS = 8'h14;

  logic flag;
  logic clear;
  logic flag_before = 1'b0;
  logic set_before = 1'b0;
  logic clear_before = 1'b0;
  logic rst_n_before = 1'b0;

  assign flag = u_regs.saturated_flag;
  assign clear = acc_valid && acc_we && acc_addr == ADDR_STATUS && acc_wdata[3];

  always_ff @(posedge global_clock) begin
    flag_before <= flag;
    set_before <= sym_saturated;
    clear_before <= clear;
    rst_n_before <= rst_n;
  end

  // Properties
  always_comb begin
    reset_clears: assert (rst_n || !flag);
    read_back: assert (acc_addr != ADDR_STATUS || acc_rdata[3] == flag);
    if (started && rst_n && !clk) begin
      held_between_edges: assert (flag == flag_before);
    end
    if (started && rst_n && rst_n_before && clk) begin
      set_on_symbol: assert (!set_before || flag);
      set_wins_over_clear: assert (!(set_before && clear_before) || flag);
      cleared_by_write: assert (!(clear_before && !set_before) || !flag);
      held_otherwise: assert (set_before || clear_before || flag == flag_before);
    end
  end

  always_comb begin
    set_over_clear_reached: cover (started && rst_n_before && clk && set_before && clear_before && flag_before);
    clear_reached: cover (started && rst_n_before && clk && clear_before && flag_before && !flag);
  end

endmodule
