// Matrix SRAM macro with its request and capture registers
module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] held_data,
  output logic [47:0] read_data
);

  // Request registers
  // They drive the macro pins directly, because the macro's input hold time
  // is long and a register next to it is the only driver that can meet it.
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address_held;
  logic [47:0] data_held;
  logic        read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      memory_enable <= read || write;
      write_enable <= write;
      read_enable <= read && !write;
      read_done <= memory_enable && read_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= '0;
    end else if (read || write) begin
      address_held <= address;
    end
  end

  // The write data register has a gate of its own, since the engine's clock
  // runs through every read cycle as well.
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_held <= '0;
    end else begin
      data_held <= write_data;
    end
  end

  assign held_data = data_held;

  // Macro
  logic [47:0] macro_data;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address_held),
    .A_DIN       (data_held),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Capture register
  // The output has most of the cycle used by the macro's access time, so the
  // register takes A_DOUT with nothing in front of it and is clocked only in
  // the cycle after a read.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
