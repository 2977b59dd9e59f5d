// Input unit. Each finger beat is registered at the port and decoded in the
// next cycle against the open slot, the last closed slot and the codes already
// seen, which decides whether it is kept, whether it closes the open slot and
// whether it starts a window. Kept data beats go to the history banks two
// cycles later and CPICH pieces to the estimator one cycle later. We keep the
// window record here, so that the combiner, a window behind, never looks at
// live state.
module grake_input #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // finger stream
  input  logic                  fin_valid,
  output logic                  fin_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]           fin_data,
  // verilator lint_on UNUSEDSIGNAL

  // configuration
  input  logic [14:0]           code_mask,
  input  logic [3:0]            out_shift,

  // history writes
  output logic                  wr_en,
  output logic [2:0]            wr_bank,
  output logic [7:0]            wr_addr,
  output logic                  wr_half,
  output logic [31:0]           wr_data,

  // estimator
  output logic                  pilot_valid,
  output logic [2:0]            pilot_delay,
  output logic [31:0]           pilot_data,
  output logic                  slot_close,
  output logic                  slot_final,
  output logic [29:0]           win_desc,

  // window record
  input  logic                  rec_parity,
  input  logic [3:0]            rec_row,
  output logic [14:0]           rec_codes,
  output logic [NUM_DELAYS-1:0] rec_delays,
  output logic [15:0]           rec_count,
  output logic                  win_lost,
  output logic [8:0]            win_lost_total,

  // status events
  output logic                  beat_drop,
  output logic                  window_start
);

  localparam int D = NUM_DELAYS;
  localparam logic [9:0] QUIET_LIMIT = 10'd576;

  function automatic logic [3:0] count_ones(input logic [14:0] bits);
    count_ones = 4'd0;
    for (int i = 0; i < 15; i++) begin
      count_ones = count_ones + {3'd0, bits[i]};
    end
  endfunction

  // Port stage
  // The beat register runs on the free clock beside the valid flop, because no
  // flop can announce a beat a cycle ahead to open a gate for it.
  logic        ready_q;
  logic        beat_valid;
  logic [43:0] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      beat_valid <= fin_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fin_valid) begin
      beat <= fin_data[43:0];
    end
  end

  assign fin_ready = ready_q;

  logic [31:0] beat_samples;
  logic [3:0]  beat_code;
  logic [2:0]  beat_delay;
  logic [3:0]  beat_symbol;
  logic        beat_parity;
  logic [4:0]  beat_slot;

  assign beat_samples = beat[31:0];
  assign beat_code = beat[35:32];
  assign beat_delay = beat[38:36];
  assign beat_symbol = beat[42:39];
  assign beat_parity = beat[43];
  assign beat_slot = {beat_parity, beat_symbol};

  // Slot and window state
  logic                   slot_open;
  logic                   open_parity;
  logic [3:0]             open_symbol;
  logic                   open_fresh;
  logic                   closed_valid;
  logic [4:0]             closed_slot;
  logic                   any_slot;
  logic                   last_parity;
  logic [D-1:0][15:0]     seen;
  logic                   have_window;
  logic [15:0]            window_number;
  logic [3:0]             window_shift;
  logic [8:0]             window_total;
  logic                   window_final;
  logic [15:0]            rows_written;
  logic [4:0]             open_slot;

  assign open_slot = {open_parity, open_symbol};

  // Window record rows, read by slot {parity, symbol}
  logic [14:0]  row_codes  [32];
  logic [D-1:0] row_delays [32];
  logic [15:0]  row_count  [32];
  logic         row_valid  [32];

  // Codes that each delay owes in the window's rows, by symbol
  logic [D-1:0][14:0] row_missing [16];

  // Decode
  logic [15:0] accepted_codes;
  logic        pilot_beat;
  logic        bad_delay;
  logic        masked;
  logic        same_open;
  logic        same_closed;
  logic [15:0] seen_here;
  logic        repeated;
  logic        late;
  logic        kept;
  logic        dropped;
  logic        opening;
  logic        timer_due;
  logic        timer_close;
  logic        closing;
  logic        close_final;
  logic        starting;
  logic        row_taken;
  logic        data_write;
  logic        claiming;
  logic [15:0] next_number;

  always_comb begin
    seen_here = 16'd0;
    for (int d = 0; d < D; d++) begin
      if (beat_delay == 3'(d)) begin
        seen_here = seen[d];
      end
    end
  end

  assign accepted_codes = {1'b1, code_mask};
  assign pilot_beat = beat_code == 4'd15;
  assign bad_delay = beat_delay >= 3'(D);
  assign masked = !accepted_codes[beat_code];
  assign same_open = slot_open && beat_slot == open_slot;
  assign same_closed = closed_valid && beat_slot == closed_slot;
  assign repeated = same_open && seen_here[beat_code];

  // A beat of the window's parity after its final close, or one that would
  // close slot 15 of the window, comes too late for the window's weights. It
  // is dropped like any other, so slot 15 then waits for the timer.
  assign late = beat_parity == last_parity
                && (window_final || (slot_open && open_symbol == 4'd15 && beat_symbol != 4'd15));
  assign kept = beat_valid && !bad_delay && !masked && !same_closed && !repeated && !late;
  assign dropped = beat_valid && !kept;
  assign opening = kept && !same_open;
  assign timer_close = timer_due && slot_open && !kept;
  assign closing = slot_open && (opening || timer_close);
  assign close_final = closing && (open_symbol == 4'd15 || (opening && beat_parity != open_parity));
  assign starting = opening && (!any_slot || beat_parity != last_parity);
  assign row_taken = rows_written[beat_symbol] && !starting;
  assign data_write = kept && !pilot_beat;
  assign claiming = data_write && !row_taken;
  assign next_number = have_window ? window_number + 16'd1 : 16'd0;

  // Close of the open slot
  logic [14:0]        slot_codes;
  logic [14:0]        known_codes;
  logic [D-1:0][14:0] known_missing;
  logic [D-1:0][14:0] close_missing;
  logic [14:0]        merged_codes;
  logic [D-1:0]       merged_delays;
  logic [8:0]         close_total;
  logic               data_close;

  always_comb begin
    slot_codes = 15'd0;
    for (int d = 0; d < D; d++) begin
      slot_codes = slot_codes | seen[d][14:0];
    end
  end

  // A row written again keeps each delay that has delivered all its codes in
  // any slot of the window, so the codes that each delay still owes are kept.
  assign known_codes = open_fresh ? 15'd0 : row_codes[open_slot];
  assign known_missing = open_fresh ? '0 : row_missing[open_symbol];
  assign merged_codes = known_codes | slot_codes;
  assign close_total = window_total + {5'd0, count_ones(slot_codes & ~known_codes)};
  assign data_close = closing && slot_codes != 15'd0;

  always_comb begin
    for (int d = 0; d < D; d++) begin
      close_missing[d] = (known_missing[d] | (slot_codes & ~known_codes)) & ~seen[d][14:0];
      merged_delays[d] = close_missing[d] == 15'd0;
    end
  end

  // Slot timer
  // The timer fires once, 576 cycles after the last kept beat, and then waits
  // at the limit for the next kept beat. Only its low four bits run on the
  // free clock. The upper six move on their carry, behind a gate whose enable
  // flop is set one cycle ahead, by a beat at the port or by the carry coming
  // up. A kept beat clears both parts, so the count stays exact.
  // The low bits are held in Gray code, so that one wire toggles per cycle
  // between these flops at the root and the unit's logic, and they stop with
  // the upper bits at the limit.
  logic [3:0] quiet_gray;
  logic [3:0] quiet_low;
  logic [3:0] quiet_next;
  logic [5:0] quiet_high;
  logic       quiet_done;
  logic       high_on;
  logic       high_clk;
  logic       timer_due_next;

  always_comb begin
    quiet_low[3] = quiet_gray[3];
    for (int i = 2; i >= 0; i--) begin
      quiet_low[i] = quiet_low[i + 1] ^ quiet_gray[i];
    end
  end

  assign quiet_next = quiet_low + 4'd1;
  assign quiet_done = quiet_high == QUIET_LIMIT[9:4];
  assign timer_due_next = !kept && {quiet_high, quiet_low} == QUIET_LIMIT - 10'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_gray <= 4'd0;
      high_on <= 1'b0;
      timer_due <= 1'b0;
    end else begin
      if (kept) begin
        quiet_gray <= 4'd0;
      end else if (!quiet_done) begin
        quiet_gray <= quiet_next ^ (quiet_next >> 1);
      end
      high_on <= (fin_valid && ready_q) || (quiet_low == 4'd14 && !quiet_done);
      timer_due <= timer_due_next;
    end
  end

  clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (high_on || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_high <= QUIET_LIMIT[9:4];
    end else if (kept) begin
      quiet_high <= 6'd0;
    end else if (quiet_low == 4'd15 && !quiet_done) begin
      quiet_high <= quiet_high + 6'd1;
    end
  end

  // Unit clock
  // A beat or a timer close keeps the gate on for its decode cycle and the two
  // output stages behind it.
  logic work;
  logic work_delayed;
  logic clock_on;
  logic unit_clk;

  assign work = beat_valid || timer_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_delayed <= 1'b0;
      clock_on <= 1'b0;
    end else begin
      work_delayed <= work;
      clock_on <= (fin_valid && ready_q) || timer_due_next || work || work_delayed;
    end
  end

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (clock_on),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Slot tracking
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      open_parity <= 1'b0;
      open_symbol <= 4'd0;
      open_fresh <= 1'b0;
      closed_valid <= 1'b0;
      closed_slot <= 5'd0;
      any_slot <= 1'b0;
      last_parity <= 1'b0;
    end else begin
      if (opening) begin
        slot_open <= 1'b1;
        open_parity <= beat_parity;
        open_symbol <= beat_symbol;
        open_fresh <= !row_taken;
        any_slot <= 1'b1;
        last_parity <= beat_parity;
      end else if (timer_close) begin
        slot_open <= 1'b0;
      end
      if (closing) begin
        closed_valid <= 1'b1;
        closed_slot <= open_slot;
      end
    end
  end

  // Codes seen in the open slot, CPICH as bit 15
  for (genvar d = 0; d < D; d++) begin : g_seen
    logic here;

    assign here = kept && beat_delay == 3'(d);

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        seen[d] <= 16'd0;
      end else if (opening) begin
        seen[d] <= here ? 16'd1 << beat_code : 16'd0;
      end else if (here) begin
        seen[d][beat_code] <= 1'b1;
      end
    end
  end

  // Window tracking
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_window <= 1'b0;
      window_number <= 16'd0;
      window_shift <= 4'd0;
      window_total <= 9'd0;
      window_final <= 1'b0;
      rows_written <= 16'd0;
    end else if (starting) begin
      have_window <= 1'b1;
      window_number <= next_number;
      window_shift <= out_shift;
      window_total <= 9'd0;
      window_final <= 1'b0;
      rows_written <= claiming ? 16'd1 << beat_symbol : 16'd0;
    end else begin
      if (closing) begin
        window_total <= close_total;
        window_final <= window_final || close_final;
      end
      if (claiming) begin
        rows_written[beat_symbol] <= 1'b1;
      end
    end
  end

  // Estimator and status outputs
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
      slot_close <= 1'b0;
      slot_final <= 1'b0;
      window_start <= 1'b0;
      beat_drop <= 1'b0;
      win_lost <= 1'b0;
    end else begin
      pilot_valid <= kept && pilot_beat;
      slot_close <= closing;
      slot_final <= close_final;
      window_start <= starting;
      beat_drop <= dropped;
      win_lost <= starting && have_window && !window_final && !close_final;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (kept && pilot_beat) begin
      pilot_delay <= beat_delay;
      pilot_data <= beat_samples;
    end
    if (closing) begin
      win_desc <= {window_number, open_parity, window_shift, close_total};
    end
    if (starting) begin
      win_lost_total <= window_total;
    end
  end

  // Record writes, one cycle after the decode
  logic [31:0]  claim_select;
  logic [15:0]  claim_number;
  logic [31:0]  close_select;
  logic [14:0]  close_codes;
  logic [D-1:0] close_delays;
  logic         retire;
  logic [1:0]   retired_quarter;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_select <= 32'd0;
      close_select <= 32'd0;
      retire <= 1'b0;
    end else begin
      claim_select <= claiming ? 32'd1 << beat_slot : 32'd0;
      close_select <= data_close ? 32'd1 << open_slot : 32'd0;
      retire <= starting && next_number[13:0] == 14'd0;
    end
  end

  // Rows written two quarters of the count range back expire when the count
  // enters a new quarter, so a valid row's count never equals or passes that
  // of a later window.
  assign retired_quarter = {~window_number[15], window_number[14]};

  always_ff @(posedge unit_clk) begin
    if (claiming) begin
      claim_number <= starting ? next_number : window_number;
    end
    if (closing) begin
      close_codes <= merged_codes;
      close_delays <= merged_delays;
    end
  end

  // Each record row has its own gate, opened by the one-hot select flops.
  // The row gates hang below the unit gate, which is open in every cycle that
  // a select flop is set, so their clock pins stop with the unit between beats.
  for (genvar row = 0; row < 32; row++) begin : g_record
    logic         row_clk;
    logic [14:0]  codes_q;
    logic [D-1:0] delays_q;
    logic [15:0]  count_q;
    logic         valid_q;
    logic         expiring;

    assign expiring = retire && count_q[15:14] == retired_quarter;

    clock_gate u_row_gate (
      .clk       (unit_clk),
      .enable    (claim_select[row] || close_select[row] || expiring),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        codes_q <= 15'd0;
        delays_q <= '0;
        count_q <= 16'd0;
      end else begin
        if (claim_select[row]) begin
          count_q <= claim_number;
        end
        if (close_select[row]) begin
          codes_q <= close_codes;
          delays_q <= close_delays;
        end
      end
    end

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (claim_select[row] || expiring) begin
        valid_q <= claim_select[row];
      end
    end

    assign row_codes[row] = codes_q;
    assign row_delays[row] = delays_q;
    assign row_count[row] = count_q;
    assign row_valid[row] = valid_q;
  end

  assign rec_codes = row_codes[{rec_parity, rec_row}];
  assign rec_delays = row_delays[{rec_parity, rec_row}];

  // An expired row reads as half the count range older than the open window,
  // so the combiner takes it as older than any window it may still combine.
  assign rec_count = row_valid[{rec_parity, rec_row}] ? row_count[{rec_parity, rec_row}]
                   : {~window_number[15], window_number[14:0]};

  // Codes owed
  // These rows load in the decode cycle of a close, while seen still holds the
  // slot. Their bus is held at zero in other cycles, since a closed gate
  // leaves the flops' master latches open to it.
  logic [D-1:0][14:0] missing_bus;

  assign missing_bus = data_close ? close_missing : '0;

  for (genvar symbol = 0; symbol < 16; symbol++) begin : g_missing
    logic               missing_clk;
    logic [D-1:0][14:0] missing_q;

    clock_gate u_missing_gate (
      .clk       (unit_clk),
      .enable    (data_close && open_symbol == 4'(symbol)),
      .scan_en   (scan_en),
      .gated_clk (missing_clk)
    );

    always_ff @(posedge missing_clk) begin
      missing_q <= missing_bus;
    end

    assign row_missing[symbol] = missing_q;
  end

  // History writes
  // The write leaves two cycles after the decode, so that the record row
  // already names its new window in the cycle the write request is seen.
  logic        write_pending;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic        write_half;
  logic [31:0] write_data;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      write_pending <= data_write;
      wr_en <= write_pending;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (data_write) begin
      write_bank <= beat_delay;
      write_address <= {beat_parity, beat_symbol, beat_code[3:1]};
      write_half <= beat_code[0];
      write_data <= beat_samples;
    end
    if (write_pending) begin
      wr_bank <= write_bank;
      wr_addr <= write_address;
      wr_half <= write_half;
      wr_data <= write_data;
    end
  end

endmodule
