// Four-phase register port on clk_cfg, carried into the core as a level.
// We capture the host's write flag, address and data one cycle after cfg_req
// and then raise a request level that the core synchronizes. The core does the
// access on a single-cycle acc_valid, holds the read data in a register and
// raises its acknowledge level, which comes back through a synchronizer and
// qualifies the sampling of that read data on the clk_cfg side.
module grake_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_cfg_n,
  input  logic        scan_en,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  logic        load_request;
  logic        request_level;
  logic        ack_synced;
  logic        request_synced;
  logic        core_ack;
  logic [31:0] core_rdata;

  // Handshake on clk_cfg
  // The request level drops as soon as the acknowledge is seen, so the core
  // finishes its side without waiting for the host. A new request is taken
  // only while the synchronized acknowledge is low.
  logic port_idle;
  logic ack_taken;

  assign port_idle = !load_request && !request_level && !cfg_ack;
  assign ack_taken = request_level && ack_synced;

  // The core reset, released on clk_cfg, also clears the request side. An
  // access that it cuts is then taken again after the release, and a 1 that
  // is still on its way through the acknowledge synchronizer finds no request.
  logic request_rst_n;

  assign request_rst_n = rst_cfg_n && rst_core_cfg_n;

  always_ff @(posedge clk_cfg or negedge request_rst_n) begin
    if (!request_rst_n) begin
      load_request <= 1'b0;
      request_level <= 1'b0;
    end else begin
      load_request <= port_idle && cfg_req && !ack_synced;
      request_level <= load_request || (request_level && !ack_synced);
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_taken || (cfg_ack && (cfg_req || ack_synced));
    end
  end

  // Request holding registers
  // No reset here on purpose: rst_cfg_n must not disturb an access that the
  // core has already seen.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk_cfg),
    .enable    (load_request),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    acc_we <= cfg_we;
    acc_addr <= cfg_addr;
    acc_wdata <= cfg_wdata;
  end

  // Acknowledge into clk_cfg
  // The synchronizer resets to 1, so that after rst_cfg_n the port waits until
  // it has really seen the core's acknowledge low before it takes a request.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // Read data into clk_cfg
  // Sampled once, at the edge that raises cfg_ack, so cfg_rdata keeps the
  // value while cfg_ack is high, also through a core reset. The gate stays
  // open in reset, so that a simulator that starts in reset still loads the
  // reset value.
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk       (clk_cfg),
    .enable    (ack_taken || !rst_cfg_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= core_rdata;
    end
  end

  // Request into the core
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // Core access and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      acc_valid <= request_synced && !core_ack && !acc_valid;
      core_ack <= acc_valid || (core_ack && request_synced);
    end
  end

  // Core read data register
  // No reset here, so that rst_n can't change the data under an edge that
  // samples it on clk_cfg. Only an access loads it.
  logic core_rdata_clk;

  clock_gate u_core_rdata_gate (
    .clk       (clk),
    .enable    (acc_valid),
    .scan_en   (scan_en),
    .gated_clk (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= acc_rdata;
  end

endmodule
