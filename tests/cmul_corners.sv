// Complex multiplier forms of the three lanes against exact products, at the operand corners
`timescale 1ns / 1ps

module cmul_corners;

  localparam real CLK_PERIOD_NS = 7.234;
  localparam int RANDOM_PRODUCTS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  // Operands, shared by the three lanes
  logic                in_valid;
  logic                in_conj;
  logic signed [23:0]  in_x_i;
  logic signed [23:0]  in_x_q;
  logic signed [17:0]  in_y_i;
  logic signed [17:0]  in_y_q;
  logic [15:0]         in_tag;

  // g lane: whole products, sums without an output register
  logic                g_valid;
  logic [15:0]         g_tag;
  logic signed [42:0]  g_i;
  logic signed [42:0]  g_q;

  grake_cmul #(
    .X_WIDTH       (24),
    .TAG_WIDTH     (16),
    .OUT_REGISTER  (1'b0),
    .HALF_PRODUCTS (1'b0)
  ) u_g_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_conj   (in_conj),
    .in_x_i    (in_x_i),
    .in_x_q    (in_x_q),
    .in_y_i    (in_y_i),
    .in_y_q    (in_y_q),
    .in_tag    (in_tag),
    .out_valid (g_valid),
    .out_tag   (g_tag),
    .out_i     (g_i),
    .out_q     (g_q)
  );

  // Weight lane: half products and an output register
  logic                w_valid;
  logic [15:0]         w_tag;
  logic signed [42:0]  w_i;
  logic signed [42:0]  w_q;

  grake_cmul #(
    .X_WIDTH   (24),
    .TAG_WIDTH (16)
  ) u_weight_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_conj   (in_conj),
    .in_x_i    (in_x_i),
    .in_x_q    (in_x_q),
    .in_y_i    (in_y_i),
    .in_y_q    (in_y_q),
    .in_tag    (in_tag),
    .out_valid (w_valid),
    .out_tag   (w_tag),
    .out_i     (w_i),
    .out_q     (w_q)
  );

  // Update lane: 18-bit x, two-cycle product, so it takes every other operand
  logic                u_in_valid;
  logic                u_valid;
  logic [15:0]         u_tag;
  logic signed [36:0]  u_i;
  logic signed [36:0]  u_q;
  logic                phase;

  assign u_in_valid = in_valid && phase;

  grake_cmul #(
    .X_WIDTH        (18),
    .TAG_WIDTH      (16),
    .OUT_REGISTER   (1'b0),
    .STAGE_REGISTER (1'b0)
  ) u_update_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (u_in_valid),
    .in_conj   (in_conj),
    .in_x_i    (in_x_i[17:0]),
    .in_x_q    (in_x_q[17:0]),
    .in_y_i    (in_y_i),
    .in_y_q    (in_y_q),
    .in_tag    (in_tag),
    .out_valid (u_valid),
    .out_tag   (u_tag),
    .out_i     (u_i),
    .out_q     (u_q)
  );

  // Exact products of every operand set, by tag
  longint expect_i [0:65535];
  longint expect_q [0:65535];
  longint expect_short_i [0:65535];
  longint expect_short_q [0:65535];

  function automatic void exact(input logic conj, input longint xi, input longint xq, input longint yi,
                                input longint yq, output longint re, output longint im);
    longint b;
    b = conj ? -xq : xq;
    re = xi * yi - b * yq;
    im = xi * yq + b * yi;
  endfunction

  int checked_g = 0;
  int checked_w = 0;
  int checked_u = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (g_valid) begin
      checked_g++;
      if (longint'(g_i) != expect_i[g_tag] || longint'(g_q) != expect_q[g_tag]) begin
        errors++;
        if (errors <= 10)
          $display("cmul_corners: g lane tag %0d gives %0d %0d, exact %0d %0d", g_tag, g_i, g_q,
                   expect_i[g_tag], expect_q[g_tag]);
      end
    end
    if (w_valid) begin
      checked_w++;
      if (longint'(w_i) != expect_i[w_tag] || longint'(w_q) != expect_q[w_tag]) begin
        errors++;
        if (errors <= 10)
          $display("cmul_corners: weight lane tag %0d gives %0d %0d, exact %0d %0d", w_tag, w_i, w_q,
                   expect_i[w_tag], expect_q[w_tag]);
      end
    end
    if (u_valid) begin
      checked_u++;
      if (longint'(u_i) != expect_short_i[u_tag] || longint'(u_q) != expect_short_q[u_tag]) begin
        errors++;
        if (errors <= 10)
          $display("cmul_corners: update lane tag %0d gives %0d %0d, exact %0d %0d", u_tag, u_i, u_q,
                   expect_short_i[u_tag], expect_short_q[u_tag]);
      end
    end
  end

  // One operand set a cycle
  int count = 0;

  task automatic apply(input logic conj, input longint xi, input longint xq, input longint yi, input longint yq);
    longint re;
    longint im;
    exact(conj, xi, xq, yi, yq, re, im);
    expect_i[count] = re;
    expect_q[count] = im;
    exact(conj, longint'(signed'(18'(xi))), longint'(signed'(18'(xq))), yi, yq, re, im);
    expect_short_i[count] = re;
    expect_short_q[count] = im;
    @(negedge clk);
    in_valid = 1'b1;
    in_conj = conj;
    in_x_i = 24'(xi);
    in_x_q = 24'(xq);
    in_y_i = 18'(yi);
    in_y_q = 18'(yq);
    in_tag = 16'(count);
    count++;
  endtask

  // Each part at its most negative, next to it, around zero and at its most positive
  longint x_corners [6] = '{-(1 << 23), -(1 << 23) + 1, -1, 0, 1, (1 << 23) - 1};
  longint y_corners [6] = '{-(1 << 17), -(1 << 17) + 1, -1, 0, 1, (1 << 17) - 1};

  always @(negedge clk) phase <= rst_n ? !phase : 1'b0;

  initial begin
    in_valid = 1'b0;
    in_conj = 1'b0;
    in_x_i = '0;
    in_x_q = '0;
    in_y_i = '0;
    in_y_q = '0;
    in_tag = '0;
    phase = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int conj = 0; conj < 2; conj++)
      foreach (x_corners[a])
        foreach (x_corners[b])
          foreach (y_corners[c])
            foreach (y_corners[d])
              apply(1'(conj), x_corners[a], x_corners[b], y_corners[c], y_corners[d]);
    repeat (RANDOM_PRODUCTS)
      apply(1'($urandom), longint'($signed(24'($urandom))), longint'($signed(24'($urandom))),
            longint'($signed(18'($urandom))), longint'($signed(18'($urandom))));

    @(negedge clk);
    in_valid = 1'b0;
    repeat (5) @(negedge clk);

    if (errors == 0 && checked_g == count && checked_w == count && checked_u >= count / 2 - 1)
      $display("cmul_corners: PASS %0d operand sets, %0d on the update lane", count, checked_u);
    else
      $display("cmul_corners: FAIL %0d errors, %0d g, %0d weight and %0d update products checked of %0d",
               errors, checked_g, checked_w, checked_u, count);
    $finish;
  end

endmodule
