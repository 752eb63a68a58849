// Decision unit

module decision
  import conversano_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                      clk,
  input  logic                      dp_rst_n,
  input  logic                      running,
  input  logic [19:0]               symbol_number,

  input  logic [NUM_LANES-1:0]      comb_valid,
  input  logic [17*NUM_LANES-1:0]   y_ff_i,
  input  logic [17*NUM_LANES-1:0]   y_ff_q,
  input  logic [25*NUM_LANES-1:0]   span_power,
  input  logic [NUM_LANES-1:0]      det_valid,
  input  logic [5*NUM_LANES-1:0]    det_count,
  input  logic [NUM_LANES-1:0]      det_parity,
  input  logic [22*NUM_LANES-1:0]   y_fb_i,
  input  logic [22*NUM_LANES-1:0]   y_fb_q,

  input  logic [7:0]                mu,
  input  logic [15:0]               power_floor,
  input  logic [3:0]                kp_shift,
  input  logic [3:0]                ki_shift,
  input  logic [4:0]                cursor,
  input  logic [7:0]                train_len,
  input  logic [7:0]                payload_words,

  output logic [NUM_LANES-1:0]      step_valid,
  output logic [16*NUM_LANES-1:0]   step_ff_i,
  output logic [16*NUM_LANES-1:0]   step_ff_q,
  output logic [16*NUM_LANES-1:0]   fb_step_i,
  output logic [16*NUM_LANES-1:0]   fb_step_q,
  output logic [2*NUM_LANES-1:0]    last_dec,
  output logic [10*NUM_LANES-1:0]   rot_index,
  output logic [NUM_LANES-1:0]      bear_add,
  output logic [NUM_LANES-1:0]      bear_last,
  output logic [NUM_LANES-1:0]      burst_start,
  output logic                      word_valid,
  output logic [31:0]               word,
  output logic [3:0]                loop_cycles,
  output logic                      loop_done
);

  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int LANE_SPACING = SYMBOL_CYCLES / NUM_LANES;
  localparam int PASS_CYCLES = 992;
  localparam int SYNC_SYMBOLS = 32;
  localparam int WORD_DECISIONS = 14;

  // Service stages, counted in cycles from comb_valid
  localparam logic [4:0] STAGE_OPERANDS = 5'd1;
  localparam logic [4:0] STAGE_SLICE    = 5'd4;
  localparam logic [4:0] STAGE_INTEGRAL = 5'd5;
  localparam logic [4:0] STAGE_PHASE    = 5'd6;
  localparam logic [4:0] STAGE_FB_STEP  = 5'd8;
  localparam logic [4:0] STAGE_GAIN     = 5'd20;
  localparam logic [4:0] STAGE_BACK     = 5'd22;
  localparam logic [4:0] STAGE_COMMIT   = 5'd24;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] WAIT    = 2'd1;
  localparam logic [1:0] TRAIN   = 2'd2;
  localparam logic [1:0] PAYLOAD = 2'd3;

  // Advance the training LFSR by a number of steps
  function automatic logic [9:0] lfsr_advance(input logic [9:0] state, input int steps);
    logic [9:0] value;
    value = state;
    for (int index = 0; index < steps; index++) begin
      value = {value[8:0], value[9] ^ value[6]};
    end
    return value;
  endfunction

  // Mark lanes whose combiner register loads after the symbol boundary
  function automatic logic [NUM_LANES-1:0] late_lanes();
    logic [NUM_LANES-1:0] mask;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      mask[lane] = (lane * LANE_SPACING + PASS_CYCLES >= SYMBOL_CYCLES);
    end
    return mask;
  endfunction

  localparam logic [NUM_LANES-1:0] LATE_LANES = late_lanes();

  // Per-carrier state
  logic [31:0] theta          [NUM_LANES];
  logic [31:0] nu             [NUM_LANES];
  logic [1:0]  burst_state    [NUM_LANES];
  logic [8:0]  burst_index    [NUM_LANES];
  logic [3:0]  word_fill      [NUM_LANES];
  logic [9:0]  lfsr           [NUM_LANES];
  logic [27:0] payload        [NUM_LANES];
  logic        pending        [NUM_LANES];
  logic [4:0]  pending_count  [NUM_LANES];
  logic        pending_parity [NUM_LANES];

  // Service sequencer
  logic                 service_start;
  logic                 active;
  logic [4:0]           stage;
  logic [LANE_BITS-1:0] lane;
  logic [NUM_LANES-1:0] lane_hot;

  assign service_start = running && (comb_valid != '0);

  // Service flags
  logic burst_begin;
  logic adapting;
  logic training;
  logic word_full;
  logic burst_end;

  // Select the serviced lane's state
  logic [9:0]  select_phase;
  logic [1:0]  select_state;
  logic [8:0]  select_index;
  logic [3:0]  select_fill;
  logic [9:0]  select_lfsr;
  logic        select_pending;
  logic [4:0]  select_count;
  logic        select_parity;
  logic        select_late;
  logic [LANE_BITS-1:0] select_lane;
  logic [9:0]  select_seed;

  always_comb begin
    select_phase   = '0;
    select_state   = '0;
    select_index   = '0;
    select_fill    = '0;
    select_lfsr    = '0;
    select_pending = 1'b0;
    select_count   = '0;
    select_parity  = 1'b0;
    select_late    = 1'b0;
    select_lane    = '0;
    select_seed    = '0;
    for (int c = 0; c < NUM_LANES; c++) begin
      if (comb_valid[c]) begin
        select_phase   = select_phase   | theta[c][31:22];
        select_state   = select_state   | burst_state[c];
        select_index   = select_index   | burst_index[c];
        select_fill    = select_fill    | word_fill[c];
        select_lfsr    = select_lfsr    | lfsr[c];
        select_pending = select_pending | pending[c];
        select_count   = select_count   | pending_count[c];
        select_parity  = select_parity  | pending_parity[c];
        select_late    = select_late    | LATE_LANES[c];
        select_lane    = select_lane    | LANE_BITS'(c);
        select_seed    = select_seed    | TRAINING_SEED[c];
      end
    end
  end

  // Decide the burst state transition of this service
  logic [4:0]  cursor_limited;
  logic [4:0]  cursor_half;
  logic [8:0]  train_end;
  logic        begin_now;
  logic        train_now;
  logic        payload_now;
  logic        word_now;
  logic        train_last;
  logic        payload_last;
  logic [1:0]  next_state;
  logic [8:0]  next_index;
  logic [3:0]  next_fill;
  logic [9:0]  next_lfsr;
  logic [8:0]  index_plus;
  logic [19:0] pass_number;

  assign cursor_limited = (cursor > 5'd29) ? 5'd29 : cursor;
  assign cursor_half    = (cursor_limited >> 1) + 5'(cursor_limited[0] & select_parity);

  // Cap the training so that it never holds a carrier's sync pattern
  logic [8:0] train_clamped;

  assign train_clamped = (train_len == 8'd0) ? 9'd1 : (train_len > 8'd95) ? 9'd95 : 9'(train_len);
  assign train_end      = 9'(SYNC_SYMBOLS) + train_clamped;

  assign index_plus     = select_index + 9'd1;
  assign begin_now      = (select_state == IDLE) && select_pending;
  assign train_now      = (select_state == TRAIN) ||
                          ((select_state == WAIT) && (select_index >= 9'(SYNC_SYMBOLS)));
  assign payload_now    = (select_state == PAYLOAD);
  assign word_now       = payload_now && (select_fill == 4'(WORD_DECISIONS - 1));
  assign train_last     = train_now && (index_plus >= train_end);
  assign payload_last   = payload_now && ((select_index >= 9'(payload_words)) ||
                                          (word_now && index_plus >= 9'(payload_words)));
  assign pass_number    = symbol_number - 20'(select_late);

  always_comb begin
    next_state = select_state;
    next_index = select_index;
    next_fill  = select_fill;
    next_lfsr  = select_lfsr;
    if (begin_now) begin
      next_state = WAIT;
      next_index = 9'(SYNC_SYMBOLS) - 9'(cursor_half);
      next_fill  = '0;
      next_lfsr  = select_seed;
    end else if (train_now) begin
      next_lfsr  = lfsr_advance(select_lfsr, 2);
      next_index = index_plus;
      next_state = TRAIN;
      if (train_last) begin
        next_state = (payload_words == 8'd0) ? IDLE : PAYLOAD;
        next_index = '0;
      end
    end else if (payload_now) begin
      next_fill = select_fill + 4'd1;
      if (word_now) begin
        next_fill  = '0;
        next_index = index_plus;
      end
      if (payload_last) begin
        next_state = IDLE;
      end
    end else if (select_state == WAIT) begin
      next_index = index_plus;
    end
  end

  // Count service stages
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active   <= 1'b0;
      stage    <= '0;
      lane     <= '0;
      lane_hot <= '0;
    end else if (service_start) begin
      active   <= 1'b1;
      stage    <= 5'd1;
      lane     <= select_lane;
      lane_hot <= comb_valid;
    end else if (active) begin
      stage <= stage + 5'd1;
      if (stage == STAGE_COMMIT) begin
        active <= 1'b0;
      end
    end
  end

  // Update burst state and latch detections
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < NUM_LANES; c++) begin
        burst_state[c]    <= IDLE;
        burst_index[c]    <= '0;
        word_fill[c]      <= '0;
        lfsr[c]           <= '0;
        pending[c]        <= 1'b0;
        pending_count[c]  <= '0;
        pending_parity[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < NUM_LANES; c++) begin
        if (service_start && comb_valid[c]) begin
          burst_state[c] <= next_state;
          burst_index[c] <= next_index;
          word_fill[c]   <= next_fill;
          lfsr[c]        <= next_lfsr;
          pending[c]     <= det_valid[c];
        end else if (det_valid[c] && !pending[c]) begin
          pending[c] <= 1'b1;
        end
        if (det_valid[c] && (!pending[c] || (service_start && comb_valid[c]))) begin
          pending_count[c]  <= det_count[5*c +: 5];
          pending_parity[c] <= det_parity[c];
        end
      end
    end
  end

  // Capture the service flags
  logic [9:0] phase_index;
  logic [1:0] training_bits;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      phase_index   <= '0;
      burst_begin   <= 1'b0;
      adapting      <= 1'b0;
      training      <= 1'b0;
      word_full     <= 1'b0;
      burst_end     <= 1'b0;
      training_bits <= '0;
    end else if (service_start) begin
      phase_index   <= select_phase;
      burst_begin   <= begin_now;
      adapting      <= train_now || payload_now;
      training      <= train_now;
      word_full     <= word_now;
      burst_end     <= (train_last && (payload_words == 8'd0)) || payload_last;
      training_bits <= select_lfsr[9:8];
    end
  end

  // Read the combiner register and the feedback sum, which stay put until the lane's next pass
  logic signed [16:0] y_i;
  logic signed [16:0] y_q;
  logic signed [21:0] fb_i;
  logic signed [21:0] fb_q;
  logic        [24:0] lane_power;
  logic        [24:0] power;
  logic        [31:0] lane_theta;
  logic        [31:0] lane_nu;
  logic        [27:0] lane_payload;

  always_comb begin
    y_i          = '0;
    y_q          = '0;
    fb_i         = '0;
    fb_q         = '0;
    lane_power   = '0;
    lane_theta   = '0;
    lane_nu      = '0;
    lane_payload = '0;
    for (int c = 0; c < NUM_LANES; c++) begin
      if (lane_hot[c]) begin
        y_i          = y_i          | y_ff_i[17*c +: 17];
        y_q          = y_q          | y_ff_q[17*c +: 17];
        fb_i         = fb_i         | y_fb_i[22*c +: 22];
        fb_q         = fb_q         | y_fb_q[22*c +: 22];
        lane_power   = lane_power   | span_power[25*c +: 25];
        lane_theta   = lane_theta   | theta[c];
        lane_nu      = lane_nu      | nu[c];
        lane_payload = lane_payload | payload[c];
      end
    end
  end

  assign power = lane_power + 25'(power_floor) + 25'(256);

  // Sample the equalizer settings with the span power
  logic [7:0] mu_held;
  logic [3:0] kp_held;
  logic [3:0] ki_held;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mu_held <= '0;
      kp_held <= '0;
      ki_held <= '0;
    end else if (active && stage == STAGE_OPERANDS) begin
      mu_held <= mu;
      kp_held <= kp_shift;
      ki_held <= ki_shift;
    end
  end

  // Reciprocal of the span power
  logic        recip_done;
  logic [15:0] reciprocal;
  logic [4:0]  exponent;

  recip u_recip (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .start      (active && (stage == STAGE_OPERANDS)),
    .power      (power),
    .done       (recip_done),
    .reciprocal (reciprocal),
    .exponent   (exponent)
  );

  // Look up sine and cosine magnitudes in turn from one quarter-wave table
  logic        [14:0] table_value;
  logic        [8:0]  table_phase;
  logic               cosine_turn;
  logic        [14:0] table_out;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign table_phase = service_start ? select_phase[8:0] : phase_index[8:0];
  assign cosine_turn = active && (stage == STAGE_OPERANDS || stage == STAGE_BACK);
  assign table_out   = 15'(sine_base(table_phase[7:0] ^ {8{table_phase[8] ^ cosine_turn}}));
  assign cosine      = (phase_index[9] ^ phase_index[8]) ? -16'(table_out) : 16'(table_out);
  assign sine        = phase_index[9] ? -16'(table_value) : 16'(table_value);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      table_value <= '0;
    end else begin
      table_value <= table_out;
    end
  end

  // Load the three multipliers. A complex product (a + jb)(c + jd) takes k0 = a(c + d),
  // k1 = d(a + b) and k2 = c(b - a), with real part k0 - k1 and imaginary part k0 + k2.
  logic signed [16:0] operand_a0;
  logic signed [16:0] operand_b0;
  logic signed [17:0] operand_a1;
  logic signed [15:0] operand_b1;
  logic signed [17:0] operand_a2;
  logic signed [15:0] operand_b2;
  logic signed [33:0] product0;
  logic signed [33:0] product1;
  logic signed [33:0] product2;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic        [14:0] gain;

  assign gain = product0[22:8];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      operand_a0 <= '0;
      operand_b0 <= '0;
      operand_a1 <= '0;
      operand_b1 <= '0;
      operand_a2 <= '0;
      operand_b2 <= '0;
    end else if (active) begin
      if (stage == STAGE_OPERANDS || stage == STAGE_BACK) begin
        operand_b0 <= 17'(cosine) - 17'(sine);
        operand_b1 <= -sine;
        operand_b2 <= cosine;
      end
      if (stage == STAGE_OPERANDS) begin
        operand_a0 <= y_i;
        operand_a1 <= 18'(y_i) + 18'(y_q);
        operand_a2 <= 18'(y_q) - 18'(y_i);
      end
      if (recip_done) begin
        operand_a0 <= {1'b0, reciprocal};
        operand_b0 <= {9'd0, mu_held};
      end
      if (stage == STAGE_GAIN) begin
        operand_a1 <= 18'(error_i);
        operand_b1 <= {1'b0, gain};
        operand_a2 <= 18'(error_q);
        operand_b2 <= {1'b0, gain};
      end
      // Rotate the conjugate step so that the operands of the forward rotation serve again
      if (stage == STAGE_BACK) begin
        operand_a0 <= 17'(step_i);
        operand_a1 <= 18'(step_i) - 18'(step_q);
        operand_a2 <= -18'(step_q) - 18'(step_i);
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      product0 <= '0;
      product1 <= '0;
      product2 <= '0;
    end else begin
      product0 <= operand_a0 * operand_b0;
      product1 <= operand_a1 * operand_b1;
      product2 <= operand_a2 * operand_b2;
    end
  end

  // Join the rotated sum and the feedback sum
  logic signed [22:0] joined_i;
  logic signed [22:0] joined_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      joined_i <= '0;
      joined_q <= '0;
    end else begin
      joined_i <= 23'((38'(product0) - 38'(product1) + 38'(1 << 14) + (38'(fb_i) <<< 15)) >>> 15);
      joined_q <= 23'((38'(product0) + 38'(product2) + 38'(1 << 14) + (38'(fb_q) <<< 15)) >>> 15);
    end
  end

  // The rotation products stay in the multiplier registers until the reciprocal is done, so
  // the joined sum, and with it z, the decision and the error, hold from stage 4 to stage 20.
  function automatic logic signed [15:0] saturate16(input logic signed [22:0] value);
    if (value[22:15] == {8{value[22]}}) begin
      return value[15:0];
    end
    return value[22] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic        [1:0]  decision_now;
  logic        [1:0]  decision_bits;
  logic signed [16:0] reference_i;
  logic signed [16:0] reference_q;

  assign z_i          = saturate16(joined_i);
  assign z_q          = saturate16(joined_q);
  assign decision_now = training ? training_bits : {joined_i[22], joined_q[22]};
  assign reference_i  = decision_now[1] ? -17'(DECISION_AMPLITUDE) : 17'(DECISION_AMPLITUDE);
  assign reference_q  = decision_now[0] ? -17'(DECISION_AMPLITUDE) : 17'(DECISION_AMPLITUDE);
  assign error_i      = reference_i - 17'(z_i);
  assign error_q      = reference_q - 17'(z_q);

  // Slice and form the phase detector output
  logic signed [17:0] phase_error;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      decision_bits <= '0;
      phase_error   <= '0;
    end else begin
      if (active && stage == STAGE_SLICE) begin
        decision_bits <= decision_now;
      end
      phase_error <= (decision_now[1] ? -18'(z_q) : 18'(z_q)) -
                     (decision_now[0] ? -18'(z_i) : 18'(z_i));
    end
  end

  // Run the loop filter and the phase accumulator through one shifter
  logic signed [33:0] phase_scaled;
  logic        [3:0]  loop_shift;
  logic        [31:0] loop_term;

  assign phase_scaled = 34'(phase_error) <<< 16;
  assign loop_shift   = (stage == STAGE_INTEGRAL) ? ki_held : kp_held;
  assign loop_term    = 32'(phase_scaled >>> loop_shift);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      loop_cycles <= '0;
      loop_done   <= 1'b0;
      for (int c = 0; c < NUM_LANES; c++) begin
        theta[c] <= '0;
        nu[c]    <= '0;
      end
    end else begin
      loop_done <= 1'b0;
      for (int c = 0; c < NUM_LANES; c++) begin
        if (active && stage == STAGE_INTEGRAL && lane_hot[c]) begin
          if (burst_begin) begin
            nu[c] <= '0;
          end else if (adapting) begin
            nu[c] <= lane_nu + loop_term;
          end
        end
        if (active && stage == STAGE_PHASE && lane_hot[c]) begin
          if (burst_begin) begin
            theta[c] <= '0;
          end else if (adapting) begin
            theta[c] <= lane_theta + loop_term + lane_nu;
          end
        end
      end
      if (active && stage == STAGE_PHASE) begin
        loop_cycles <= 4'(stage + 5'd1);
        loop_done   <= 1'b1;
      end
    end
  end

  // Scale the error into the step
  logic signed [33:0] round_bit;
  logic signed [33:0] rounded_i;
  logic signed [33:0] rounded_q;
  logic        [4:0]  step_shift;

  assign step_shift = exponent - 5'd1;
  assign round_bit  = 34'sd1 <<< (exponent - 5'd2);
  assign rounded_i  = (product1 + round_bit) >>> step_shift;
  assign rounded_q  = (product2 + round_bit) >>> step_shift;

  function automatic logic signed [15:0] saturate_step(input logic signed [33:0] value);
    if (value[33:15] == {19{value[33]}}) begin
      return value[15:0];
    end
    return value[33] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  assign step_i = adapting ? saturate_step(rounded_i) : 16'sd0;
  assign step_q = adapting ? saturate_step(rounded_q) : 16'sd0;

  // Scale the error into the feedback step, whose regressor power is constant
  logic signed [24:0] fb_product_i;
  logic signed [24:0] fb_product_q;
  logic signed [15:0] fb_scaled_i;
  logic signed [15:0] fb_scaled_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      fb_product_i <= '0;
      fb_product_q <= '0;
    end else if (active && stage == STAGE_FB_STEP) begin
      fb_product_i <= error_i * $signed({1'b0, mu_held});
      fb_product_q <= error_q * $signed({1'b0, mu_held});
    end
  end

  assign fb_scaled_i = 16'((fb_product_i + 25'sd512) >>> 10);
  assign fb_scaled_q = 16'((fb_product_q + 25'sd512) >>> 10);

  // Hold the feedback step for the feedback engine
  logic signed [15:0] held_step_i [NUM_LANES];
  logic signed [15:0] held_step_q [NUM_LANES];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < NUM_LANES; c++) begin
        held_step_i[c] <= '0;
        held_step_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_LANES; c++) begin
        if (active && stage == STAGE_BACK && lane_hot[c]) begin
          held_step_i[c] <= adapting ? fb_scaled_i : 16'sd0;
          held_step_q[c] <= adapting ? fb_scaled_q : 16'sd0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_LANES; c++) begin
      fb_step_i[16*c +: 16] = held_step_i[c];
      fb_step_q[16*c +: 16] = held_step_q[c];
    end
  end

  // Round the back-rotated step
  logic signed [34:0] back_i;
  logic signed [34:0] back_q;

  function automatic logic signed [15:0] saturate_back(input logic signed [34:0] value);
    if (value[34:30] == {5{value[34]}}) begin
      return value[30:15];
    end
    return value[34] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  assign back_i = 35'(product0) - 35'(product1) + 35'(1 << 14);
  assign back_q = 35'(1 << 14) - 35'(product0) - 35'(product2);

  // Pack payload decisions and the burst start word
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      word <= '0;
      for (int c = 0; c < NUM_LANES; c++) begin
        payload[c] <= '0;
      end
    end else begin
      if (service_start && begin_now) begin
        word <= {1'b0, 3'(select_lane), 2'b00, select_count, select_parity, pass_number};
      end
      if (active && stage == STAGE_SLICE && adapting && !training) begin
        for (int c = 0; c < NUM_LANES; c++) begin
          if (lane_hot[c]) begin
            payload[c] <= {lane_payload[25:0], decision_now};
          end
        end
        if (word_full) begin
          word <= {1'b1, 3'(lane), lane_payload[25:0], decision_now};
        end
      end
    end
  end

  // Hand the step and the service results on
  logic [15:0] step_out_i;
  logic [15:0] step_out_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      step_out_i  <= '0;
      step_out_q  <= '0;
      step_valid  <= '0;
      burst_start <= '0;
      word_valid  <= 1'b0;
      last_dec    <= '0;
      rot_index   <= '0;
      bear_add    <= '0;
      bear_last   <= '0;
    end else begin
      step_valid  <= '0;
      burst_start <= '0;
      word_valid  <= 1'b0;
      if (active && stage == STAGE_COMMIT) begin
        step_out_i  <= saturate_back(back_i);
        step_out_q  <= saturate_back(back_q);
        step_valid  <= lane_hot;
        burst_start <= burst_begin ? lane_hot : '0;
        word_valid  <= burst_begin || word_full;
        for (int c = 0; c < NUM_LANES; c++) begin
          if (lane_hot[c]) begin
            last_dec[2*c +: 2]    <= decision_bits;
            rot_index[10*c +: 10] <= phase_index;
            bear_add[c]           <= adapting;
            bear_last[c]          <= burst_end;
          end
        end
      end
    end
  end

  assign step_ff_i = {NUM_LANES{step_out_i}};
  assign step_ff_q = {NUM_LANES{step_out_q}};

endmodule
