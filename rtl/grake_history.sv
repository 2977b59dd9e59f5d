// History banks, one single-port macro for each delay. A finger write always
// goes ahead, and a combiner read asked for in the same cycle is not granted,
// so the combiner asks again. Every macro input comes from a register beside
// the macro and every output bit goes straight into a capture register, because
// the macro's clock-to-output leaves only about 1.1 ns of the cycle. Read data
// is valid three cycles after the grant and stays until the next read.
module grake_history #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // finger writes
  input  logic                     wr_en,
  input  logic [2:0]               wr_bank,
  input  logic [7:0]               wr_addr,
  input  logic                     wr_half,
  input  logic [31:0]              wr_data,

  // combiner reads
  input  logic                     rd_req,
  input  logic [7:0]               rd_addr,
  output logic                     rd_grant,
  output logic                     rd_valid,
  output logic [NUM_DELAYS*64-1:0] rd_data
);

  assign rd_grant = rd_req && !wr_en;

  // Read pipeline
  logic control_clk;
  logic read_issued;
  logic read_capture;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rd_req || read_issued || read_capture || rd_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_capture <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= rd_grant;
      read_capture <= read_issued;
      rd_valid <= read_capture;
    end
  end

  // Banks
  for (genvar bank = 0; bank < NUM_DELAYS; bank++) begin : g_bank
    logic        bank_clk;
    logic        capture_clk;
    logic        write_here;
    logic        access;
    logic        enable_q;
    logic        write_q;
    logic        read_q;
    logic [7:0]  address_q;
    logic [31:0] data_q;
    logic        mask_high_q;
    logic        mask_low_q;
    logic [63:0] dout;
    logic [63:0] capture_q;

    assign write_here = wr_en && (wr_bank == 3'(bank));
    assign access = write_here || rd_grant;

    // The macro runs on the same gated clock as its input registers, so the
    // gate stays on for the cycle after an access to let the macro see it.
    clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (wr_en || rd_req || enable_q),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        enable_q <= access;
        write_q <= write_here;
        read_q <= rd_grant;
      end
    end

    always_ff @(posedge bank_clk) begin
      if (access) begin
        address_q <= write_here ? wr_addr : rd_addr;
      end
      if (write_here) begin
        data_q <= wr_data;
        mask_high_q <= wr_half;
        mask_low_q <= !wr_half;
      end
    end

    // Word is {odd code, even code}, each half written alone through the mask
    sram_256x64 u_bank (
      .clk  (bank_clk),
      .men  (enable_q),
      .wen  (write_q),
      .ren  (read_q),
      .addr (address_q),
      .din  ({data_q, data_q}),
      .bm   ({{32{mask_high_q}}, {32{mask_low_q}}}),
      .dout (dout)
    );

    // Capture
    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_capture),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= dout;
    end

    assign rd_data[bank*64 +: 64] = capture_q;
  end

endmodule
