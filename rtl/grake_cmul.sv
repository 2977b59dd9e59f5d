// Complex multiplier of an X_WIDTH-bit (24 by default) by an 18-bit operand,
// x * y or conj(x) * y.
// We form (a + jb)(c + jd) from three real products, ac, bd and (a + b)(c + d),
// after folding the conjugate into b. Each product is split on the short
// operand into a low and a high half, registered in the first stage, and the
// halves are summed into the real and imaginary parts in the second stage.
// With HALF_PRODUCTS = 0 the first stage always registers the three whole
// products instead, which is fewer bits but a deeper stage. With OUT_REGISTER = 0
// the second stage has no register of its own, and the user adds its sums in
// the same cycle as its own next step. With STAGE_REGISTER = 0 the half
// products are not registered either, and the product is a two-cycle path from
// the operand registers (see below).
module grake_cmul #(
  parameter int X_WIDTH        = 24,
  parameter int TAG_WIDTH      = 8,
  parameter bit OUT_REGISTER   = 1'b1,
  parameter bit STAGE_REGISTER = 1'b1,
  parameter bit HALF_PRODUCTS  = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_conj,
  input  logic signed [X_WIDTH-1:0]  in_x_i,
  input  logic signed [X_WIDTH-1:0]  in_x_q,
  input  logic signed [17:0]   in_y_i,
  input  logic signed [17:0]   in_y_q,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [X_WIDTH+18:0] out_i,
  output logic signed [X_WIDTH+18:0] out_q
);

  // Operand preparation
  // The sign of b is applied here, one bit wider than x, because the most
  // negative value of x has no negation of its own width.
  localparam int B_WIDTH = X_WIDTH + 1;
  localparam int PRODUCT_WIDTH = X_WIDTH + 9;
  localparam int OUT_WIDTH = X_WIDTH + 19;

  logic signed [B_WIDTH-1:0] x_q_signed;
  logic signed [B_WIDTH-1:0] x_sum;
  logic signed [18:0]   y_sum;

  always_comb begin
    if (in_conj) begin
      x_q_signed = -B_WIDTH'(in_x_q);
    end else begin
      x_q_signed = B_WIDTH'(in_x_q);
    end
    x_sum = B_WIDTH'(in_x_i) + x_q_signed;
    y_sum = 19'(in_y_i) + 19'(in_y_q);
  end

  // Operand registers
  logic                   operand_valid;
  logic [TAG_WIDTH-1:0]   operand_tag;
  logic signed [X_WIDTH-1:0] operand_a;
  logic signed [B_WIDTH-1:0]      operand_b;
  logic signed [17:0]        operand_c;
  logic signed [17:0]        operand_d;
  logic signed [B_WIDTH-1:0]      operand_ab;
  logic signed [18:0]        operand_cd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_tag <= in_tag;
    operand_a <= in_x_i;
    operand_b <= x_q_signed;
    operand_c <= in_y_i;
    operand_d <= in_y_q;
    operand_ab <= x_sum;
    operand_cd <= y_sum;
  end

  // First stage
  logic                   stage_valid;
  logic [TAG_WIDTH-1:0]   stage_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= operand_valid;
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag <= operand_tag;
  end

  logic signed [OUT_WIDTH-1:0] real_sum;
  logic signed [OUT_WIDTH-1:0] imag_sum;

  if (HALF_PRODUCTS) begin : g_half_products
    logic signed [9:0]  c_low;
    logic signed [8:0]  c_high;
    logic signed [9:0]  d_low;
    logic signed [8:0]  d_high;
    logic signed [9:0]  cd_low;
    logic signed [9:0]  cd_high;

    assign c_low = {1'b0, operand_c[8:0]};
    assign c_high = operand_c[17:9];
    assign d_low = {1'b0, operand_d[8:0]};
    assign d_high = operand_d[17:9];
    assign cd_low = {1'b0, operand_cd[8:0]};
    assign cd_high = operand_cd[18:9];

    logic signed [PRODUCT_WIDTH-1:0]   ac_low;
    logic signed [PRODUCT_WIDTH-1:0]   ac_high;
    logic signed [PRODUCT_WIDTH-1:0]   bd_low;
    logic signed [PRODUCT_WIDTH-1:0]   bd_high;
    logic signed [PRODUCT_WIDTH:0]     k_low;
    logic signed [PRODUCT_WIDTH+1:0]   k_high;

    if (STAGE_REGISTER) begin : g_stage_register
      always_ff @(posedge stage_clk) begin
        ac_low <= PRODUCT_WIDTH'(operand_a) * PRODUCT_WIDTH'(c_low);
        ac_high <= PRODUCT_WIDTH'(operand_a) * PRODUCT_WIDTH'(c_high);
        bd_low <= PRODUCT_WIDTH'(operand_b) * PRODUCT_WIDTH'(d_low);
        bd_high <= PRODUCT_WIDTH'(operand_b) * PRODUCT_WIDTH'(d_high);
        k_low <= (PRODUCT_WIDTH+1)'(operand_ab) * (PRODUCT_WIDTH+1)'(cd_low);
        k_high <= (PRODUCT_WIDTH+2)'(operand_ab) * (PRODUCT_WIDTH+2)'(cd_high);
      end
    end else begin : g_two_cycle_product
      // Timing exception: the constraints give the paths from the operand
      // registers two cycles. That holds only while the operands never load in
      // two cycles running, so a simulation stops on any such load.
      assign ac_low = PRODUCT_WIDTH'(operand_a) * PRODUCT_WIDTH'(c_low);
      assign ac_high = PRODUCT_WIDTH'(operand_a) * PRODUCT_WIDTH'(c_high);
      assign bd_low = PRODUCT_WIDTH'(operand_b) * PRODUCT_WIDTH'(d_low);
      assign bd_high = PRODUCT_WIDTH'(operand_b) * PRODUCT_WIDTH'(d_high);
      assign k_low = (PRODUCT_WIDTH+1)'(operand_ab) * (PRODUCT_WIDTH+1)'(cd_low);
      assign k_high = (PRODUCT_WIDTH+2)'(operand_ab) * (PRODUCT_WIDTH+2)'(cd_high);

`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (in_valid && operand_valid) begin
          $error("grake_cmul: operands loaded in two cycles running under a two-cycle product");
        end
      end
`endif
    end

    // Second stage: real = ac - bd, imaginary = (a + b)(c + d) - ac - bd
    // Each part is one flat sum of the halves. The sums wrap at the output
    // width, which is exact because every result fits it.
    always_comb begin
      real_sum = (OUT_WIDTH'(ac_high) <<< 9) + OUT_WIDTH'(ac_low) - (OUT_WIDTH'(bd_high) <<< 9) - OUT_WIDTH'(bd_low);
      imag_sum = (OUT_WIDTH'(k_high) <<< 9) + OUT_WIDTH'(k_low) - (OUT_WIDTH'(ac_high) <<< 9) - OUT_WIDTH'(ac_low) - (OUT_WIDTH'(bd_high) <<< 9) - OUT_WIDTH'(bd_low);
    end
  end else begin : g_whole_products
    // ac and bd take 42 bits whatever the operands. The Gauss product can reach
    // 2^42, but only its low OUT_WIDTH bits are kept, because the imaginary part
    // wraps at that width and fits it.
    logic signed [OUT_WIDTH-2:0] ac_product;
    logic signed [OUT_WIDTH-2:0] bd_product;
    logic signed [OUT_WIDTH-1:0] k_product;

    always_ff @(posedge stage_clk) begin
      ac_product <= (OUT_WIDTH-1)'(operand_a) * (OUT_WIDTH-1)'(operand_c);
      bd_product <= (OUT_WIDTH-1)'(operand_b) * (OUT_WIDTH-1)'(operand_d);
      k_product <= OUT_WIDTH'(operand_ab) * OUT_WIDTH'(operand_cd);
    end

    // Second stage
    always_comb begin
      real_sum = OUT_WIDTH'(ac_product) - OUT_WIDTH'(bd_product);
      imag_sum = k_product - OUT_WIDTH'(ac_product) - OUT_WIDTH'(bd_product);
    end
  end

  if (OUT_REGISTER) begin : g_out_register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= stage_valid;
      end
    end

    logic out_clk;

    clock_gate u_out_gate (
      .clk       (clk),
      .enable    (stage_valid),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_tag <= stage_tag;
      out_i <= real_sum;
      out_q <= imag_sum;
    end
  end else begin : g_out_direct
    assign out_valid = stage_valid;
    assign out_tag = stage_tag;
    assign out_i = real_sum;
    assign out_q = imag_sum;
  end

endmodule
