// Restoring division q = floor(2^30 / divisor), one quotient bit a cycle.
// The partial remainder starts at 2^12, below every divisor the engine can
// give, and each of the 18 steps doubles it and subtracts the divisor where it
// fits. The quotient is complete, and done pulses, 18 cycles after start.
module grake_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [17:0] divisor,
  output logic        done,
  output logic [17:0] quotient
);

  logic        running;
  logic [4:0]  steps_left;
  logic [17:0] divisor_held;
  logic [17:0] remainder;
  logic [18:0] doubled;
  logic        fits;

  assign doubled = {remainder, 1'b0};
  assign fits = doubled >= {1'b0, divisor_held};

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= running && (steps_left == 5'd1);
      if (start) begin
        running <= 1'b1;
        steps_left <= 5'd18;
      end else if (running) begin
        steps_left <= steps_left - 5'd1;
        if (steps_left == 5'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Remainder and quotient
  logic step_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (start || running),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder <= 18'd4096;
      quotient <= '0;
    end else begin
      if (fits) begin
        remainder <= 18'(doubled - {1'b0, divisor_held});
      end else begin
        remainder <= doubled[17:0];
      end
      quotient <= {quotient[16:0], fits};
    end
  end

endmodule
