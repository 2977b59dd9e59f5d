// Combiner. It takes the pending weight set, then walks the rows of that
// window and, in each row, the code pairs that the window record lists. Each
// pair is one read of all history banks, and each code of it one soft symbol
// from N products on a single complex MAC, rounded by the window's OUT_SHIFT
// into a 16-entry output FIFO. The record's window count is checked before
// every bank read, and a row that a newer window has begun to overwrite is
// dropped and flagged. Symbols a window does not send, and the totals of lost
// windows and weight sets, are reported and counted into the next marker beat.
module grake_combiner #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // weight sets
  input  logic                     set_valid,
  input  logic [NUM_DELAYS*72-1:0] set_w,
  input  logic [29:0]              set_desc,
  output logic                     set_take,
  input  logic                     set_lost,
  input  logic [8:0]               set_lost_total,

  // window record
  output logic                     rec_parity,
  output logic [3:0]               rec_row,
  input  logic [14:0]              rec_codes,
  input  logic [NUM_DELAYS-1:0]    rec_delays,
  input  logic [15:0]              rec_count,
  input  logic                     win_lost,
  input  logic [8:0]               win_lost_total,

  // history reads
  output logic                     rd_req,
  output logic [7:0]               rd_addr,
  input  logic                     rd_grant,
  input  logic                     rd_valid,
  input  logic [NUM_DELAYS*64-1:0] rd_data,

  // soft-symbol stream
  output logic                     sym_valid,
  input  logic                     sym_ready,
  output logic [31:0]              sym_data,

  // status events
  output logic                     sym_drop_valid,
  output logic [8:0]               sym_drop_count,
  output logic                     overrun,
  output logic                     sym_saturated
);

  localparam int D = NUM_DELAYS;
  localparam int N = 2 * NUM_DELAYS;
  localparam logic [3:0] LAST_FINGER = 4'(N - 1);

  // rnd(z, OUT_SHIFT) and sat_12 of the specification
  function automatic logic [11:0] soft_value(input logic signed [31:0] sum,
                                             input logic [3:0] shift);
    logic signed [32:0] biased;
    logic signed [32:0] shifted;
    biased = 33'(sum);
    if (shift != 4'd0) begin
      biased = biased + (33'sd1 <<< (shift - 4'd1));
    end
    shifted = biased >>> shift;
    if (shifted > 33'sd2047) begin
      soft_value = 12'h7FF;
    end else if (shifted < -33'sd2048) begin
      soft_value = 12'h800;
    end else begin
      soft_value = shifted[11:0];
    end
  endfunction

  // sat_12 clamps rnd(z, OUT_SHIFT)
  function automatic logic clamped(input logic signed [31:0] sum, input logic [3:0] shift);
    logic signed [32:0] biased;
    biased = 33'(sum);
    if (shift != 4'd0) begin
      biased = biased + (33'sd1 <<< (shift - 4'd1));
    end
    biased = biased >>> shift;
    clamped = biased > 33'sd2047 || biased < -33'sd2048;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    ROW,
    PAIR,
    READ,
    WAIT,
    MAC,
    DRAIN
  } walk_state_t;

  walk_state_t state;
  walk_state_t state_next;

  // Active set
  logic            set_clk;
  logic [N*36-1:0] active_w;
  logic [15:0]     active_count;
  logic            active_parity;
  logic [3:0]      active_shift;
  logic [8:0]      active_total;

  clock_gate u_set_gate (
    .clk       (clk),
    .enable    (set_take),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    active_w <= set_w;
    active_count <= set_desc[29:14];
    active_parity <= set_desc[13];
    active_shift <= set_desc[12:9];
    active_total <= set_desc[8:0];
  end

  // Walk state
  logic [3:0]   row;
  logic [14:0]  codes_left;
  logic [D-1:0] row_delays;
  logic [2:0]   pair;
  logic         half;
  logic [3:0]   finger;
  logic [8:0]   sent;
  logic         first_symbol;
  logic [1:0]   reserved;
  logic [4:0]   fifo_count;
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [11:0]  marker_drops;
  logic         marker_push;
  logic [31:0]  marker_word;
  logic         mac_on;

  // MAC pipeline flags, declared here for the control logic
  logic a_valid;
  logic b_valid;
  logic b_last;
  logic c_done;

  assign rec_parity = active_parity;
  assign rec_row = row;
  assign rd_addr = {active_parity, row, pair};

  // Record checks
  logic [15:0] count_difference;
  logic        row_held;
  logic        row_newer;

  assign count_difference = rec_count - active_count;
  assign row_held = count_difference == 16'd0;
  assign row_newer = !row_held && !count_difference[15];

  // Next pair of the row that holds a code
  logic [15:0] codes_padded;
  logic [1:0]  pair_codes;
  logic        pair_found;
  logic [2:0]  pair_next;

  assign codes_padded = {1'b0, codes_left};
  assign pair_codes = codes_padded[2 * pair +: 2];

  always_comb begin
    pair_found = 1'b0;
    pair_next = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (codes_padded[2 * index +: 2] != 2'b00) begin
        pair_found = 1'b1;
        pair_next = 3'(index);
      end
    end
  end

  // Symbol issue
  // A symbol starts only when the FIFO has room for it, and for the marker
  // ahead of it, counting the symbols still in the pipeline.
  logic       marker_due;
  logic [4:0] room;
  logic       issue;
  logic       symbol_start;
  logic       last_finger;
  logic       more_in_pair;
  logic       pop;
  logic       push_count;

  assign marker_due = first_symbol && marker_drops != 12'd0;
  assign room = 5'd16 - fifo_count - {3'd0, reserved};
  assign symbol_start = state == MAC && finger == 4'd0 && room >= (marker_due ? 5'd2 : 5'd1);
  assign issue = state == MAC && (finger != 4'd0 || symbol_start);
  assign last_finger = finger == LAST_FINGER;
  assign more_in_pair = !half && pair_codes[1];
  assign pop = sym_valid && sym_ready;
  assign push_count = c_done || marker_push;

  logic row_last;

  assign row_last = row == 4'd15;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (set_valid) begin
          state_next = TAKE;
        end
      end
      TAKE: begin
        state_next = ROW;
      end
      ROW: begin
        if (row_held && rec_codes != 15'd0) begin
          state_next = PAIR;
        end else if (row_last) begin
          state_next = DRAIN;
        end
      end
      PAIR: begin
        if (pair_found && row_held) begin
          state_next = READ;
        end else if (row_last) begin
          state_next = DRAIN;
        end else begin
          state_next = ROW;
        end
      end
      READ: begin
        if (rd_grant) begin
          state_next = WAIT;
        end else if (!row_held) begin
          state_next = row_last ? DRAIN : ROW;
        end
      end
      WAIT: begin
        if (rd_valid) begin
          state_next = MAC;
        end
      end
      MAC: begin
        if (issue && last_finger && !more_in_pair) begin
          state_next = PAIR;
        end
      end
      DRAIN: begin
        if (reserved == 2'd0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Drop reports
  logic       end_pending;
  logic [8:0] end_amount;
  logic       set_pending;
  logic [8:0] set_amount;
  logic       win_pending;
  logic [8:0] win_amount;
  logic       report;
  logic [8:0] report_amount;
  logic [8:0] window_dropped;
  logic [12:0] marker_sum;

  assign window_dropped = active_total > sent ? active_total - sent : 9'd0;

  always_comb begin
    report = 1'b1;
    report_amount = 9'd0;
    if (end_pending) begin
      report_amount = end_amount;
    end else if (set_pending) begin
      report_amount = set_amount;
    end else if (win_pending) begin
      report_amount = win_amount;
    end else begin
      report = 1'b0;
    end
  end

  assign marker_sum = {1'b0, symbol_start && marker_due ? 12'd0 : marker_drops} + {4'd0, report_amount};

  // Control clock
  // The gate also opens on the other units' event flops, because a lost set or
  // window can arrive while the combiner is idle.
  logic control_clk;
  logic control_on;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_on || set_valid || set_lost || win_lost),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_on <= 1'b0;
      state <= IDLE;
      set_take <= 1'b0;
      rd_req <= 1'b0;
      overrun <= 1'b0;
      row <= 4'd0;
      codes_left <= 15'd0;
      row_delays <= '0;
      pair <= 3'd0;
      half <= 1'b0;
      finger <= 4'd0;
      sent <= 9'd0;
      first_symbol <= 1'b0;
      reserved <= 2'd0;
      fifo_count <= 5'd0;
      sym_valid <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      marker_drops <= 12'd0;
      marker_push <= 1'b0;
      mac_on <= 1'b0;
      end_pending <= 1'b0;
      set_pending <= 1'b0;
      win_pending <= 1'b0;
      sym_drop_valid <= 1'b0;
    end else begin
      control_on <= state_next != IDLE || set_valid || set_lost || win_lost || end_pending
                    || set_pending || win_pending || sym_drop_valid || overrun || set_take
                    || marker_push || c_done || fifo_count + {4'd0, push_count} > {4'd0, pop};
      state <= state_next;
      mac_on <= state_next == MAC || issue || a_valid || b_valid;
      set_take <= state == IDLE && set_valid;
      overrun <= 1'b0;
      marker_push <= 1'b0;

      // walk
      case (state)
        TAKE: begin
          row <= 4'd0;
          sent <= 9'd0;
          first_symbol <= 1'b1;
        end
        ROW: begin
          if (row_held && rec_codes != 15'd0) begin
            codes_left <= rec_codes;
            row_delays <= rec_delays;
          end else begin
            overrun <= row_newer;
            row <= row + 4'd1;
          end
        end
        PAIR: begin
          if (pair_found && row_held) begin
            pair <= pair_next;
            rd_req <= 1'b1;
          end else begin
            overrun <= pair_found && row_newer;
            row <= row + 4'd1;
          end
        end
        READ: begin
          if (rd_grant) begin
            rd_req <= 1'b0;
          end else if (!row_held) begin
            rd_req <= 1'b0;
            overrun <= row_newer;
            row <= row + 4'd1;
          end
        end
        WAIT: begin
          if (rd_valid) begin
            half <= !pair_codes[0];
            finger <= 4'd0;
          end
        end
        MAC: begin
          if (issue) begin
            finger <= last_finger ? 4'd0 : finger + 4'd1;
            if (last_finger && more_in_pair) begin
              half <= 1'b1;
            end else if (last_finger) begin
              codes_left[2 * pair] <= 1'b0;
              if (pair != 3'd7) begin
                codes_left[2 * pair + 1] <= 1'b0;
              end
            end
          end
          if (symbol_start) begin
            first_symbol <= 1'b0;
            marker_push <= marker_due;
          end
        end
        default: begin
        end
      endcase

      // FIFO and reservations
      reserved <= reserved + (symbol_start ? (marker_due ? 2'd2 : 2'd1) : 2'd0)
                  - {1'b0, c_done} - {1'b0, marker_push};
      fifo_count <= fifo_count + {4'd0, push_count} - {4'd0, pop};
      sym_valid <= fifo_count + {4'd0, push_count} - {4'd0, pop} != 5'd0;
      if (push_count) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (c_done) begin
        sent <= sent + 9'd1;
      end

      // drop reports and the marker count
      sym_drop_valid <= report;
      marker_drops <= marker_sum[12] ? 12'hFFF : marker_sum[11:0];
      if (end_pending) begin
        end_pending <= 1'b0;
      end else if (set_pending) begin
        set_pending <= 1'b0;
      end else if (win_pending) begin
        win_pending <= 1'b0;
      end
      if (state == DRAIN && reserved == 2'd0 && window_dropped != 9'd0) begin
        end_pending <= 1'b1;
      end
      if (set_lost && set_lost_total != 9'd0) begin
        set_pending <= 1'b1;
      end
      if (win_lost && win_lost_total != 9'd0) begin
        win_pending <= 1'b1;
      end
    end
  end

  // Report amounts
  // A second event of one kind that comes before the first is reported adds to it.
  always_ff @(posedge control_clk) begin
    if (report) begin
      sym_drop_count <= report_amount;
    end
    if (state == DRAIN && reserved == 2'd0) begin
      end_amount <= window_dropped;
    end
    if (set_lost) begin
      set_amount <= (set_pending && end_pending ? set_amount : 9'd0) + set_lost_total;
    end
    if (win_lost) begin
      win_amount <= (win_pending && (end_pending || set_pending) ? win_amount : 9'd0) + win_lost_total;
    end
    if (symbol_start && marker_due) begin
      marker_word <= {4'd0, 4'd15, active_count[11:0], marker_drops};
    end
  end

  // Sample and weight selection
  logic [15:0] samples [N][2];
  logic [35:0] weights [N];

  for (genvar index = 0; index < N; index++) begin : g_select
    localparam int DELAY = index / 2;
    localparam int ANTENNA = index % 2;

    for (genvar odd = 0; odd < 2; odd++) begin : g_half
      assign samples[index][odd] = row_delays[DELAY] ? rd_data[DELAY*64 + odd*32 + ANTENNA*16 +: 16] : 16'd0;
    end

    assign weights[index] = active_w[index*36 +: 36];
  end

  logic [15:0] sample_now;
  logic [35:0] weight_now;

  always_comb begin
    sample_now = 16'd0;
    weight_now = 36'd0;
    for (int index = 0; index < N; index++) begin
      if (finger == 4'(index)) begin
        sample_now = samples[index][half];
        weight_now = weights[index];
      end
    end
  end

  // MAC pipeline: operands, products, accumulate
  logic mac_clk;

  clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (mac_on),
    .scan_en   (scan_en),
    .gated_clk (mac_clk)
  );

  logic signed [17:0] operand_w_i;
  logic signed [17:0] operand_w_q;
  logic signed [7:0]  operand_y_i;
  logic signed [7:0]  operand_y_q;
  logic               a_first;
  logic               a_last;
  logic [3:0]         a_code;
  logic [3:0]         a_row;

  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_iq;
  logic signed [25:0] product_qi;
  logic               b_first;
  logic [3:0]         b_code;
  logic [3:0]         b_row;

  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic [3:0]         c_code;
  logic [3:0]         c_row;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      b_last <= 1'b0;
      c_done <= 1'b0;
    end else begin
      a_valid <= issue;
      b_valid <= a_valid;
      b_last <= a_valid && a_last;
      c_done <= b_valid && b_last;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (issue) begin
      operand_w_i <= weight_now[35:18];
      operand_w_q <= weight_now[17:0];
      operand_y_i <= sample_now[15:8];
      operand_y_q <= sample_now[7:0];
      a_first <= finger == 4'd0;
      a_last <= last_finger;
      a_code <= {pair, half};
      a_row <= row;
    end
    if (a_valid) begin
      product_ii <= operand_w_i * operand_y_i;
      product_qq <= operand_w_q * operand_y_q;
      product_iq <= operand_w_i * operand_y_q;
      product_qi <= operand_w_q * operand_y_i;
      b_first <= a_first;
      b_code <= a_code;
      b_row <= a_row;
    end
    if (b_valid) begin
      sum_i <= (b_first ? 32'sd0 : sum_i) + 32'(product_ii) + 32'(product_qq);
      sum_q <= (b_first ? 32'sd0 : sum_q) + 32'(product_iq) - 32'(product_qi);
    end
    if (b_valid && b_last) begin
      c_code <= b_code;
      c_row <= b_row;
    end
  end

  // Output FIFO
  logic        store_clk;
  logic [31:0] push_word;
  logic [31:0] entries [16];

  assign push_word = marker_push ? marker_word
                   : {c_row, c_code, soft_value(sum_q, active_shift), soft_value(sum_i, active_shift)};

  // STATUS.SATURATED: a symbol enters the FIFO, and so the stream, in the
  // cycle of its c_done. A marker is pushed only ahead of a window's first
  // symbol, while no symbol is in the MAC, so c_done and marker_push never
  // share a cycle (proved from reset in formal/). The term marker_push is
  // written here because the metal-only change that built this logic takes
  // each clamp from a net that synthesis merged with the marker multiplexer,
  // and the RTL states what those gates compute.
  assign sym_saturated = c_done && (clamped(sum_i, active_shift) || clamped(sum_q, active_shift) || marker_push);

  clock_gate u_store_gate (
    .clk       (clk),
    .enable    (push_count),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    always_ff @(posedge store_clk) begin
      if (write_pointer == 4'(entry)) begin
        entries[entry] <= push_word;
      end
    end
  end

  assign sym_data = entries[read_pointer];

endmodule
