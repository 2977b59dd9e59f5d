// Configuration and status registers of the register map, in the core domain.
// The register port presents one access at a time as a single-cycle acc_valid,
// and we write or read in that cycle. Every register sits behind a clock gate
// enabled by acc_valid or by the status event that changes it, so the block
// clocks these flops only when something happens.
module grake_regs #(
  parameter int NUM_DELAYS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] acc_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] acc_rdata,

  // configuration
  output logic [14:0] code_mask,
  output logic        update_per_window,
  output logic [3:0]  k_cfg,
  output logic [2:0]  m_cfg,
  output logic [3:0]  out_shift,
  output logic [22:0] p_init,
  output logic        restart,

  // status events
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

  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CODE_MASK       = 8'h04;
  localparam logic [7:0] ADDR_CONFIG          = 8'h08;
  localparam logic [7:0] ADDR_P_INIT          = 8'h0C;
  localparam logic [7:0] ADDR_COMMAND         = 8'h10;
  localparam logic [7:0] ADDR_STATUS          = 8'h14;
  localparam logic [7:0] ADDR_DROPPED_SYMBOLS = 8'h18;
  localparam logic [7:0] ADDR_DROPPED_BEATS   = 8'h1C;
  localparam logic [7:0] ADDR_WINDOW_COUNT    = 8'h20;
  localparam logic [7:0] ADDR_UPDATE_COUNT    = 8'h24;
  localparam logic [7:0] ADDR_UPDATE_CYCLES   = 8'h28;
  localparam logic [7:0] ADDR_WEIGHT_LATENCY  = 8'h2C;
  localparam logic [7:0] ADDR_UPDATE_SKIPS    = 8'h30;

  localparam logic [31:0] IDENTITY = {24'h47524B, 8'(NUM_DELAYS)};

  // Write decode
  logic write_access;
  logic write_code_mask;
  logic write_config;
  logic write_p_init;
  logic clear_overrun;
  logic restart_request;

  assign write_access = acc_valid && acc_we;
  assign write_code_mask = write_access && (acc_addr == ADDR_CODE_MASK);
  assign write_config = write_access && (acc_addr == ADDR_CONFIG);
  assign write_p_init = write_access && (acc_addr == ADDR_P_INIT);
  assign clear_overrun = write_access && (acc_addr == ADDR_STATUS) && acc_wdata[0];
  assign restart_request = write_access && (acc_addr == ADDR_COMMAND) && acc_wdata[0];

  // Block clock
  // The enable is the OR of the enables below, each of them a flop, so this
  // gate is open in exactly the cycles in which one of them is. Every gate
  // here is also open while the core is in reset. A simulator that starts
  // with the reset already low sees no reset edge, and the gated flops would
  // then miss their reset values.
  logic regs_clk;

  clock_gate u_regs_gate (
    .clk       (clk),
    .enable    (acc_valid || restart || overrun || sym_drop_valid || beat_drop
                || window_start || update_done || weight_done || update_skip || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  // Configuration registers
  logic config_clk;

  clock_gate u_config_gate (
    .clk       (regs_clk),
    .enable    (acc_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_mask <= 15'h7FFF;
      update_per_window <= 1'b0;
      k_cfg <= 4'd4;
      m_cfg <= 3'd3;
      out_shift <= 4'd8;
      p_init <= 23'h010000;
    end else begin
      if (write_code_mask) begin
        code_mask <= acc_wdata[14:0];
      end
      if (write_config) begin
        update_per_window <= acc_wdata[0];
        k_cfg <= acc_wdata[7:4];
        m_cfg <= acc_wdata[10:8];
        out_shift <= acc_wdata[15:12];
      end
      if (write_p_init) begin
        p_init <= acc_wdata[22:0];
      end
    end
  end

  // Restart pulse and sticky overrun
  // The gate also opens in the cycle after a restart write so that the pulse
  // falls again, and on an overrun, which wins over a clear in the same cycle.
  logic command_clk;
  logic overrun_flag;

  clock_gate u_command_gate (
    .clk       (regs_clk),
    .enable    (acc_valid || restart || overrun || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      restart <= restart_request;
      overrun_flag <= overrun || (overrun_flag && !clear_overrun);
    end
  end

  // Sticky saturation
  // This flop is clocked by clk itself, not by a gate of the register file,
  // because the metal-only ECO builds it from a spare flop on a leaf of the
  // clock tree. A saturated symbol wins over a clear in the same cycle.
  logic saturated_flag;
  logic clear_saturated;

  assign clear_saturated = write_access && (acc_addr == ADDR_STATUS) && acc_wdata[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_flag <= 1'b0;
    end else begin
      saturated_flag <= sym_saturated || (saturated_flag && !clear_saturated);
    end
  end

  // Dropped symbols, saturating
  logic        dropped_symbols_clk;
  logic [15:0] dropped_symbols;
  logic [16:0] dropped_symbols_sum;

  clock_gate u_dropped_symbols_gate (
    .clk       (regs_clk),
    .enable    (sym_drop_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (dropped_symbols_clk)
  );

  assign dropped_symbols_sum = {1'b0, dropped_symbols} + {8'd0, sym_drop_count};

  always_ff @(posedge dropped_symbols_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_symbols <= '0;
    end else if (dropped_symbols_sum[16]) begin
      dropped_symbols <= 16'hFFFF;
    end else begin
      dropped_symbols <= dropped_symbols_sum[15:0];
    end
  end

  // Dropped beats, saturating
  logic        dropped_beats_clk;
  logic [15:0] dropped_beats;

  clock_gate u_dropped_beats_gate (
    .clk       (regs_clk),
    .enable    (beat_drop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (dropped_beats_clk)
  );

  always_ff @(posedge dropped_beats_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_beats <= '0;
    end else if (dropped_beats != 16'hFFFF) begin
      dropped_beats <= dropped_beats + 16'd1;
    end
  end

  // Window count, wrapping
  logic        window_count_clk;
  logic [15:0] window_count;

  clock_gate u_window_count_gate (
    .clk       (regs_clk),
    .enable    (window_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_count_clk)
  );

  always_ff @(posedge window_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + 16'd1;
    end
  end

  // Update count and length of the last update
  logic        update_clk;
  logic [15:0] update_count;
  logic [9:0]  last_update_cycles;

  clock_gate u_update_gate (
    .clk       (regs_clk),
    .enable    (update_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
      last_update_cycles <= '0;
    end else begin
      update_count <= update_count + 16'd1;
      last_update_cycles <= update_cycles;
    end
  end

  // Latency of the last weight set
  logic        weight_clk;
  logic [13:0] last_weight_latency;

  clock_gate u_weight_gate (
    .clk       (regs_clk),
    .enable    (weight_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_weight_latency <= '0;
    end else begin
      last_weight_latency <= weight_latency;
    end
  end

  // Skipped updates, saturating
  logic        update_skips_clk;
  logic [15:0] update_skips;

  clock_gate u_update_skips_gate (
    .clk       (regs_clk),
    .enable    (update_skip || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (update_skips_clk)
  );

  always_ff @(posedge update_skips_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_skips <= '0;
    end else if (update_skips != 16'hFFFF) begin
      update_skips <= update_skips + 16'd1;
    end
  end

  // Read mux
  always_comb begin
    case (acc_addr)
      ADDR_ID:              acc_rdata = IDENTITY;
      ADDR_CODE_MASK:       acc_rdata = {17'd0, code_mask};
      ADDR_CONFIG:          acc_rdata = {16'd0, out_shift, 1'b0, m_cfg, k_cfg, 3'd0, update_per_window};
      ADDR_P_INIT:          acc_rdata = {9'd0, p_init};
      ADDR_STATUS:          acc_rdata = {28'd0, saturated_flag, init_busy, rls_busy, overrun_flag};
      ADDR_DROPPED_SYMBOLS: acc_rdata = {16'd0, dropped_symbols};
      ADDR_DROPPED_BEATS:   acc_rdata = {16'd0, dropped_beats};
      ADDR_WINDOW_COUNT:    acc_rdata = {16'd0, window_count};
      ADDR_UPDATE_COUNT:    acc_rdata = {16'd0, update_count};
      ADDR_UPDATE_CYCLES:   acc_rdata = {22'd0, last_update_cycles};
      ADDR_WEIGHT_LATENCY:  acc_rdata = {18'd0, last_weight_latency};
      ADDR_UPDATE_SKIPS:    acc_rdata = {16'd0, update_skips};
      default:              acc_rdata = 32'd0;
    endcase
  end

endmodule
