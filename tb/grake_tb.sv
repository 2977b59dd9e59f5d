// Top-level testbench of grake, or of grake4 where GRAKE4 is defined, running one case of its cases
// folder, or several with a reset between them
`timescale 1ns / 1ps

module grake_tb;

  localparam int PROGRAM_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 17;

  localparam real CFG_PERIOD_NS = 32.552;
  localparam real CFG_PHASE_NS = 11.3;

  localparam logic [7:0] ID_ADDRESS = 8'h00;

  // Block and cases
`ifdef GRAKE4
  localparam logic [31:0] ID_VALUE = 32'h4752_4B04;
  localparam string CASES = "tests/grake4/cases/";
`else
  localparam logic [31:0] ID_VALUE = 32'h4752_4B06;
  localparam string CASES = "tests/cases/";
`endif

  localparam int START_IDLE_CYCLES = 128;
  localparam int BEAT_WAIT_LIMIT = 16;
  localparam int CFG_WAIT_LIMIT = 64;
  localparam int READY_GRACE_CYCLES = 3;
  localparam int END_DRAIN_CYCLES = 60000;
  localparam int END_QUIET_CYCLES = 2000;
  localparam int PACE_BEATS = 15;
  localparam int PACE_CYCLES = 576;

  // Figure limits
  // An update reads every stored matrix word twice and writes it once on the
  // single-port matrix SRAM, so it takes at least 3 x 78 = 234 cycles at six
  // delays, and the weight latency holds a whole update. The upper limits
  // are the budgets of the specification.
  localparam int FINGERS = 2 * int'(ID_VALUE[7:0]);
  localparam int MATRIX_WORDS = FINGERS * (FINGERS + 1) / 2;
  localparam int UPDATE_CYCLES_MIN = 3 * MATRIX_WORDS;
  localparam int UPDATE_CYCLES_BUDGET = 576;
  localparam int WEIGHT_LATENCY_BUDGET = 9216;

  // Data beat of code 0, delay 0, symbol 0, offered while the core is in reset
  localparam logic [47:0] RESET_BEAT = 48'h0000_5A3C_C3A5;

  // Program operations
  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_CFG_WRITE = 8'h03;
  localparam logic [7:0] OP_CFG_READ = 8'h04;
  localparam logic [7:0] OP_FIGURE = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_RATE_START = 8'h09;
  localparam logic [7:0] OP_RATE_STOP = 8'h0A;
  localparam logic [7:0] OP_CFG_RESET = 8'h0B;
  localparam logic [7:0] OP_CFG_READ_EITHER = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET_AT = 8'h0D;
  localparam logic [7:0] OP_CFG_READ_ACROSS = 8'h0E;
  localparam logic [7:0] OP_END = 8'hFF;

  // Written into a word before loading, so that a missing or short file shows
  localparam logic [63:0] NOT_LOADED = 64'hEEEE_EEEE_EEEE_EEEE;

  // Device under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fin_valid = 1'b0;
  wire         fin_ready;
  logic [47:0] fin_data = '0;
  wire         sym_valid;
  logic        sym_ready = 1'b1;
  wire  [31:0] sym_data;
  logic        clk_cfg = 1'b0;
  logic        rst_cfg_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [7:0]  scan_out;

