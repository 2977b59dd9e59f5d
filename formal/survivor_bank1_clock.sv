// Miter of the history banks against their copy whose bank 1 runs on the
// falling edge of clk, from reset
module survivor_bank1_clock #(
  parameter int NUM_DELAYS = 6
) (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [2:0]  wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic        wr_half,
  input  logic [31:0] wr_data,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr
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

  localparam int OUTPUT_BITS = 2 + NUM_DELAYS * 64;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  grake_history #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_design (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_half  (wr_half),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_grant (design_outputs[0]),
    .rd_valid (design_outputs[1]),
    .rd_data  (design_outputs[OUTPUT_BITS-1:2])
  );

  grake_history_mutant #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_half  (wr_half),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_grant (mutant_outputs[0]),
    .rd_valid (mutant_outputs[1]),
    .rd_data  (mutant_outputs[OUTPUT_BITS-1:2])
  );

  // Environment
  // The inputs come from flops on the rising edge of clk that the core reset
  // clears, and the reset is taken to rise and fall with that edge too. The
  // combiner drops rd_req in the cycle after a grant, which the task spacing
  // proves.
  logic [53:0] inputs;
  logic [53:0] inputs_before = '0;
  logic        rst_n_before = 1'b0;
  logic        granted_before = 1'b0;

  assign inputs = {wr_en, wr_bank, wr_addr, wr_half, wr_data, rd_req, rd_addr};

  always_ff @(posedge global_clock) begin
    inputs_before <= inputs;
    rst_n_before <= rst_n;
    if (clk) begin
      granted_before <= design_outputs[0];
    end
  end

  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
    if (started && !clk) begin
      inputs_on_rising_edge: assume (inputs == inputs_before);
      reset_on_rising_edge: assume (rst_n == rst_n_before);
    end
    if (!rst_n || !rst_n_before) begin
      quiet_in_reset: assume (!wr_en && !rd_req);
    end
    if (clk) begin
      request_dropped_after_grant: assume (!(granted_before && rd_req));
    end
  end

  // Macros
  // The macro model has no contents, and its read data is free. A bank's data
  // moves only at a read edge of its own macro, and a read of the copy returns
  // what the same read returned in the design. That holds for real macros
  // because each bank of the copy makes the same accesses in the same order as
  // the design's, which is checked below: banks other than 1 at the same edges,
  // bank 1 half a cycle ahead.
  for (genvar bank = 0; bank < NUM_DELAYS; bank++) begin : g_bank
    logic        design_clock;
    logic        mutant_clock;
    logic [44:0] design_pins;
    logic [44:0] mutant_pins;
    logic [63:0] design_dout;
    logic [63:0] mutant_dout;
    logic        design_clock_before = 1'b0;
    logic        mutant_clock_before = 1'b0;
    logic [44:0] design_pins_before = '0;
    logic [44:0] mutant_pins_before = '0;
    logic [63:0] design_dout_before = '0;
    logic [63:0] mutant_dout_before = '0;
    logic        design_edge;
    logic        mutant_edge;
    logic        design_access;
    logic        mutant_access;
    logic        design_read;
    logic        mutant_read;

    assign design_clock = u_design.g_bank[bank].bank_clk;
    assign mutant_clock = u_mutant.g_bank[bank].bank_clk;
    assign design_pins = {u_design.g_bank[bank].enable_q, u_design.g_bank[bank].write_q, u_design.g_bank[bank].read_q,
                          u_design.g_bank[bank].address_q, u_design.g_bank[bank].data_q,
                          u_design.g_bank[bank].mask_high_q, u_design.g_bank[bank].mask_low_q};
    assign mutant_pins = {u_mutant.g_bank[bank].enable_q, u_mutant.g_bank[bank].write_q, u_mutant.g_bank[bank].read_q,
                          u_mutant.g_bank[bank].address_q, u_mutant.g_bank[bank].data_q,
                          u_mutant.g_bank[bank].mask_high_q, u_mutant.g_bank[bank].mask_low_q};
    assign design_dout = u_design.g_bank[bank].dout;
    assign mutant_dout = u_mutant.g_bank[bank].dout;

    always_ff @(posedge global_clock) begin
      design_clock_before <= design_clock;
      mutant_clock_before <= mutant_clock;
      design_pins_before <= design_pins;
      mutant_pins_before <= mutant_pins;
      design_dout_before <= design_dout;
      mutant_dout_before <= mutant_dout;
    end

    // A macro takes the pins of the step before its clock rises
    assign design_edge = design_clock && !design_clock_before;
    assign mutant_edge = mutant_clock && !mutant_clock_before;
    assign design_access = design_edge && design_pins_before[44];
    assign mutant_access = mutant_edge && mutant_pins_before[44];
    assign design_read = design_access && design_pins_before[42] && !design_pins_before[43];
    assign mutant_read = mutant_access && mutant_pins_before[42] && !mutant_pins_before[43];

    always_comb begin
      if (started && !design_read) begin
        design_data_held: assume (design_dout == design_dout_before);
      end
      if (started && !mutant_read) begin
        mutant_data_held: assume (mutant_dout == mutant_dout_before);
      end
      no_write_through: assert (!(design_access && design_pins_before[43] && design_pins_before[42]));
    end

    if (bank == 1) begin : g_ahead
      // The copy's access at a falling edge against the design's at the next
      // rising edge
      logic        ahead_access = 1'b0;
      logic [44:0] ahead_pins = '0;

      always_ff @(posedge global_clock) begin
        if (!clk) begin
          ahead_access <= mutant_access;
          ahead_pins <= mutant_pins_before;
        end
      end

      always_comb begin
        if (started) begin
          copy_edge_falling: assert (!mutant_access || !clk);
          design_edge_rising: assert (!design_access || clk);
          if (clk) begin
            same_access: assert (design_access == ahead_access);
            if (design_access) begin
              same_pins: assert (design_pins_before[43:0] == ahead_pins[43:0]);
            end
          end
          if (design_read) begin
            same_data: assume (design_dout == mutant_dout);
          end
        end
      end
    end else begin : g_same
      always_comb begin
        if (started) begin
          same_access: assert (design_access == mutant_access);
          if (design_access) begin
            same_pins: assert (design_pins_before[43:0] == mutant_pins_before[43:0]);
          end
          same_data: assume (design_dout == mutant_dout);
        end
      end
    end
  end

  // Property
  always_comb begin
    outputs_equal: assert (design_outputs == mutant_outputs);
  end

endmodule

// Request spacing of the combiner: rd_req is low in the cycle after a grant
module survivor_request_spacing #(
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
  input  logic                     wr_en,
  input  logic                     rd_valid,
  input  logic [NUM_DELAYS*64-1:0] rd_data,
  input  logic                     sym_ready
);

  (* gclk *) logic global_clock;

  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  logic rd_req;
  logic rd_grant;
  logic granted_before = 1'b0;

  assign rd_grant = rd_req && !wr_en;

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
    .rd_req         (rd_req),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .sym_ready      (sym_ready)
  );

  always_ff @(posedge global_clock) begin
    if (clk) begin
      granted_before <= rd_grant;
    end
  end

  logic wr_en_before = 1'b0;

  always_ff @(posedge global_clock) begin
    wr_en_before <= wr_en;
  end

  always_comb begin
    function_mode: assume (!scan_en);
    if (!started) begin
      reset_at_start: assume (!rst_n);
    end
    if (started && !clk) begin
      write_on_rising_edge: assume (wr_en == wr_en_before);
    end
    if (started && clk) begin
      request_dropped_after_grant: assert (!(granted_before && rd_req));
    end
  end

endmodule
