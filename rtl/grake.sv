// Burin-GRAKE two-antenna G-RAKE combiner, top level
module grake #(
  parameter int NUM_DELAYS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // finger stream
  input  logic        fin_valid,
  output logic        fin_ready,
  input  logic [47:0] fin_data,

  // soft-symbol stream
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,

  // register port
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int FINGERS = 2 * NUM_DELAYS;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_cfg_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .async_rst_n (rst_cfg_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_rst_n)
  );

  // rst_n on clk_cfg, for the register port's request side
  reset_sync u_core_cfg_reset (
    .clk         (clk_cfg),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_cfg_rst_n)
  );

  // Configuration
  logic [14:0] code_mask;
  logic        update_per_window;
  logic [3:0]  k_cfg;
  logic [2:0]  m_cfg;
  logic [3:0]  out_shift;
  logic [22:0] p_init;
  logic        restart;

  // Status events
  logic        beat_drop;
  logic        window_start;
  logic        update_skip;
  logic        update_done;
  logic [9:0]  update_cycles;
  logic        rls_busy;
  logic        init_busy;
  logic        weight_done;
  logic [13:0] weight_latency;
  logic        sym_drop_valid;
  logic [8:0]  sym_drop_count;
  logic        overrun;
  logic        sym_saturated;

  // Register access
  logic        acc_valid;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  // History write and read
  logic                     wr_en;
  logic [2:0]               wr_bank;
  logic [7:0]               wr_addr;
  logic                     wr_half;
  logic [31:0]              wr_data;
  logic                     rd_req;
  logic [7:0]               rd_addr;
  logic                     rd_grant;
  logic                     rd_valid;
  logic [NUM_DELAYS*64-1:0] rd_data;

  // Pilots and slot closes
  logic        pilot_valid;
  logic [2:0]  pilot_delay;
  logic [31:0] pilot_data;
  logic        slot_close;
  logic        slot_final;
  logic [29:0] win_desc;

  // Window record
  logic                  rec_parity;
  logic [3:0]            rec_row;
  logic [14:0]           rec_codes;
  logic [NUM_DELAYS-1:0] rec_delays;
  logic [15:0]           rec_count;
  logic                  win_lost;
  logic [8:0]            win_lost_total;

  // Impairment vector and channel snapshot
  logic                   vec_valid;
  logic [FINGERS*36-1:0]  vec_u;
  logic                   vec_final;
  logic [29:0]            vec_desc;
  logic                   vec_take;
  logic [FINGERS*36-1:0]  h_snap;
  logic                   vector_lost;
  logic [8:0]             vector_lost_total;

  // Matrix words written by an update
  logic        upd_start;
  logic        upd_final;
  logic [29:0] upd_desc;
  logic        pw_valid;
  logic [3:0]  pw_i;
  logic [3:0]  pw_j;
  logic [47:0] pw_data;
  logic        upd_end;

  // Weight sets
  logic                   set_valid;
  logic [FINGERS*36-1:0]  set_w;
  logic [29:0]            set_desc;
  logic                   set_take;
  logic                   set_lost;
  logic [8:0]             set_lost_total;

  // A window loses its weight set when the pending set is replaced, or when
  // its waiting final vector is. Both can come in one cycle, so the totals
  // are added, at most 2 x 240.
  logic                   window_set_lost;
  logic [8:0]             window_set_lost_total;

  assign window_set_lost = set_lost || vector_lost;
  assign window_set_lost_total = (set_lost ? set_lost_total : 9'd0) + (vector_lost ? vector_lost_total : 9'd0);

  // The weight unit measures latency from the close that ends a window,
  // and hands the count on when the engine takes that window's vector
  logic final_close;
  logic final_take;

  assign final_close = slot_close && slot_final;
  assign final_take = vec_take && vec_final;

  grake_input #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fin_valid      (fin_valid),
    .fin_ready      (fin_ready),
    .fin_data       (fin_data),
    .code_mask      (code_mask),
    .out_shift      (out_shift),
    .wr_en          (wr_en),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_half        (wr_half),
    .wr_data        (wr_data),
    .pilot_valid    (pilot_valid),
    .pilot_delay    (pilot_delay),
    .pilot_data     (pilot_data),
    .slot_close     (slot_close),
    .slot_final     (slot_final),
    .win_desc       (win_desc),
    .rec_parity     (rec_parity),
    .rec_row        (rec_row),
    .rec_codes      (rec_codes),
    .rec_delays     (rec_delays),
    .rec_count      (rec_count),
    .win_lost       (win_lost),
    .win_lost_total (win_lost_total),
    .beat_drop      (beat_drop),
    .window_start   (window_start)
  );

  grake_history #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_history (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_half  (wr_half),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_grant (rd_grant),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  grake_estimator #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_estimator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .m_cfg             (m_cfg),
    .update_per_window (update_per_window),
    .pilot_valid       (pilot_valid),
    .pilot_delay       (pilot_delay),
    .pilot_data        (pilot_data),
    .slot_close        (slot_close),
    .slot_final        (slot_final),
    .win_desc          (win_desc),
    .vec_valid         (vec_valid),
    .vec_u             (vec_u),
    .vec_final         (vec_final),
    .vec_desc          (vec_desc),
    .vec_take          (vec_take),
    .h_snap            (h_snap),
    .vector_lost       (vector_lost),
    .vector_lost_total (vector_lost_total),
    .update_skip       (update_skip)
  );

  grake_rls #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_rls (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .k_cfg         (k_cfg),
    .p_init        (p_init),
    .restart       (restart),
    .vec_valid     (vec_valid),
    .vec_u         (vec_u),
    .vec_final     (vec_final),
    .vec_desc      (vec_desc),
    .vec_take      (vec_take),
    .upd_start     (upd_start),
    .upd_final     (upd_final),
    .upd_desc      (upd_desc),
    .pw_valid      (pw_valid),
    .pw_i          (pw_i),
    .pw_j          (pw_j),
    .pw_data       (pw_data),
    .upd_end       (upd_end),
    .update_done   (update_done),
    .update_cycles (update_cycles),
    .rls_busy      (rls_busy),
    .init_busy     (init_busy)
  );

  grake_weight #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_weight (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .final_close    (final_close),
    .final_take     (final_take),
    .upd_start      (upd_start),
    .upd_final      (upd_final),
    .upd_desc       (upd_desc),
    .pw_valid       (pw_valid),
    .pw_i           (pw_i),
    .pw_j           (pw_j),
    .pw_data        (pw_data),
    .upd_end        (upd_end),
    .h_snap         (h_snap),
    .set_valid      (set_valid),
    .set_w          (set_w),
    .set_desc       (set_desc),
    .set_take       (set_take),
    .set_lost       (set_lost),
    .set_lost_total (set_lost_total),
    .weight_done    (weight_done),
    .weight_latency (weight_latency)
  );

  grake_combiner #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .set_valid      (set_valid),
    .set_w          (set_w),
    .set_desc       (set_desc),
    .set_take       (set_take),
    .set_lost       (window_set_lost),
    .set_lost_total (window_set_lost_total),
    .win_lost       (win_lost),
    .win_lost_total (win_lost_total),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rec_parity     (rec_parity),
    .rec_row        (rec_row),
    .rec_codes      (rec_codes),
    .rec_delays     (rec_delays),
    .rec_count      (rec_count),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_data       (sym_data),
    .sym_drop_valid (sym_drop_valid),
    .sym_drop_count (sym_drop_count),
    .overrun        (overrun),
    .sym_saturated  (sym_saturated)
  );

  grake_regs #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .code_mask         (code_mask),
    .update_per_window (update_per_window),
    .k_cfg             (k_cfg),
    .m_cfg             (m_cfg),
    .out_shift         (out_shift),
    .p_init            (p_init),
    .restart           (restart),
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

  grake_cfg_port u_cfg_port (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (cfg_rst_n),
    .rst_core_cfg_n (core_cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata)
  );

endmodule