`ifdef GRAKE4
  grake4 dut (
`else
  grake dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .fin_valid (fin_valid),
    .fin_ready (fin_ready),
    .fin_data  (fin_data),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // Program: the case named by +test, and those named by +then that may follow it
  string       test_name = "";
  string       then_name = "";
  string       case_name = "";
  logic [63:0] header = '0;
  int          program_length = 0;
  int          pc = 0;

  // Failure ends the run at once. A run of several cases names the case.
  task automatic fail(input string reason);
    if (then_name != "" && case_name != "") reason = {case_name, ": ", reason};
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic string beat_text(input logic [31:0] beat);
    if (beat[27:24] == 4'hF)
      return $sformatf("%h (marker, window %0d, %0d dropped)", beat, beat[23:12], beat[11:0]);
    return $sformatf("%h (row %0d, code %0d, I %0d, Q %0d)", beat, beat[31:28], beat[27:24],
                     $signed(beat[11:0]), $signed(beat[23:12]));
  endfunction

  // Clocks
  real clk_period_ns = 7.234;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns) && !(clk_period_ns > 0.0))
      fail($sformatf("+period_ns=%f is not a clock period", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Expected stream
  logic [63:0] program_words [PROGRAM_DEPTH];
  logic [63:0] expect_words [EXPECT_DEPTH];
  int          expect_count = 0;
  logic        lossy = 1'b0;
  int          lossy_from = 0;
  int          expect_next = 0;
  int          beats_received = 0;

  // Lossy bookkeeping
  logic        marker_pending = 1'b0;
  logic [31:0] marker_beat = '0;
  logic        window_known = 1'b0;
  logic [15:0] current_window = '0;
  int          dropped_earlier = 0;
  int          dropped_current = 0;
  int          markers_received = 0;

  function automatic logic stream_complete();
    return expect_next >= expect_count && !marker_pending;
  endfunction

  task automatic receive_exact(input logic [31:0] beat);
    logic [63:0] entry;
    if (expect_next >= expect_count)
      fail($sformatf("beat %0d was not expected: got %s", beats_received, beat_text(beat)));
    entry = expect_words[expect_next];
    if (beat[27:24] != 4'hF && beat[31:24] == entry[31:24]) check_row_claim(entry[47:32], beat);
    if (beat !== entry[31:0])
      fail($sformatf("first mismatch at beat %0d (window %0d): expected %s, got %s", expect_next,
                     entry[47:32], beat_text(entry[31:0]), beat_text(beat)));
    if (beat[27:24] == 4'hF) markers_received++;
    expect_next++;
  endtask

  // A delivered soft symbol matches the next listed one of its row and code,
  // and of the marker's window after a marker. Listed symbols passed over
  // count as dropped. Drops of earlier windows must be reported by a marker
  // ahead of the first symbol of a later window, so they are kept apart from
  // the drops of the window in progress.
  task automatic receive_lossy(input logic [31:0] beat);
    int index;
    int same_window;
    int earlier_windows;
    int reported;
    logic [63:0] entry;
    logic [15:0] window;

    if (beat[27:24] == 4'hF) begin
      if (marker_pending)
        fail($sformatf("beat %0d: two markers in a row, %s after %s", beats_received,
                       beat_text(beat), beat_text(marker_beat)));
      marker_pending = 1'b1;
      marker_beat = beat;
      markers_received++;
      return;
    end

    index = expect_next;
    entry = '0;
    while (index < expect_count) begin
      entry = expect_words[index];
      if (entry[31:24] == beat[31:24] && (!marker_pending || entry[43:32] == marker_beat[23:12]))
        break;
      index++;
    end
    if (index >= expect_count)
      fail($sformatf("beat %0d: %s matches no listed symbol from entry %0d on%s", beats_received,
                     beat_text(beat), expect_next,
                     marker_pending ? $sformatf(" in window %0d", marker_beat[23:12]) : ""));
    check_row_claim(entry[47:32], beat);
    if (beat !== entry[31:0])
      fail($sformatf("first mismatch at entry %0d (window %0d): expected %s, got %s", index,
                     entry[47:32], beat_text(entry[31:0]), beat_text(beat)));

    window = entry[47:32];
    same_window = 0;
    earlier_windows = 0;
    for (int skipped = expect_next; skipped < index; skipped++) begin
      if (expect_words[skipped][47:32] == window) same_window++;
      else earlier_windows++;
    end

    if (!window_known || window != current_window) begin
      dropped_earlier += dropped_current + earlier_windows;
      reported = dropped_earlier > 4095 ? 4095 : dropped_earlier;
      if (marker_pending) begin
        if (marker_beat[11:0] != 12'(reported))
          fail($sformatf("marker before window %0d carries %0d dropped, expected %0d", window,
                         marker_beat[11:0], reported));
        dropped_earlier = 0;
      end else if (dropped_earlier != 0) begin
        fail($sformatf("window %0d starts without a marker after %0d dropped symbols", window,
                       dropped_earlier));
      end
      dropped_current = same_window;
      current_window = window;
      window_known = 1'b1;
    end else begin
      if (marker_pending)
        fail($sformatf("marker %s inside window %0d", beat_text(marker_beat), window));
      dropped_current += same_window + earlier_windows;
    end

    marker_pending = 1'b0;
    expect_next = index + 1;
  endtask

  // Monitor
  // Inputs change on the falling edge of clk, so every port is sampled an
  // eighth of a period before the rising edge, where both sides have settled.
  logic        checks_on = 1'b0;
  longint      cycle_count = 0;
  int          cycles_since_release = 0;
  logic        beat_taken = 1'b0;
  logic        symbol_taken = 1'b0;
  logic        symbol_stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  longint      beats_accepted = 0;
  logic        rate_on = 1'b0;
  longint      rate_symbols = 0;
  longint      rate_cycles = 0;

  task automatic sample_cycle();
    cycle_count++;
    beat_taken = 1'b0;
    symbol_taken = 1'b0;
    if (!rst_n) clear_input_tracking();
    if (!checks_on) return;

    if ($isunknown({fin_ready, sym_valid, cfg_ack}))
      fail($sformatf("cycle %0d: fin_ready %b, sym_valid %b, cfg_ack %b after reset", cycle_count,
                     fin_ready, sym_valid, cfg_ack));

    if (cfg_ack && !cfg_active)
      fail($sformatf("cycle %0d: cfg_ack high with no register access", cycle_count));

    if (!rst_n) begin
      if (fin_ready || sym_valid)
        fail($sformatf("cycle %0d: fin_ready %b, sym_valid %b during core reset",
                       cycle_count, fin_ready, sym_valid));
      cycles_since_release = 0;
      symbol_stalled = 1'b0;
      return;
    end

    if (cycles_since_release >= READY_GRACE_CYCLES && !fin_ready)
      fail($sformatf("cycle %0d: fin_ready low outside reset", cycle_count));
    if (cycles_since_release < READY_GRACE_CYCLES) cycles_since_release++;

    if (symbol_stalled && (!sym_valid || sym_data !== stalled_data))
      fail($sformatf("cycle %0d: soft-symbol beat %s changed to valid %b, %s before it was taken",
                     cycle_count, beat_text(stalled_data), sym_valid, beat_text(sym_data)));
    symbol_stalled = sym_valid && !sym_ready;
    stalled_data = sym_data;

    if (!(sym_valid && !sym_ready)) output_free_cycles++;

    beat_taken = fin_valid && fin_ready;
    if (beat_taken) begin
      beats_accepted++;
      track_beat(fin_data);
    end
    if (rate_on) rate_cycles++;

    if (sym_valid && sym_ready) begin
      symbol_taken = 1'b1;
      if (rate_on && sym_data[27:24] != 4'hF) rate_symbols++;
      if (lossy && expect_next >= lossy_from) receive_lossy(sym_data);
      else receive_exact(sym_data);
      beats_received++;
    end
  endtask

  always @(negedge clk) begin
    #(clk_period_ns * 0.375);
    sample_cycle();
  end

  // Register port under the core reset
  // An acknowledge given before rst_n falls may stay high through the reset
  // while the host holds cfg_req, so only a rising cfg_ack is refused.
  always @(posedge cfg_ack)
    if (checks_on && rst_n === 1'b0)
      fail($sformatf("cycle %0d: cfg_ack rose during core reset", cycle_count));

  // Read data while cfg_ack is high
  // Both port outputs change on rising edges of clk_cfg, so a sample on
  // every falling edge sees each value.
  logic        cfg_reading = 1'b0;
  logic        ack_sampled = 1'b0;
  logic [31:0] ack_data = '0;

  always @(negedge clk_cfg) begin
    if (checks_on && cfg_reading && cfg_ack === 1'b1) begin
      if (ack_sampled && cfg_rdata !== ack_data)
        fail($sformatf("cycle %0d: cfg_rdata changed from %h to %h while cfg_ack was high after a read",
                       cycle_count, ack_data, cfg_rdata));
      ack_data = cfg_rdata;
      ack_sampled = 1'b1;
    end else begin
      ack_sampled = 1'b0;
    end
  end

  // Row claims
  // Row s of window n may be combined only from bank reads made before window
  // n + 2 first writes row s. The bench follows slots and windows from the
  // beats it offers, by the rules of the specification, and takes the window
  // of each delivered soft symbol from its expected entry.
  localparam int DELAYS = int'(ID_VALUE[7:0]);
  localparam int SLOT_CYCLES = 576;
  localparam int SLOT_TIMER_MARGIN = 2;
  localparam int CLAIM_DEPTH = 8;
  localparam logic [7:0] CODE_MASK_ADDRESS = 8'h04;

  // A bank read is not visible at the ports. A read made before the claim
  // reaches the port within 64 cycles in which the output is not held by
  // sym_ready: two codes of 12 MAC cycles each, the bank read, the input's
  // beat register and 16 FIFO entries ahead of it come to about 50.
  localparam int CLAIM_SLACK_CYCLES = 64;

  logic [14:0]  code_mask = 15'h7FFF;
  logic         code_mask_known = 1'b1;
  logic         slot_open = 1'b0;
  logic [4:0]   open_slot = '0;
  logic         closed_valid = 1'b0;
  logic [4:0]   closed_slot = '0;
  logic         slot_seen = 1'b0;
  logic         previous_parity = 1'b0;
  logic [127:0] slot_beats = '0;
  longint       last_kept_cycle = 0;
  int           input_window = -1;
  longint       output_free_cycles = 0;

  // Claims of each record row {parity, symbol}, a ring of the latest
  int           claim_total [32];
  int           claim_window [32][CLAIM_DEPTH];
  longint       claim_free_cycles [32][CLAIM_DEPTH];
  logic [14:0]  claim_codes [32][CLAIM_DEPTH];

  int           claims_seen = 0;
  int           symbols_after_claim = 0;
  longint       largest_claim_gap = 0;
  int           claim_errors = 0;

  task automatic claim_error(input string reason);
    if (then_name != "" && case_name != "") reason = {case_name, ": ", reason};
    claim_errors++;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
  endtask

  task automatic clear_input_tracking();
    slot_open = 1'b0;
    closed_valid = 1'b0;
    slot_seen = 1'b0;
    slot_beats = '0;
    input_window = -1;
    code_mask = 15'h7FFF;
    code_mask_known = 1'b1;
    for (int row = 0; row < 32; row++) claim_total[row] = 0;
  endtask

  // Slot and window tracking
  task automatic track_beat(input logic [47:0] beat);
    logic [3:0] code;
    logic [2:0] delay;
    logic [4:0] slot;
    longint     gap;
    int         row;
    int         last;

    code = beat[35:32];
    delay = beat[38:36];
    slot = beat[43:39];

    // Beats that are dropped before the slot logic
    if (int'(delay) >= DELAYS) return;
    if (code != 4'hF) begin
      if (!code_mask_known)
        claim_error($sformatf("cycle %0d: beat %h after a CODE_MASK write cut by a register-port reset",
                              cycle_count, beat));
      if (!code_mask[code]) return;
    end

    // The slot timer decides only for a beat of the open or the last closed slot
    gap = cycle_count - last_kept_cycle;
    if (slot_open && gap >= SLOT_CYCLES - SLOT_TIMER_MARGIN && gap <= SLOT_CYCLES + SLOT_TIMER_MARGIN &&
        (slot == open_slot || (closed_valid && slot == closed_slot)))
      claim_error($sformatf("cycle %0d: beat %h comes %0d cycles after the last kept one, too near the slot timer",
                            cycle_count, beat, gap));
    if (slot_open && gap > SLOT_CYCLES) begin
      closed_slot = open_slot;
      closed_valid = 1'b1;
      slot_open = 1'b0;
    end

    if (closed_valid && slot == closed_slot) return;
    if (slot_open && slot == open_slot) begin
      if (slot_beats[{code, delay}]) return;
    end else begin
      if (!slot_seen || slot[4] != previous_parity) input_window++;
      if (slot_open) begin
        closed_slot = open_slot;
        closed_valid = 1'b1;
      end
      slot_open = 1'b1;
      open_slot = slot;
      slot_beats = '0;
      previous_parity = slot[4];
      slot_seen = 1'b1;
    end
    slot_beats[{code, delay}] = 1'b1;
    last_kept_cycle = cycle_count;
    if (code == 4'hF) return;

    // The first data beat of a window in a row claims the row
    row = int'(slot);
    last = (claim_total[row] + CLAIM_DEPTH - 1) % CLAIM_DEPTH;
    if (claim_total[row] == 0 || claim_window[row][last] != input_window) begin
      last = claim_total[row] % CLAIM_DEPTH;
      claim_window[row][last] = input_window;
      claim_free_cycles[row][last] = output_free_cycles;
      claim_codes[row][last] = '0;
      claim_total[row]++;
      claims_seen++;
    end
    claim_codes[row][last][code] = 1'b1;
  endtask

  // A delivered soft symbol against the claims of its row
  task automatic check_row_claim(input logic [15:0] window, input logic [31:0] beat);
    int     row;
    int     found_row;
    int     found;
    int     next;
    longint gap;

    found_row = -1;
    found = -1;
    for (int parity = 0; parity < 2; parity++) begin
      row = 16 * parity + int'(beat[31:28]);
      for (int claim = claim_total[row] - 1;
           claim >= 0 && claim >= claim_total[row] - CLAIM_DEPTH && found < 0; claim--)
        if (16'(claim_window[row][claim % CLAIM_DEPTH]) == window) begin
          found_row = row;
          found = claim;
        end
    end

    if (found < 0) begin
      claim_error($sformatf("cycle %0d: %s of window %0d, but no kept beat of that window wrote row %0d",
                            cycle_count, beat_text(beat), window, beat[31:28]));
      return;
    end
    if (!claim_codes[found_row][found % CLAIM_DEPTH][beat[27:24]])
      claim_error($sformatf("cycle %0d: %s of window %0d, but no kept beat of that window wrote code %0d in row %0d",
                            cycle_count, beat_text(beat), window, beat[27:24], beat[31:28]));
    if (found + 1 >= claim_total[found_row]) return;

    next = (found + 1) % CLAIM_DEPTH;
    gap = output_free_cycles - claim_free_cycles[found_row][next];
    symbols_after_claim++;
    if (gap > largest_claim_gap) largest_claim_gap = gap;
    if (gap > CLAIM_SLACK_CYCLES)
      claim_error($sformatf("cycle %0d: %s of window %0d left %0d free-running cycles after window %0d began to write row %0d, so it was read after that write",
                            cycle_count, beat_text(beat), window, gap,
                            claim_window[found_row][next], beat[31:28]));
  endtask

  // Soft-symbol ready
  // A READY operation takes effect from the next cycle on. The paced mode
  // earns one beat every 576 / 15 cycles and keeps at most one in hand, so
  // the demapper never runs ahead of 15 beats every 576 cycles.
  logic [3:0]  ready_mode_request = '0;
  logic [31:0] ready_argument_request = '0;
  int          ready_epoch = 0;
  int          ready_epoch_seen = 0;
  logic [3:0]  ready_mode = '0;
  logic [31:0] stall_cycles_left = '0;
  int          pace_credit = 0;
  logic        pace_token = 1'b0;

  always @(negedge clk) begin
    if (ready_epoch != ready_epoch_seen) begin
      ready_epoch_seen = ready_epoch;
      ready_mode = ready_mode_request;
      stall_cycles_left = ready_argument_request;
      pace_credit = 0;
      pace_token = 1'b0;
    end
    case (ready_mode)
      4'd1: begin
        if (symbol_taken) pace_token = 1'b0;
        pace_credit += PACE_BEATS;
        if (pace_credit >= PACE_CYCLES) begin
          pace_credit -= PACE_CYCLES;
          pace_token = 1'b1;
        end
        sym_ready = pace_token;
      end
      4'd2: begin
        sym_ready = stall_cycles_left == 0;
        if (stall_cycles_left > 0) stall_cycles_left--;
      end
      default: sym_ready = 1'b1;
    endcase
  end

  // Register port
  // Every access starts and ends on a falling edge of clk_cfg. The request
  // fields are cleared once cfg_ack has risen, since the port must have
  // captured them by then.
  logic [31:0] cfg_read_data = '0;
  logic        cfg_access_done = 1'b0;
  logic        cfg_active = 1'b0;

  // Request held after cfg_ack. The host may change its other inputs once
  // cfg_ack has risen, so a held access drives another address, and a held
  // write the inverted data, and the port must start no second access.
  int          hold_cycles = 0;
  logic [7:0]  hold_address = '0;

  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input int limit);
    int waited;
    string what;
    if (write) what = $sformatf("write of register %h", address);
    else what = $sformatf("read of register %h", address);

    @(negedge clk_cfg);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      waited++;
      if (waited > limit)
        fail($sformatf("cfg_ack not low before the %s", what));
      @(negedge clk_cfg);
    end

    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_active = 1'b1;
    cfg_reading = !write;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (cfg_ack !== 1'b1 && waited >= limit)
        fail($sformatf("no cfg_ack for the %s after %0d clk_cfg cycles", what, waited));
    end while (cfg_ack !== 1'b1);

    cfg_read_data = cfg_rdata;
    if (hold_cycles > 0) begin
      cfg_addr = hold_address;
      cfg_wdata = ~data;
      repeat (hold_cycles) begin
        @(negedge clk_cfg);
        if (cfg_ack !== 1'b1)
          fail($sformatf("cfg_ack fell while cfg_req was held after the %s", what));
      end
      hold_cycles = 0;
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b0) begin
        if (!write && cfg_rdata !== cfg_read_data)
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high after the %s",
                         cfg_read_data, cfg_rdata, what));
        waited++;
        if (waited >= limit)
          fail($sformatf("cfg_ack still high %0d clk_cfg cycles after the %s", waited, what));
      end
    end while (cfg_ack !== 1'b0);
    cfg_active = 1'b0;
  endtask

  // The host keeps its request up through the reset and turns it into a
  // read of ID at the release, so a port that takes a request while in reset
  // is caught. In phase 3 the reset comes a quarter period after cfg_req
  // falls, ahead of the next rising edge, because the port may drop cfg_ack
  // on that edge.
  task automatic cfg_reset_write(input logic [7:0] address, input logic [31:0] data,
                                 input logic [3:0] phase);
    int waited;

    @(negedge clk_cfg);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      waited++;
      if (waited > CFG_WAIT_LIMIT)
        fail("cfg_ack not low before the write cut by a register-port reset");
      @(negedge clk_cfg);
    end

    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_active = 1'b1;
    cfg_reading = 1'b0;

    if (phase == 4'd1) begin
      @(negedge clk_cfg);
    end else if (phase == 4'd2 || phase == 4'd3) begin
      waited = 0;
      do begin
        @(negedge clk_cfg);
        waited++;
        if (cfg_ack !== 1'b1 && waited >= CFG_WAIT_LIMIT)
          fail($sformatf("no cfg_ack for the write of register %h before the reset", address));
      end while (cfg_ack !== 1'b1);
      if (phase == 4'd3) begin
        cfg_req = 1'b0;
        #(CFG_PERIOD_NS / 4.0);
        if (cfg_ack !== 1'b1)
          fail("cfg_ack fell before the phase 3 register-port reset");
      end
    end else if (phase != 4'd0) begin
      fail($sformatf("register-port reset phase %0d is not defined", phase));
    end

    rst_cfg_n = 1'b0;
    repeat (3) begin
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b0)
        fail("cfg_ack high during the register-port reset");
    end
    if (phase == 4'd3) #(CFG_PERIOD_NS / 4.0);
    rst_cfg_n = 1'b1;
    first_request_after_release(phase);
  endtask

  // First request after a register-port reset
  // Interface specification, section "Resets": a request held from the
  // release is taken at the fifth rising edge of clk_cfg and acknowledged at
  // the ninth, also after a reset that cut an access. Edge 1 is the first
  // rising edge after the release, which the bench makes at least a quarter
  // period ahead of it.
  localparam int FIRST_REQUEST_EDGE = 5;
  localparam int FIRST_ACK_EDGE = 9;

  task automatic first_request_after_release(input logic [3:0] phase);
    int edges;
    int waited;

    cfg_we = 1'b0;
    cfg_addr = ID_ADDRESS;
    cfg_wdata = '0;
    cfg_req = 1'b1;
    cfg_reading = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edges++;
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b1 && edges >= CFG_WAIT_LIMIT)
        fail($sformatf("no cfg_ack for the read of ID held from the release of rst_cfg_n after %0d clk_cfg edges",
                       edges));
    end while (cfg_ack !== 1'b1);
    $display("grake_tb: read held from the release of rst_cfg_n (phase %0d) acknowledged at clk_cfg edge %0d",
             phase, edges);

    if (edges != FIRST_ACK_EDGE)
      fail($sformatf("read held from the release of rst_cfg_n (phase %0d) acknowledged at clk_cfg edge %0d, not %0d, so it was not taken at edge %0d",
                     phase, edges, FIRST_ACK_EDGE, FIRST_REQUEST_EDGE));

    if (cfg_rdata !== ID_VALUE)
      fail($sformatf("ID read after the release of rst_cfg_n returned %h, expected %h", cfg_rdata, ID_VALUE));
    cfg_read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_addr = '0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b0) begin
        if (cfg_rdata !== cfg_read_data)
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high after the ID read",
                         cfg_read_data, cfg_rdata));
        waited++;
        if (waited >= CFG_WAIT_LIMIT)
          fail($sformatf("cfg_ack still high %0d clk_cfg cycles after the ID read", waited));
      end
    end while (cfg_ack !== 1'b0);
    cfg_active = 1'b0;
  endtask

  // Register access cut by a core reset
  // CORE_RESET_AT arms it for the next write or CFG_READ_ACROSS. rst_n falls
  // at falling edge DELAY of clk, counting as edge 0 the first after cfg_req
  // rises, or with HELD the first after cfg_ack rises, and rises HOLD cycles
  // later. A held request stays up until the release. The port must
  // acknowledge either before the assertion or after the release, and the
  // side is kept for the read that checks the value.
  logic        reset_armed = 1'b0;
  int          armed_delay = 0;
  int          armed_hold = 0;
  logic        armed_held = 1'b0;
  logic        across_known = 1'b0;
  logic        across_before = 1'b0;
  logic [31:0] across_value = '0;

  function automatic string across_side();
    string side;
    side = across_before ? "before the core reset" : "after its release";
    return side;
  endfunction

  task automatic cfg_access_across(input logic write, input logic [7:0] address, input logic [31:0] data);
    int    limit;
    int    waited;
    logic  reset_started;
    logic  reset_done;
    string what;

    if (write) what = $sformatf("write of register %h", address);
    else what = $sformatf("read of register %h", address);
    limit = CFG_WAIT_LIMIT + int'(real'(armed_delay + armed_hold) * clk_period_ns / CFG_PERIOD_NS);
    reset_armed = 1'b0;
    reset_started = 1'b0;
    reset_done = 1'b0;

    @(negedge clk_cfg);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      waited++;
      if (waited > CFG_WAIT_LIMIT)
        fail($sformatf("cfg_ack not low before the %s", what));
      @(negedge clk_cfg);
    end

    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_active = 1'b1;
    cfg_reading = !write;

    fork
      begin
        if (armed_held) wait (cfg_ack === 1'b1);
        @(negedge clk);
        repeat (armed_delay) @(negedge clk);
        rst_n = 1'b0;
        reset_started = 1'b1;
        repeat (armed_hold) @(negedge clk);
        rst_n = 1'b1;
        reset_done = 1'b1;
      end

      begin
        wait (cfg_ack === 1'b1);
        if (reset_started && !reset_done)
          fail($sformatf("cfg_ack rose during the core reset, %0d cycles into the %s",
                         armed_delay, what));
        across_before = !reset_started;

        // One acknowledge for the request
        while (cfg_req === 1'b1) begin
          @(posedge cfg_ack or negedge cfg_req);
          if (cfg_req === 1'b1 && cfg_ack === 1'b1)
            fail($sformatf("cfg_ack rose twice for the %s", what));
        end
      end

      begin
        waited = 0;
        do begin
          @(negedge clk_cfg);
          waited++;
          if (cfg_ack !== 1'b1 && waited >= limit)
            fail($sformatf("no cfg_ack for the %s cut by a core reset after %0d clk_cfg cycles", what,
                           waited));
        end while (cfg_ack !== 1'b1);
        cfg_read_data = cfg_rdata;

        while (armed_held && !reset_done) @(negedge clk_cfg);

        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        waited = 0;
        do begin
          @(negedge clk_cfg);
          if (cfg_ack !== 1'b0) begin
            waited++;
            if (waited >= CFG_WAIT_LIMIT)
              fail($sformatf("cfg_ack still high %0d clk_cfg cycles after the %s", waited, what));
          end
        end while (cfg_ack !== 1'b0);
        cfg_active = 1'b0;
      end
    join

    across_known = 1'b1;
    what = {what, armed_held ? " held" : ""};
    $display("grake_tb: %s, rst_n low %0d cycles from edge %0d: acknowledged %s%s", what, armed_hold,
             armed_delay, across_side(), write ? "" : $sformatf(", read %h", cfg_read_data));
  endtask

  // Program operations
  // Each one starts on a falling edge of clk and returns on one.
  task automatic send_beat(input logic [47:0] data, input int idle_cycles);
    int waited;
    fin_data = data;
    fin_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (!beat_taken && waited >= BEAT_WAIT_LIMIT)
        fail($sformatf("beat %h not taken in %0d cycles", data, waited));
    end while (!beat_taken);
    fin_valid = 1'b0;
    fin_data = '0;
    repeat (idle_cycles) @(negedge clk);
  endtask

  task automatic core_reset(input int cycles);
    int limit;
    limit = CFG_WAIT_LIMIT + int'(real'(cycles) * clk_period_ns / CFG_PERIOD_NS);

    rst_n = 1'b0;
    fin_data = RESET_BEAT;
    fin_valid = 1'b1;
    cfg_access_done = 1'b0;
    fork
      begin
        cfg_access(1'b0, ID_ADDRESS, '0, limit);
        cfg_access_done = 1'b1;
      end
    join_none
    repeat (cycles) @(negedge clk);

    rst_n = 1'b1;
    fin_valid = 1'b0;
    fin_data = '0;
    wait (cfg_access_done);
    if (cfg_read_data !== ID_VALUE)
      fail($sformatf("ID read across a core reset returned %h, expected %h", cfg_read_data, ID_VALUE));
    @(negedge clk);
  endtask

  task automatic drain(input longint limit);
    longint waited;
    waited = 0;
    while (!stream_complete()) begin
      if (waited >= limit)
        fail($sformatf("drain timed out after %0d cycles with %0d of %0d expected beats done",
                       waited, expect_next, expect_count));
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic print_rate();
    longint milli;
    if (rate_cycles == 0)
      fail("RATE_STOP with no cycles counted");
    milli = (rate_symbols * PACE_CYCLES * 2000 + rate_cycles) / (2 * rate_cycles);
    $display("FIGURE symbols_per_slot %0d.%03d", milli / 1000, milli % 1000);
  endtask

  // Watchdog
  // Armed at the start of each case with that case's budget, and looked at
  // every microsecond.
  localparam real WATCHDOG_POLL_NS = 1000.0;

  logic watchdog_armed = 1'b0;
  real  watchdog_ns = 0.0;
  real  watchdog_deadline_ns = 0.0;

  initial begin
    forever begin
      #(WATCHDOG_POLL_NS);
      if (watchdog_armed && $realtime >= watchdog_deadline_ns)
        fail($sformatf("watchdog: the program has not ended after %0.1f us", watchdog_ns / 1000.0));
    end
  end

  task automatic load_case(input string name);
    string folder;
    logic [63:0] word;
    longint budget_cycles;
    int cfg_accesses;
    logic found_end;

    case_name = name;
    folder = {CASES, name};

    program_words[0] = NOT_LOADED;
    $readmemh({folder, "/program.hex"}, program_words);
    header = program_words[0];
    if (header === NOT_LOADED)
      fail($sformatf("%s/program.hex is missing or empty", folder));
    if (header[63:56] !== OP_HEADER || $isunknown(header[32:0]))
      fail($sformatf("%s/program.hex does not start with a HEADER", folder));
    lossy = header[32];
    lossy_from = int'(header[55:36]);
    expect_count = int'(header[31:0]);
    if (header[31:0] > EXPECT_DEPTH)
      fail($sformatf("HEADER lists %0d expected beats, more than the bench holds", header[31:0]));
    if (lossy_from > expect_count)
      fail($sformatf("HEADER starts the lossy compare at beat %0d of %0d", lossy_from, expect_count));

    if (expect_count > 0) begin
      expect_words[expect_count - 1] = NOT_LOADED;
      $readmemh({folder, "/expect.hex"}, expect_words);
      if ($isunknown(expect_words[expect_count - 1]) ||
          expect_words[expect_count - 1][63:48] != 16'h0000)
        fail($sformatf("%s/expect.hex holds fewer than %0d words", folder, expect_count));
    end

    // Check the operations and estimate the run time
    budget_cycles = START_IDLE_CYCLES;
    cfg_accesses = 0;
    found_end = 1'b0;
    for (program_length = 1; program_length < PROGRAM_DEPTH && !found_end; program_length++) begin
      word = program_words[program_length];
      if ($isunknown(word))
        fail($sformatf("program word %0d is unknown (no END before it?)", program_length));
      case (word[63:56])
        OP_BEAT: budget_cycles += 1 + longint'(word[55:48]);
        OP_IDLE, OP_DRAIN: budget_cycles += longint'(word[31:0]);
        OP_CORE_RESET: begin
          budget_cycles += longint'(word[31:0]);
          cfg_accesses++;
        end
        OP_CFG_WRITE, OP_CFG_READ, OP_FIGURE, OP_CFG_RESET, OP_CFG_READ_EITHER, OP_CFG_READ_ACROSS:
          cfg_accesses++;
        OP_CORE_RESET_AT: budget_cycles += longint'(word[15:0]) + longint'(word[31:16]);
        OP_READY:
          if (word[35:32] > 4'd2)
            fail($sformatf("program word %0d: READY mode %0d is not defined", program_length,
                           word[35:32]));
        OP_RATE_START, OP_RATE_STOP: ;
        OP_END: begin
          budget_cycles += END_DRAIN_CYCLES + END_QUIET_CYCLES;
          found_end = 1'b1;
        end
        OP_HEADER:
          fail($sformatf("program word %0d is a HEADER (no END before it?)", program_length));
        default:
          fail($sformatf("program word %0d: operation %h is not defined", program_length,
                         word[63:56]));
      endcase
    end
    if (!found_end)
      fail("the program has no END");

    // A quarter over the estimate, and 20 us for the resets
    watchdog_ns = 1.25 * (real'(budget_cycles) * clk_period_ns +
                          real'(cfg_accesses) * 4.0 * CFG_WAIT_LIMIT * CFG_PERIOD_NS) + 20000.0;

    $display("grake_tb: test %s, %0d program words, %0d expected beats, %s compare, clk %0.3f ns",
             name, program_length, expect_count,
             !lossy ? "exact" : lossy_from == 0 ? "lossy" : $sformatf("lossy from beat %0d", lossy_from),
             clk_period_ns);
  endtask

  task automatic report_figure(input string name, input logic [31:0] value, input int low,
                               input int high);
    $display("FIGURE %s %0d", name, value);
    if (value < low || value > high)
      fail($sformatf("%s is %0d, outside %0d to %0d (program word %0d)", name, value, low, high, pc));
  endtask

  task automatic run_operation(input logic [63:0] word);
    if (reset_armed && word[63:56] != OP_CFG_WRITE && word[63:56] != OP_CFG_READ_ACROSS)
      fail($sformatf("program word %0d: a core reset is armed for operation %h", pc, word[63:56]));

    case (word[63:56])
      OP_BEAT: send_beat(word[47:0], int'(word[55:48]));

      OP_IDLE: repeat (word[31:0]) @(negedge clk);

      // A write acknowledged before a core reset leaves the reset value
      OP_CFG_WRITE: begin
        if (reset_armed) begin
          cfg_access_across(1'b1, word[39:32], word[31:0]);
          if (word[39:32] == CODE_MASK_ADDRESS && !across_before) code_mask = word[14:0];
        end else begin
          hold_cycles = int'(word[55:48]);
          hold_address = word[47:40];
          cfg_access(1'b1, word[39:32], word[31:0], CFG_WAIT_LIMIT);
          if (word[39:32] == CODE_MASK_ADDRESS) begin
            code_mask = word[14:0];
            code_mask_known = 1'b1;
          end
        end
        @(negedge clk);
      end

      OP_CFG_READ: begin
        hold_cycles = int'(word[55:48]);
        hold_address = word[47:40];
        cfg_access(1'b0, word[39:32], '0, CFG_WAIT_LIMIT);
        if (cfg_read_data !== word[31:0])
          fail($sformatf("register %h read %h, expected %h (program word %0d)", word[39:32],
                         cfg_read_data, word[31:0], pc));
        @(negedge clk);
      end

      OP_CFG_READ_EITHER: begin
        cfg_access(1'b0, word[55:48], '0, CFG_WAIT_LIMIT);
        if (cfg_read_data !== {8'h00, word[47:24]} && cfg_read_data !== {8'h00, word[23:0]})
          fail($sformatf("register %h read %h, expected %h or %h (program word %0d)", word[55:48],
                         cfg_read_data, word[47:24], word[23:0], pc));
        @(negedge clk);
      end

      // The value for the side of the reset on which the read, or the cut
      // write before it, was acknowledged
      OP_CFG_READ_ACROSS: begin
        if (reset_armed) cfg_access_across(1'b0, word[55:48], '0);
        else cfg_access(1'b0, word[55:48], '0, CFG_WAIT_LIMIT);
        if (!across_known)
          fail($sformatf("program word %0d: CFG_READ_ACROSS follows no access cut by a core reset", pc));
        across_value = {8'h00, across_before ? word[47:24] : word[23:0]};
        if (cfg_read_data !== across_value)
          fail($sformatf("register %h read %h, expected %h for an access acknowledged %s (program word %0d)",
                         word[55:48], cfg_read_data, across_value, across_side(), pc));
        @(negedge clk);
      end

      OP_CORE_RESET_AT: begin
        reset_armed = 1'b1;
        armed_delay = int'(word[15:0]);
        armed_hold = int'(word[31:16]);
        armed_held = word[32];
      end

      OP_FIGURE: begin
        cfg_access(1'b0, word[39:32], '0, CFG_WAIT_LIMIT);
        case (word[7:0])
          8'd0: report_figure("update_cycles", cfg_read_data, UPDATE_CYCLES_MIN, UPDATE_CYCLES_BUDGET);
          8'd1: report_figure("weight_latency_cycles", cfg_read_data, UPDATE_CYCLES_MIN,
                              WEIGHT_LATENCY_BUDGET);
          default: fail($sformatf("figure %0d is not defined (program word %0d)", word[7:0], pc));
        endcase
        @(negedge clk);
      end

      OP_CORE_RESET: core_reset(int'(word[31:0]));

      // Non-blocking, so that the ready process sees the change on the next
      // falling edge whichever of the two runs first on this one
      OP_READY: begin
        ready_mode_request <= word[35:32];
        ready_argument_request <= word[31:0];
        ready_epoch <= ready_epoch + 1;
      end

      OP_DRAIN: drain(longint'(word[31:0]));

      OP_RATE_START: begin
        rate_symbols = 0;
        rate_cycles = 0;
        rate_on = 1'b1;
      end

      OP_RATE_STOP: begin
        rate_on = 1'b0;
        print_rate();
      end

      // A cut write may or may not reach the core
      OP_CFG_RESET: begin
        cfg_reset_write(word[39:32], word[31:0], word[43:40]);
        if (word[39:32] == CODE_MASK_ADDRESS) code_mask_known = 1'b0;
        @(negedge clk);
      end

      default: ;
    endcase
  endtask

  // Bench state of a case, set again before a follow-on case
  task automatic clear_case_state();
    expect_next = 0;
    beats_received = 0;
    marker_pending = 1'b0;
    marker_beat = '0;
    window_known = 1'b0;
    current_window = '0;
    dropped_earlier = 0;
    dropped_current = 0;
    markers_received = 0;
    beats_accepted = 0;
    rate_on = 1'b0;
    rate_symbols = 0;
    rate_cycles = 0;
    claims_seen = 0;
    symbols_after_claim = 0;
    largest_claim_gap = 0;
  endtask

  // Both resets, then time for the matrix initialisation. The resets start
  // high and fall, so that flops behind stopped clock gates see the edge.
  task automatic reset_both();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (START_IDLE_CYCLES) @(negedge clk);
  endtask

  // The loaded case from the reset on, with every check up to its end
  task automatic run_case();
    longint first_cycle;

    first_cycle = cycle_count;
    watchdog_deadline_ns = $realtime + watchdog_ns;
    watchdog_armed = 1'b1;

    for (pc = 1; program_words[pc][63:56] != OP_END; pc++)
      run_operation(program_words[pc]);

    drain(END_DRAIN_CYCLES);
    repeat (END_QUIET_CYCLES) @(negedge clk);
    if (marker_pending) fail($sformatf("marker %s at the end of the stream", beat_text(marker_beat)));

    $display("grake_tb: %s: %0d beats accepted, %0d of %0d expected beats done, %0d received (%0d markers), %0d cycles",
             case_name, beats_accepted, expect_next, expect_count, beats_received, markers_received,
             cycle_count - first_cycle);
    $display("grake_tb: %s: %0d row claims, %0d soft symbols delivered after their row was claimed, at most %0d of %0d free-running cycles later",
             case_name, claims_seen, symbols_after_claim, largest_claim_gap, CLAIM_SLACK_CYCLES);
    if (claim_errors != 0) fail($sformatf("%0d soft symbols failed the row-claim check", claim_errors));
  endtask

  // +test=NAME runs the case NAME of the cases folder. With +then=OTHER, or
  // a list such as +then=OTHER,LAST, each case of the list follows in turn
  // after both resets again, from the same start as a run of its own, with
  // its own expected values and checks, and the run passes only if every
  // case passes.
  initial begin
    string follow_ons[$];
    string previous;
    int first;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("then=%s", then_name));
    first = 0;
    for (int index = 0; index <= then_name.len(); index++)
      if (index == then_name.len() || then_name.getc(index) == ",") begin
        if (index == first && then_name != "")
          fail($sformatf("+then=%s names an empty case", then_name));
        if (index > first) follow_ons.push_back(then_name.substr(first, index - 1));
        first = index + 1;
      end
    load_case(test_name);

    #1;
    reset_both();
    run_case();

    previous = test_name;
    foreach (follow_ons[index]) begin
      $display("grake_tb: test %s passed, %s follows after both resets", previous, follow_ons[index]);
      watchdog_armed = 1'b0;
      ready_mode_request <= '0;
      ready_argument_request <= '0;
      ready_epoch <= ready_epoch + 1;
      @(negedge clk);
      load_case(follow_ons[index]);
      clear_case_state();
      reset_both();
      run_case();
      previous = follow_ons[index];
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
