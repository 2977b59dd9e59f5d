// RLS engine. It keeps the upper triangle of P in the matrix SRAM and updates
// it once for every impairment vector it takes from the estimator. We copy u,
// read P row by row on the g lane to form g and t, bring alpha into the
// divider's range and divide it into 2^30, scale g to g', and then read and
// rewrite every word on the update lane, alternating reads and writes on the
// single port. A gain that overflows its 24 bits halves P instead. Each written
// word also goes to the weight unit. After reset and on restart the matrix is
// set to diag(P_INIT).
module grake_rls #(
  parameter int NUM_DELAYS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // estimator
  input  logic                        vec_valid,
  input  logic [2*NUM_DELAYS*36-1:0]  vec_u,
  input  logic                        vec_final,
  input  logic [29:0]                 vec_desc,
  output logic                        vec_take,

  // configuration and status
  input  logic [3:0]                  k_cfg,
  input  logic [22:0]                 p_init,
  input  logic                        restart,
  output logic                        update_done,
  output logic [9:0]                  update_cycles,
  output logic                        rls_busy,
  output logic                        init_busy,

  // weight unit
  output logic                        upd_start,
  output logic                        upd_final,
  output logic [29:0]                 upd_desc,
  output logic                        pw_valid,
  output logic [3:0]                  pw_i,
  output logic [3:0]                  pw_j,
  output logic [47:0]                 pw_data,
  output logic                        upd_end
);

  localparam int N = 2 * NUM_DELAYS;
  localparam int WORDS = N * (N + 1) / 2;
  localparam int INDEX_WIDTH = $clog2(N);
  localparam logic [3:0] LAST_INDEX = 4'(N - 1);
  localparam logic [7:0] LAST_ADDRESS = 8'(WORDS - 1);

  localparam logic [1:0] MODE_G = 2'd0;
  localparam logic [1:0] MODE_T = 2'd1;
  localparam logic [1:0] MODE_SCALE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    TAKE,
    RUN,
    FINISH
  } state_type;

  typedef struct packed {
    logic       valid;
    logic       conj;
    logic       diagonal;
    logic       first;
    logic       last;
    logic       final_slot;
    logic [3:0] target;
    logic [3:0] source;
  } slot_type;

  typedef struct packed {
    logic [1:0] mode;
    logic       first;
    logic       last;
    logic [3:0] index;
  } g_tag_type;

  typedef struct packed {
    logic       last;
    logic       no_scale;
    logic [3:0] row;
    logic [3:0] column;
    logic [7:0] address;
  } update_tag_type;

  // Rounding to the gain width: rnd(value, 16), with the overflow flag above
  // the 24 bits
  function automatic logic [24:0] round_to_gain(input logic signed [45:0] value);
    logic signed [45:0] shifted;
    shifted = (value + 46'sd32768) >>> 16;
    if (shifted > 46'sd8388607) begin
      return {1'b1, 24'h7FFFFF};
    end else if (shifted < -46'sd8388608) begin
      return {1'b1, 24'h800000};
    end else begin
      return {1'b0, shifted[23:0]};
    end
  endfunction

  // Saturation to 18 bits
  function automatic logic [17:0] saturate_18(input logic signed [30:0] value);
    if (value > 31'sd131071) begin
      return 18'h1FFFF;
    end else if (value < -31'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  // Column operand: sat_18(rnd(part, c))
  function automatic logic [17:0] round_to_column(input logic signed [23:0] part, input logic [2:0] shift);
    logic signed [23:0] shifted;
    logic signed [24:0] rounded;
    shifted = part >>> (shift - 3'd1);
    rounded = (25'(shifted) + 25'sd1) >>> 1;
    if (shift == 3'd0) begin
      return part[17:0];
    end else begin
      return saturate_18(31'(rounded));
    end
  endfunction

  // Rounding to the matrix width: sat_24(rnd(value, 14))
  function automatic logic [23:0] round_to_matrix(input logic signed [40:0] value);
    logic signed [40:0] shifted;
    shifted = (value + 41'sd8192) >>> 14;
    if (shifted > 41'sd8388607) begin
      return 24'h7FFFFF;
    end else if (shifted < -41'sd8388608) begin
      return 24'h800000;
    end else begin
      return shifted[23:0];
    end
  endfunction

  // Address of the first word of a row of the upper triangle
  function automatic logic [7:0] row_start(input logic [3:0] row);
    int r;
    r = int'(row);
    return 8'(r * N - r * (r - 1) / 2);
  endfunction

  // Wake-up logic
  // control_enable and restart_pending are the engine's only flops on the
  // free clock. The control gate opens one cycle ahead of the work it clocks.

  state_type state;
  logic      init_pending;
  logic      restart_pending;
  logic      control_enable;
  logic      init_request;
  logic      init_start;

  assign init_request = init_pending || restart_pending;
  assign init_start = control_enable && (state == IDLE) && init_request;

  // A restart during an initialisation is absorbed by it, and one during an
  // update waits for the update's last write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      restart_pending <= 1'b0;
    end else begin
      control_enable <= (state != IDLE) || init_request || restart || vec_valid;
      restart_pending <= (restart_pending || (restart && (state != INIT))) && !init_start;
    end
  end

  logic control_clk;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Sequencer

  logic       vector_load;
  logic       g_lane_enable;
  logic       update_lane_enable;
  logic       g_pass_active;
  logic       t_pass_active;
  logic       scale_pass_active;
  logic       update_pass_active;
  logic [3:0] t_index;
  logic [3:0] scale_index;
  logic [3:0] k_value;
  logic [22:0] p_init_held;
  logic [9:0] cycle_count;

  logic [3:0] pass_row;
  logic [3:0] pass_column;
  logic [3:0] pass_low;
  logic [3:0] pass_high;
  logic [7:0] pass_address;
  logic       pass_is_last;

  logic [7:0] word_address;
  logic [3:0] word_row;
  logic [3:0] word_column;
  logic       word_phase;
  logic       word_step;
  logic       word_is_last;

  slot_type   slot_delay_3;

  logic       slot_valid_1;
  logic       slot_valid_2;
  logic       slot_valid_3;
  logic [3:0] slot_row;
  logic [3:0] slot_column;

  logic       g_out_valid;
  g_tag_type  g_out_tag;
  logic       recip_done;
  logic       update_e_valid;
  // verilator lint_off UNUSEDSIGNAL
  update_tag_type update_e_tag;
  // verilator lint_on UNUSEDSIGNAL
  logic       write_last;
  logic       scale_first_written;
  logic       scale_last_written;

  assign word_is_last = (word_address == LAST_ADDRESS);
  assign write_last = update_e_valid && update_e_tag.last;
  assign scale_first_written = g_out_valid && (g_out_tag.mode == MODE_SCALE) && (g_out_tag.index == 4'd0);
  assign scale_last_written = g_out_valid && (g_out_tag.mode == MODE_SCALE) && (g_out_tag.index == LAST_INDEX);

  // Word iterator of the initialisation and the update pass. Entries (i, j)
  // follow the rows of the upper triangle, which is also ascending address
  // order. The update pass stays two cycles on every word.
  always_comb begin
    if (state == INIT) begin
      word_step = 1'b1;
    end else if (update_pass_active) begin
      word_step = word_phase;
    end else begin
      word_step = 1'b0;
    end
  end

  // g pass slot
  // The g pass reads the full matrix row by row, one word a cycle, and reads
  // each off-diagonal word twice: as P_ij for g_i and as conj(P_ij) for g_j.
  // The products of one g_i then arrive together, so one accumulator serves
  // every row.
  always_comb begin
    if (pass_column < pass_row) begin
      pass_low = pass_column;
      pass_high = pass_row;
    end else begin
      pass_low = pass_row;
      pass_high = pass_column;
    end
    pass_address = row_start(pass_low) + 8'(pass_high - pass_low);
    pass_is_last = (pass_row == LAST_INDEX) && (pass_column == LAST_INDEX);
  end

  // The slot that meets its read data three cycles later is decoded from a
  // second pair of counters that runs behind the first.
  always_comb begin
    slot_delay_3.valid = slot_valid_3;
    slot_delay_3.conj = (slot_column < slot_row);
    slot_delay_3.diagonal = (slot_row == slot_column);
    slot_delay_3.first = (slot_column == 4'd0);
    slot_delay_3.last = (slot_column == LAST_INDEX);
    slot_delay_3.final_slot = (slot_row == LAST_INDEX) && (slot_column == LAST_INDEX);
    slot_delay_3.target = slot_row;
    slot_delay_3.source = slot_column;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      init_pending <= 1'b1;
      vector_load <= 1'b0;
      g_lane_enable <= 1'b0;
      update_lane_enable <= 1'b0;
      cycle_count <= '0;
      upd_start <= 1'b0;
      upd_end <= 1'b0;
      update_done <= 1'b0;
    end else begin
      vector_load <= 1'b0;
      upd_start <= 1'b0;
      upd_end <= 1'b0;
      update_done <= 1'b0;
      cycle_count <= cycle_count + 10'd1;

      // Top-level states
      case (state)
        IDLE: begin
          if (init_request) begin
            state <= INIT;
            init_pending <= 1'b0;
          end else if (vec_valid) begin
            state <= TAKE;
            vector_load <= 1'b1;
            cycle_count <= '0;
          end
        end
        INIT: begin
          if (word_is_last) begin
            state <= IDLE;
          end
        end
        TAKE: begin
          state <= RUN;
          upd_start <= 1'b1;
          g_lane_enable <= 1'b1;
        end
        RUN: begin
          if (write_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          upd_end <= 1'b1;
          update_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Lane enables
      if (recip_done) begin
        update_lane_enable <= 1'b1;
      end
      if (scale_last_written) begin
        g_lane_enable <= 1'b0;
      end
      if (write_last) begin
        update_lane_enable <= 1'b0;
      end
    end
  end

  // Pass and word iterators
  // Each changes in only part of an update, so each has a gate below the
  // control gate instead of an enable on the control clock.
  logic pass_step;
  logic pass_clk;
  logic word_load;
  logic word_clk;

  assign pass_step = (state == TAKE) || g_pass_active || slot_valid_1 || slot_valid_2 || slot_valid_3;
  assign word_load = (state == INIT) || update_pass_active || ((state == IDLE) && init_request) || scale_first_written;

  clock_gate u_pass_gate (
    .clk       (control_clk),
    .enable    (pass_step),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  // g pass, delayed by the SRAM read to meet its data
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_pass_active <= 1'b0;
      pass_row <= '0;
      pass_column <= '0;
      slot_valid_1 <= 1'b0;
      slot_valid_2 <= 1'b0;
      slot_valid_3 <= 1'b0;
    end else begin
      if (state == TAKE) begin
        g_pass_active <= 1'b1;
        pass_row <= '0;
        pass_column <= '0;
      end else if (g_pass_active) begin
        if (pass_is_last) begin
          g_pass_active <= 1'b0;
        end
        if (pass_column == LAST_INDEX) begin
          pass_row <= pass_row + 4'd1;
          pass_column <= '0;
        end else begin
          pass_column <= pass_column + 4'd1;
        end
      end

      slot_valid_1 <= g_pass_active;
      slot_valid_2 <= slot_valid_1;
      slot_valid_3 <= slot_valid_2;
    end
  end

  // Word iterator
  clock_gate u_word_gate (
    .clk       (control_clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pass_active <= 1'b0;
      word_address <= '0;
      word_row <= '0;
      word_column <= '0;
      word_phase <= 1'b0;
    end else begin
      if (((state == IDLE) && init_request) || scale_first_written) begin
        word_address <= '0;
        word_row <= '0;
        word_column <= '0;
        word_phase <= 1'b0;
      end else if (word_step) begin
        word_phase <= 1'b0;
        word_address <= word_address + 8'd1;
        if (word_column == LAST_INDEX) begin
          word_row <= word_row + 4'd1;
          word_column <= word_row + 4'd1;
        end else begin
          word_column <= word_column + 4'd1;
        end
      end else if (update_pass_active) begin
        word_phase <= 1'b1;
      end

      // Update pass starts once g'_0 is written; row i needs g'_i only 2i
      // words later, well after the g' pass has written it.
      if (scale_first_written) begin
        update_pass_active <= 1'b1;
      end else if (update_pass_active && word_step && word_is_last) begin
        update_pass_active <= 1'b0;
      end
    end
  end

  // Held values and slot tags
  // They load a few times an update, so they get gates of their own instead
  // of an enable on the control clock, which runs through the whole update.
  logic hold_load;
  logic hold_clk;
  logic slot_step;
  logic slot_clk;

  assign hold_load = ((state == IDLE) && init_request) || (state == TAKE) || (state == FINISH);
  assign slot_step = slot_valid_3 || (state == TAKE);

  clock_gate u_hold_gate (
    .clk       (control_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_value <= 4'd4;
      p_init_held <= '0;
      upd_final <= 1'b0;
      upd_desc <= '0;
      update_cycles <= '0;
    end else begin
      case (state)
        IDLE: begin
          p_init_held <= p_init;
        end
        TAKE: begin
          upd_final <= vec_final;
          upd_desc <= vec_desc;
          if (k_cfg < 4'd4) begin
            k_value <= 4'd4;
          end else if (k_cfg > 4'd8) begin
            k_value <= 4'd8;
          end else begin
            k_value <= k_cfg;
          end
        end
        FINISH: begin
          update_cycles <= cycle_count + 10'd1;
        end
        default: begin
        end
      endcase
    end
  end

  clock_gate u_slot_gate (
    .clk       (control_clk),
    .enable    (slot_step),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (state == TAKE) begin
      slot_row <= '0;
      slot_column <= '0;
    end else if (slot_column == LAST_INDEX) begin
      slot_row <= slot_row + 4'd1;
      slot_column <= '0;
    end else begin
      slot_column <= slot_column + 4'd1;
    end
  end

  assign vec_take = vector_load;
  assign rls_busy = (state == TAKE) || (state == RUN) || (state == FINISH);
  assign init_busy = init_request || (state == INIT);

  // Impairment vector copy

  logic                   vector_clk;
  logic [N-1:0][35:0]     u_vector;

  clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (vector_load),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    u_vector <= vec_u;
  end

  // Matrix SRAM

  logic        sram_read;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_write_data;
  logic [47:0] sram_read_data;
  logic [47:0] init_word;
  logic [47:0] update_word;

  always_comb begin
    if (word_row == word_column) begin
      init_word = {1'b0, p_init_held, 24'd0};
    end else begin
      init_word = '0;
    end
  end

  assign sram_read = g_pass_active || (update_pass_active && !word_phase);
  assign sram_write = (state == INIT) || update_e_valid;

  always_comb begin
    if (update_e_valid) begin
      sram_address = update_e_tag.address;
    end else if (g_pass_active) begin
      sram_address = pass_address;
    end else begin
      sram_address = word_address;
    end
  end

  // Outside the initialisation the write data stays on the new word, which
  // changes once a word. Falling back to the initial word between writes would
  // switch the write-data register's input twice a word behind its closed gate.
  assign sram_write_data = (state == INIT) ? init_word : update_word;

  sram_256x48 u_matrix (
    .clk        (control_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (sram_read),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .held_data  (pw_data),
    .read_data  (sram_read_data)
  );

  // Written words to the weight unit
  // The word itself is the SRAM's write-data register, which holds it until
  // the next write, two cycles on.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= update_e_valid;
    end
  end

  logic written_clk;

  clock_gate u_written_gate (
    .clk       (control_clk),
    .enable    (update_e_valid),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    pw_i <= update_e_tag.row;
    pw_j <= update_e_tag.column;
  end

  // g lane: g = P u, t = Re(u^H g), alpha, q and g' = g q

  logic g_lane_clk;

  clock_gate u_g_lane_gate (
    .clk       (clk),
    .enable    (g_lane_enable),
    .scan_en   (scan_en),
    .gated_clk (g_lane_clk)
  );

  // t and g' pass indexes
  logic t_step;
  logic t_pass_clk;
  logic scale_step;
  logic scale_pass_clk;

  assign t_step = t_pass_active || (slot_delay_3.valid && slot_delay_3.final_slot);
  assign scale_step = scale_pass_active || recip_done;

  clock_gate u_t_pass_gate (
    .clk       (g_lane_clk),
    .enable    (t_step),
    .scan_en   (scan_en),
    .gated_clk (t_pass_clk)
  );

  // t pass follows the last g slot without a gap
  always_ff @(posedge t_pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      t_pass_active <= 1'b0;
      t_index <= '0;
    end else if (slot_delay_3.valid && slot_delay_3.final_slot) begin
      t_pass_active <= 1'b1;
      t_index <= '0;
    end else begin
      t_index <= t_index + 4'd1;
      if (t_index == LAST_INDEX) begin
        t_pass_active <= 1'b0;
      end
    end
  end

  clock_gate u_scale_pass_gate (
    .clk       (g_lane_clk),
    .enable    (scale_step),
    .scan_en   (scan_en),
    .gated_clk (scale_pass_clk)
  );

  // g' pass after the division
  always_ff @(posedge scale_pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_pass_active <= 1'b0;
      scale_index <= '0;
    end else if (recip_done) begin
      scale_pass_active <= 1'b1;
      scale_index <= '0;
    end else begin
      scale_index <= scale_index + 4'd1;
      if (scale_index == LAST_INDEX) begin
        scale_pass_active <= 1'b0;
      end
    end
  end

  logic [N-1:0][47:0]     g_vector;
  logic [N-1:0][35:0]     scaled_vector;
  logic [N-1:0]           windup;
  logic [17:0]            quotient;

  // Operand select
  logic                   g_in_valid;
  logic                   g_in_conj;
  logic signed [23:0]     g_in_x_i;
  logic signed [23:0]     g_in_x_q;
  logic signed [17:0]     g_in_y_i;
  logic signed [17:0]     g_in_y_q;
  g_tag_type              g_in_tag;
  logic [3:0]             u_select;
  logic [3:0]             g_select;
  logic [35:0]            u_selected;
  logic [47:0]            g_selected;

  always_comb begin
    if (slot_delay_3.valid) begin
      u_select = slot_delay_3.source;
    end else begin
      u_select = t_index;
    end
    if (t_pass_active) begin
      g_select = t_index;
    end else begin
      g_select = scale_index;
    end
  end

  assign u_selected = u_vector[u_select];
  assign g_selected = g_vector[g_select];

  always_comb begin
    g_in_valid = 1'b0;
    g_in_conj = 1'b0;
    g_in_x_i = g_selected[47:24];
    g_in_x_q = g_selected[23:0];
    g_in_y_i = u_selected[35:18];
    g_in_y_q = u_selected[17:0];
    g_in_tag.mode = MODE_G;
    g_in_tag.first = 1'b0;
    g_in_tag.last = 1'b0;
    g_in_tag.index = scale_index;
    if (slot_delay_3.valid) begin
      g_in_valid = 1'b1;
      g_in_conj = slot_delay_3.conj;
      g_in_x_i = sram_read_data[47:24];
      g_in_x_q = sram_read_data[23:0];
      g_in_tag.first = slot_delay_3.first;
      g_in_tag.last = slot_delay_3.last;
      g_in_tag.index = slot_delay_3.target;
    end else if (t_pass_active) begin
      g_in_valid = 1'b1;
      g_in_conj = 1'b1;
      g_in_tag.mode = MODE_T;
      g_in_tag.first = (t_index == 4'd0);
      g_in_tag.last = (t_index == LAST_INDEX);
      g_in_tag.index = t_index;
    end else if (scale_pass_active) begin
      g_in_valid = 1'b1;
      g_in_y_i = quotient;
      g_in_y_q = '0;
      g_in_tag.mode = MODE_SCALE;
    end
  end

  logic signed [42:0]     g_out_i;
  logic signed [42:0]     g_out_q;

  grake_cmul #(
    .X_WIDTH       (24),
    .TAG_WIDTH     ($bits(g_tag_type)),
    .OUT_REGISTER  (1'b0),
    .HALF_PRODUCTS (1'b0)
  ) u_g_multiplier (
    .clk       (g_lane_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (g_in_valid),
    .in_conj   (g_in_conj),
    .in_x_i    (g_in_x_i),
    .in_x_q    (g_in_x_q),
    .in_y_i    (g_in_y_i),
    .in_y_q    (g_in_y_q),
    .in_tag    (g_in_tag),
    .out_valid (g_out_valid),
    .out_tag   (g_out_tag),
    .out_i     (g_out_i),
    .out_q     (g_out_q)
  );

  // Windup flags from the diagonal words of the g pass, at 15 x 2^19
  logic windup_load;
  logic windup_clk;

  assign windup_load = slot_delay_3.valid && slot_delay_3.diagonal;

  clock_gate u_windup_gate (
    .clk       (g_lane_clk),
    .enable    (windup_load),
    .scan_en   (scan_en),
    .gated_clk (windup_clk)
  );

  always_ff @(posedge windup_clk) begin
    windup[slot_delay_3.target[INDEX_WIDTH-1:0]] <= !sram_read_data[47] && (sram_read_data[46:43] == 4'b1111);
  end

  // Accumulate stage
  // The g accumulator and t share one adder. The accumulator starts from the
  // first product of a row instead of being cleared.
  logic signed [45:0]     accumulator_i;
  logic signed [45:0]     accumulator_q;
  logic signed [45:0]     t_sum;
  logic signed [45:0]     base_i;
  logic signed [45:0]     base_q;
  logic signed [45:0]     sum_i;
  logic signed [45:0]     sum_q;
  logic signed [45:0]     row_sum_i;
  logic signed [45:0]     row_sum_q;
  logic [3:0]             row_index;
  logic                   row_ready;
  logic                   t_done;
  logic                   g_write;
  logic                   t_write;

  always_comb begin
    if (g_out_tag.first) begin
      base_i = '0;
      base_q = '0;
    end else if (g_out_tag.mode == MODE_T) begin
      base_i = t_sum;
      base_q = '0;
    end else begin
      base_i = accumulator_i;
      base_q = accumulator_q;
    end
    sum_i = base_i + 46'(g_out_i);
    sum_q = base_q + 46'(g_out_q);
  end

  always_ff @(posedge g_lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
      t_done <= 1'b0;
    end else begin
      row_ready <= g_write && g_out_tag.last;
      t_done <= t_write && g_out_tag.last;
    end
  end

  // Each register group has its own gate below the lane gate. A row of g or g'
  // takes one value an update, so a free lane clock on them would cost most of
  // the engine's clock power.
  logic               scale_write;
  logic               row_load;
  logic               accumulator_clk;
  logic               row_clk;
  logic               t_clk;
  logic signed [42:0] scale_input_i;
  logic signed [42:0] scale_input_q;

  assign g_write = g_out_valid && (g_out_tag.mode == MODE_G);
  assign t_write = g_out_valid && (g_out_tag.mode == MODE_T);
  assign scale_write = g_out_valid && (g_out_tag.mode == MODE_SCALE);

  clock_gate u_accumulator_gate (
    .clk       (g_lane_clk),
    .enable    (g_write),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_i <= sum_i;
    accumulator_q <= sum_q;
  end

  // A flop behind a closed gate holds its clock low, so its master latch is
  // transparent and every change at D still switches it. The groups below
  // therefore take the lane output through an AND with their own enable, and
  // the shared g' rounding sees it only in the scale pass. The accumulator
  // loads in nearly every lane cycle and gains nothing from one.
  assign scale_input_i = scale_write ? g_out_i : '0;
  assign scale_input_q = scale_write ? g_out_q : '0;

  // g rounded to 24 bits
  logic [24:0] row_gain_i;
  logic [24:0] row_gain_q;
  logic [47:0] row_gain;
  logic        row_overflow;
  logic [5:0]  row_spread;

  assign row_gain_i = round_to_gain(row_sum_i);
  assign row_gain_q = round_to_gain(row_sum_q);
  assign row_gain = {row_gain_i[23:0], row_gain_q[23:0]};
  assign row_overflow = row_gain_i[24] || row_gain_q[24];

  // Bit k of the spread is set where a part of the row does not fit 18 + k bits
  for (genvar b = 0; b < 6; b++) begin : spread_bit
    assign row_spread[b] = (row_gain_i[17 + b] != row_gain_i[23]) || (row_gain_q[17 + b] != row_gain_q[23]);
  end

  // Overflow and spread over the rows of one update
  logic       gain_clk;
  logic       gain_overflow;
  logic [5:0] gain_spread;
  logic [2:0] column_shift;

  clock_gate u_gain_gate (
    .clk       (g_lane_clk),
    .enable    (row_ready),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (row_index == 4'd0) begin
      gain_overflow <= row_overflow;
      gain_spread <= row_spread;
    end else begin
      gain_overflow <= gain_overflow || row_overflow;
      gain_spread <= gain_spread | row_spread;
    end
  end

  // c, the shared exponent of the column operands
  always_comb begin
    column_shift = 3'd0;
    for (int b = 0; b < 6; b++) begin
      if (gain_spread[b]) begin
        column_shift = 3'(b + 1);
      end
    end
  end

  // g' = sat_18(rnd(g q, 16 + e + 3 - c)), rounded once for every row
  logic [4:0]         scale_shift;
  logic signed [42:0] scale_shifted_i;
  logic signed [42:0] scale_shifted_q;
  logic [35:0]        scaled_rounded;

  assign scale_shifted_i = scale_input_i >>> (scale_shift - 5'd1);
  assign scale_shifted_q = scale_input_q >>> (scale_shift - 5'd1);
  assign scaled_rounded = {saturate_18(31'((44'(scale_shifted_i) + 44'sd1) >>> 1)),
                           saturate_18(31'((44'(scale_shifted_q) + 44'sd1) >>> 1))};

  for (genvar r = 0; r < N; r++) begin : g_row
    logic        g_load;
    logic        scaled_load;
    logic        g_clk;
    logic        scaled_clk;
    logic [47:0] g_q;
    logic [35:0] scaled_value;

    assign g_load = row_ready && (row_index == 4'(r));
    assign scaled_load = scale_write && (g_out_tag.index == 4'(r));

    clock_gate u_g_gate (
      .clk       (g_lane_clk),
      .enable    (g_load),
      .scan_en   (scan_en),
      .gated_clk (g_clk)
    );

    always_ff @(posedge g_clk) begin
      g_q <= g_load ? row_gain : '0;
    end

    clock_gate u_scaled_gate (
      .clk       (g_lane_clk),
      .enable    (scaled_load),
      .scan_en   (scan_en),
      .gated_clk (scaled_clk)
    );

    // The row's AND takes the index match alone. With the whole enable the
    // shared AND above is redundant to synthesis, which drops it, and the g'
    // rounding then switches with every product of the g pass.
    always_ff @(posedge scaled_clk) begin
      if (g_out_tag.index == 4'(r)) begin
        scaled_value <= scaled_rounded;
      end else begin
        scaled_value <= '0;
      end
    end

    assign g_vector[r] = g_q;
    assign scaled_vector[r] = scaled_value;
  end

  assign row_load = g_write && g_out_tag.last;

  clock_gate u_row_gate (
    .clk       (g_lane_clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_sum_i <= row_load ? sum_i : '0;
    row_sum_q <= row_load ? sum_q : '0;
    row_index <= row_load ? g_out_tag.index : '0;
  end

  clock_gate u_t_gate (
    .clk       (g_lane_clk),
    .enable    (t_write),
    .scan_en   (scan_en),
    .gated_clk (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_sum <= t_write ? sum_i : '0;
  end

  // a = lambda + max(0, rnd(t, 16)). Above the divider's range alpha is a
  // taken down by e bits and rounded up, so that g' never grows.
  logic signed [29:0]     t_rounded;
  logic [14:0]            lambda;
  logic [29:0]            alpha_sum;
  logic [3:0]             alpha_exponent;
  logic [17:0]            alpha;

  always_comb begin
    t_rounded = 30'((t_sum + 46'sd32768) >>> 16);
    lambda = 15'd16384 - (15'd16384 >> k_value);
    if (t_rounded <= 30'sd0) begin
      alpha_sum = 30'(lambda);
    end else begin
      alpha_sum = 30'(lambda) + 30'(t_rounded);
    end
    alpha_exponent = 4'd0;
    for (int b = 18; b < 30; b++) begin
      if (alpha_sum[b]) begin
        alpha_exponent = 4'(b - 16);
      end
    end
    if (alpha_exponent == 4'd0) begin
      alpha = alpha_sum[17:0];
    end else begin
      alpha = 18'(alpha_sum >> alpha_exponent) + 18'd1;
    end
  end

  // Shift of the g' rounding, held from the division's start through the
  // scale pass
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk       (g_lane_clk),
    .enable    (t_done),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    scale_shift <= 5'd19 + 5'(alpha_exponent) - 5'(column_shift);
  end

  grake_recip u_recip (
    .clk      (g_lane_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (t_done),
    .divisor  (alpha),
    .done     (recip_done),
    .quotient (quotient)
  );

  // Update lane: P = sat_24(rnd(((P << 14) - (g' conj(g) << 3)) / lambda, 14))

  logic update_lane_clk;

  clock_gate u_update_lane_gate (
    .clk       (clk),
    .enable    (update_lane_enable),
    .scan_en   (scan_en),
    .gated_clk (update_lane_clk)
  );

  // The product does not need P. It is started in the second cycle of its
  // word and takes two cycles, so that it meets the read data at the capture
  // register. The operands load once a word, every other cycle, which is what
  // the two-cycle paths of this multiplier rely on.
  logic                   update_in_valid;
  update_tag_type         update_in_tag;
  logic [47:0]            g_selected_column;
  logic [17:0]            column_i;
  logic [17:0]            column_q;
  logic [35:0]            scaled_selected_row;

  assign update_in_valid = update_pass_active && word_phase;
  assign g_selected_column = g_vector[word_column];
  assign column_i = round_to_column(g_selected_column[47:24], column_shift);
  assign column_q = round_to_column(g_selected_column[23:0], column_shift);
  assign scaled_selected_row = scaled_vector[word_row];

  always_comb begin
    update_in_tag.last = word_is_last;
    update_in_tag.no_scale = windup[word_row[INDEX_WIDTH-1:0]] || windup[word_column[INDEX_WIDTH-1:0]];
    update_in_tag.row = word_row;
    update_in_tag.column = word_column;
    update_in_tag.address = word_address;
  end

  logic                   update_out_valid;
  update_tag_type         update_out_tag;
  logic signed [36:0]     update_out_i;
  logic signed [36:0]     update_out_q;

  grake_cmul #(
    .X_WIDTH        (18),
    .TAG_WIDTH      ($bits(update_tag_type)),
    .OUT_REGISTER   (1'b0),
    .STAGE_REGISTER (1'b0)
  ) u_update_multiplier (
    .clk       (update_lane_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (update_in_valid),
    .in_conj   (1'b1),
    .in_x_i    (column_i),
    .in_x_q    (column_q),
    .in_y_i    (scaled_selected_row[35:18]),
    .in_y_q    (scaled_selected_row[17:0]),
    .in_tag    (update_in_tag),
    .out_valid (update_out_valid),
    .out_tag   (update_out_tag),
    .out_i     (update_out_i),
    .out_q     (update_out_q)
  );

  // Difference stage
  logic                   update_d_valid;
  update_tag_type         update_d_tag;
  logic signed [40:0]     difference_i;
  logic signed [40:0]     difference_q;

  always_ff @(posedge update_lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_d_valid <= 1'b0;
      update_e_valid <= 1'b0;
    end else begin
      update_d_valid <= update_out_valid;
      update_e_valid <= update_d_valid;
    end
  end

  logic difference_clk;

  clock_gate u_difference_gate (
    .clk       (update_lane_clk),
    .enable    (update_out_valid),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  // The capture register changes in every cycle of the g pass as well, so the
  // difference stage sees the read data only while the update lane runs.
  logic [47:0] difference_read_data;

  assign difference_read_data = update_lane_enable ? sram_read_data : '0;

  // The product carries g' at 2^-3 of its scale. The halving step subtracts
  // nothing.
  logic signed [40:0] product_i;
  logic signed [40:0] product_q;

  assign product_i = gain_overflow ? '0 : (41'(update_out_i) <<< 3);
  assign product_q = gain_overflow ? '0 : (41'(update_out_q) <<< 3);

  always_ff @(posedge difference_clk) begin
    update_d_tag <= update_out_tag;
    difference_i <= (41'(signed'(difference_read_data[47:24])) <<< 14) - product_i;
    difference_q <= (41'(signed'(difference_read_data[23:0])) <<< 14) - product_q;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (update_out_valid && !update_lane_enable) begin
      $error("grake_rls: difference stage loads while its read data is held at zero");
    end
  end
`endif

  // Division by lambda as d + (d >>> k) + (d >>> 2k) + (d >>> 3k), skipped
  // in the rows and columns of a wound-up diagonal, or a halving
  logic signed [40:0]     shift_1_i;
  logic signed [40:0]     shift_2_i;
  logic signed [40:0]     shift_3_i;
  logic signed [40:0]     shift_1_q;
  logic signed [40:0]     shift_2_q;
  logic signed [40:0]     shift_3_q;
  logic signed [40:0]     divided_i;
  logic signed [40:0]     divided_q;

  always_comb begin
    case (k_value)
      4'd4: begin
        shift_1_i = difference_i >>> 4;
        shift_2_i = difference_i >>> 8;
        shift_3_i = difference_i >>> 12;
        shift_1_q = difference_q >>> 4;
        shift_2_q = difference_q >>> 8;
        shift_3_q = difference_q >>> 12;
      end
      4'd5: begin
        shift_1_i = difference_i >>> 5;
        shift_2_i = difference_i >>> 10;
        shift_3_i = difference_i >>> 15;
        shift_1_q = difference_q >>> 5;
        shift_2_q = difference_q >>> 10;
        shift_3_q = difference_q >>> 15;
      end
      4'd6: begin
        shift_1_i = difference_i >>> 6;
        shift_2_i = difference_i >>> 12;
        shift_3_i = difference_i >>> 18;
        shift_1_q = difference_q >>> 6;
        shift_2_q = difference_q >>> 12;
        shift_3_q = difference_q >>> 18;
      end
      4'd7: begin
        shift_1_i = difference_i >>> 7;
        shift_2_i = difference_i >>> 14;
        shift_3_i = difference_i >>> 21;
        shift_1_q = difference_q >>> 7;
        shift_2_q = difference_q >>> 14;
        shift_3_q = difference_q >>> 21;
      end
      default: begin
        shift_1_i = difference_i >>> 8;
        shift_2_i = difference_i >>> 16;
        shift_3_i = difference_i >>> 24;
        shift_1_q = difference_q >>> 8;
        shift_2_q = difference_q >>> 16;
        shift_3_q = difference_q >>> 24;
      end
    endcase
    if (gain_overflow) begin
      divided_i = difference_i >>> 1;
      divided_q = difference_q >>> 1;
    end else if (update_d_tag.no_scale) begin
      divided_i = difference_i;
      divided_q = difference_q;
    end else begin
      divided_i = difference_i + shift_1_i + shift_2_i + shift_3_i;
      divided_q = difference_q + shift_1_q + shift_2_q + shift_3_q;
    end
  end

  logic signed [40:0]     update_e_i;
  logic signed [40:0]     update_e_q;

  logic divided_clk;

  clock_gate u_divided_gate (
    .clk       (update_lane_clk),
    .enable    (update_d_valid),
    .scan_en   (scan_en),
    .gated_clk (divided_clk)
  );

  always_ff @(posedge divided_clk) begin
    update_e_tag <= update_d_tag;
    update_e_i <= divided_i;
    update_e_q <= divided_q;
  end

  // New word, with the Q part of a diagonal entry forced to 0
  always_comb begin
    update_word[47:24] = round_to_matrix(update_e_i);
    if (update_e_tag.row == update_e_tag.column) begin
      update_word[23:0] = '0;
    end else begin
      update_word[23:0] = round_to_matrix(update_e_q);
    end
  end

endmodule
