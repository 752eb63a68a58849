// Decision unit

module decision
  import conversano_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                      clk,
  input  logic [NUM_LANES-1:0]      lane_clk,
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
  output logic                      step_train,
  output logic [16*NUM_LANES-1:0]   fb_step_i,
  output logic [16*NUM_LANES-1:0]   fb_step_q,
  output logic [2*NUM_LANES-1:0]    last_dec,
  output logic [10*NUM_LANES-1:0]   rot_index,
  output logic [NUM_LANES-1:0]      bear_add,
  output logic [NUM_LANES-1:0]      bear_last,
  output logic [NUM_LANES-1:0]      burst_start,
  output logic [NUM_LANES-1:0]      burst_parity,
  output logic                      word_valid,
  output logic [31:0]               word,
  output logic [3:0]                loop_cycles,
  output logic                      loop_done,
  input  logic                      scan_shift
);

  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int LANE_SPACING = SYMBOL_CYCLES / NUM_LANES;
  localparam int PASS_CYCLES = 992;
  localparam int SYNC_SYMBOLS = 32;
  localparam int WORD_DECISIONS = 14;
  localparam int ACQUIRE_SYMBOLS = 96;

  // Service stages, counted in cycles from comb_valid. The reciprocal is done 18 cycles after
  // STAGE_POWER, and each pass through the multipliers takes three cycles.
  localparam logic [5:0] STAGE_STATE    = 6'd1;
  localparam logic [5:0] STAGE_ROTATE   = 6'd2;
  localparam logic [5:0] STAGE_POWER    = 6'd3;
  localparam logic [5:0] STAGE_SLICE    = 6'd6;
  localparam logic [5:0] STAGE_INTEGRAL = 6'd7;
  localparam logic [5:0] STAGE_PHASE    = 6'd8;
  localparam logic [5:0] STAGE_FEEDBACK = 6'd11;
  localparam logic [5:0] STAGE_GAIN     = 6'd23;
  localparam logic [5:0] STAGE_STEP     = 6'd27;
  localparam logic [5:0] STAGE_BACK     = 6'd28;
  localparam logic [5:0] STAGE_COMMIT   = 6'd32;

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
  logic [5:0]           stage;
  logic [LANE_BITS-1:0] lane;
  logic [NUM_LANES-1:0] lane_hot;

  assign service_start = running && (comb_valid != '0);

  // Take the detection of the lane that starts
  logic                 start_pending;
  logic [4:0]           start_count;
  logic                 start_parity;
  logic [LANE_BITS-1:0] start_lane;

  always_comb begin
    start_pending = 1'b0;
    start_count   = '0;
    start_parity  = 1'b0;
    start_lane    = '0;
    for (int c = 0; c < NUM_LANES; c++) begin
      if (comb_valid[c]) begin
        start_pending = start_pending | pending[c];
        start_count   = start_count   | pending_count[c];
        start_parity  = start_parity  | pending_parity[c];
        start_lane    = start_lane    | LANE_BITS'(c);
      end
    end
  end

  // Count service stages
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active <= 1'b0;
      stage  <= '0;
    end else if (service_start) begin
      active <= 1'b1;
      stage  <= 6'd1;
    end else if (active) begin
      stage <= stage + 6'd1;
      if (stage == STAGE_COMMIT) begin
        active <= 1'b0;
      end
    end
  end

  // Take the lane and its detection at the start
  logic       detected;
  logic [4:0] detect_count;
  logic       detect_parity;
  logic       start_enable;
  logic       start_clk;

  assign start_enable = service_start;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start_enable),
    .test_enable (scan_shift),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane          <= '0;
      lane_hot      <= '0;
      detected      <= 1'b0;
      detect_count  <= '0;
      detect_parity <= 1'b0;
    end else begin
      lane          <= start_lane;
      lane_hot      <= comb_valid;
      detected      <= start_pending;
      detect_count  <= start_count;
      detect_parity <= start_parity;
    end
  end

  // Decode the operand loads a cycle ahead, as each selects the inputs of some fifty registers.
  // Each is high in its own stage alone and also serves as a clock gate enable.
  logic load_state;
  logic load_rotate;
  logic load_back;
  logic load_integral;
  logic load_gain;
  logic load_step;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      load_state    <= 1'b0;
      load_rotate   <= 1'b0;
      load_back     <= 1'b0;
      load_integral <= 1'b0;
      load_gain     <= 1'b0;
      load_step     <= 1'b0;
    end else begin
      load_state    <= service_start;
      load_rotate   <= !service_start && active && stage == STAGE_ROTATE - 6'd1;
      load_back     <= !service_start && active && stage == STAGE_BACK - 6'd1;
      load_integral <= !service_start && active && stage == STAGE_INTEGRAL - 6'd1;
      load_gain     <= !service_start && active && stage == STAGE_GAIN - 6'd1;
      load_step     <= !service_start && active && stage == STAGE_STEP - 6'd1;
    end
  end

  // Decode the other stages that load banks
  logic slice_stage;
  logic phase_stage;
  logic feedback_stage;
  logic commit_stage;

  assign slice_stage    = active && (stage == STAGE_SLICE);
  assign phase_stage    = active && (stage == STAGE_PHASE);
  assign feedback_stage = active && (stage == STAGE_FEEDBACK);
  assign commit_stage   = active && (stage == STAGE_COMMIT);

  // Latch detections; one in the cycle of a service counts for the next
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < NUM_LANES; c++) begin
        pending[c]        <= 1'b0;
        pending_count[c]  <= '0;
        pending_parity[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < NUM_LANES; c++) begin
        if (service_start && comb_valid[c]) begin
          pending[c] <= det_valid[c];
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

  // Read the serviced lane's burst state
  logic [1:0]  select_state;
  logic [8:0]  select_index;
  logic [3:0]  select_fill;
  logic [9:0]  select_lfsr;
  logic [9:0]  select_seed;
  logic [63:0] select_sync;
  logic        select_late;
  logic [9:0]  select_phase;

  always_comb begin
    select_state = '0;
    select_index = '0;
    select_fill  = '0;
    select_lfsr  = '0;
    select_seed  = '0;
    select_sync  = '0;
    select_late  = 1'b0;
    select_phase = '0;
    for (int c = 0; c < NUM_LANES; c++) begin
      if (lane_hot[c]) begin
        select_state = select_state | burst_state[c];
        select_index = select_index | burst_index[c];
        select_fill  = select_fill  | word_fill[c];
        select_lfsr  = select_lfsr  | lfsr[c];
        select_seed  = select_seed  | TRAINING_SEED[c];
        select_sync  = select_sync  | SYNC_SYMBOLS_BITS[c];
        select_late  = select_late  | LATE_LANES[c];
        select_phase = select_phase | theta[c][31:22];
      end
    end
  end

  // Decide the burst state transition of this service
  logic [4:0]  cursor_limited;
  logic [4:0]  cursor_half;
  logic [8:0]  train_end;
  logic        begin_now;
  logic        sync_now;
  logic        train_now;
  logic        payload_now;
  logic        acquire_now;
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
  assign cursor_half    = (cursor_limited >> 1) + 5'(cursor_limited[0] & detect_parity);

  // Cap the training so that it never holds a carrier's sync pattern
  logic [8:0] train_clamped;

  assign train_clamped = (train_len == 8'd0) ? 9'd1 : (train_len > 8'd95) ? 9'd95 : 9'(train_len);
  assign train_end      = 9'(SYNC_SYMBOLS) + train_clamped;

  assign index_plus     = select_index + 9'd1;
  assign begin_now      = (select_state == IDLE) && detected;
  assign sync_now       = (select_state == WAIT) && (select_index < 9'(SYNC_SYMBOLS));
  assign train_now      = (select_state == TRAIN) || (select_state == WAIT);
  assign payload_now    = (select_state == PAYLOAD);
  assign acquire_now    = train_now && (select_index < 9'(ACQUIRE_SYMBOLS));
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
    end else if (sync_now) begin
      next_index = index_plus;
      next_state = (index_plus >= 9'(SYNC_SYMBOLS)) ? TRAIN : WAIT;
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
    end
  end

  // Update the burst state
  logic [NUM_LANES-1:0] burst_enable;
  logic [NUM_LANES-1:0] burst_clk;

  for (genvar c = 0; c < NUM_LANES; c++) begin : burst_bank
    assign burst_enable[c] = load_state && lane_hot[c];

    clock_gate u_gate_burst (
      .clk         (clk),
      .enable      (burst_enable[c]),
      .test_enable (scan_shift),
      .gated_clk   (burst_clk[c])
    );

    always_ff @(posedge burst_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        burst_state[c] <= IDLE;
        burst_index[c] <= '0;
        word_fill[c]   <= '0;
        lfsr[c]        <= '0;
      end else begin
        burst_state[c] <= next_state;
        burst_index[c] <= next_index;
        word_fill[c]   <= next_fill;
        lfsr[c]        <= next_lfsr;
      end
    end
  end

  // Gate the registers that load in the state stage
  logic service_enable;
  logic service_clk;

  assign service_enable = load_state;

  clock_gate u_gate_service (
    .clk         (clk),
    .enable      (service_enable),
    .test_enable (scan_shift),
    .gated_clk   (service_clk)
  );

  // Capture the service flags
  logic       burst_begin;
  logic       adapting;
  logic       training;
  logic       syncing;
  logic       word_full;
  logic       burst_end;
  logic [1:0] training_bits;

  always_ff @(posedge service_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      burst_begin   <= 1'b0;
      adapting      <= 1'b0;
      training      <= 1'b0;
      syncing       <= 1'b0;
      word_full     <= 1'b0;
      burst_end     <= 1'b0;
      training_bits <= '0;
    end else begin
      burst_begin   <= begin_now;
      adapting      <= train_now || payload_now;
      training      <= train_now;
      syncing       <= sync_now;
      word_full     <= word_now;
      burst_end     <= (train_last && (payload_words == 8'd0)) || payload_last;
      training_bits <= sync_now ? select_sync[2 * select_index[4:0] +: 2] : select_lfsr[9:8];
    end
  end

  // Read the combiner register and the feedback sum, which stay put until the lane's next pass.
  // The cross sum changes only in the few cycles after a commit, long before the next service.
  logic signed [16:0] y_i;
  logic signed [16:0] y_q;
  logic signed [21:0] fb_i;
  logic signed [21:0] fb_q;
  logic signed [21:0] own_fb_i;
  logic signed [21:0] own_fb_q;
  logic signed [20:0] cross_i;
  logic signed [20:0] cross_q;
  logic [21*NUM_LANES-1:0] y_x_i;
  logic [21*NUM_LANES-1:0] y_x_q;
  logic        [24:0] lane_power;
  logic        [31:0] lane_theta;
  logic        [31:0] lane_nu;
  logic        [27:0] lane_payload;

  always_comb begin
    y_i          = '0;
    y_q          = '0;
    own_fb_i     = '0;
    own_fb_q     = '0;
    cross_i      = '0;
    cross_q      = '0;
    lane_power   = '0;
    lane_theta   = '0;
    lane_nu      = '0;
    lane_payload = '0;
    for (int c = 0; c < NUM_LANES; c++) begin
      if (lane_hot[c]) begin
        y_i          = y_i          | y_ff_i[17*c +: 17];
        y_q          = y_q          | y_ff_q[17*c +: 17];
        own_fb_i     = own_fb_i     | y_fb_i[22*c +: 22];
        own_fb_q     = own_fb_q     | y_fb_q[22*c +: 22];
        cross_i      = cross_i      | y_x_i[21*c +: 21];
        cross_q      = cross_q      | y_x_q[21*c +: 21];
        lane_power   = lane_power   | span_power[25*c +: 25];
        lane_theta   = lane_theta   | theta[c];
        lane_nu      = lane_nu      | nu[c];
        lane_payload = lane_payload | payload[c];
      end
    end
  end

  // Add the cross sum to the feedback sum. Saturating at 22 bits leaves the sliced value as it
  // is, since the rotation adds less than 2^17.
  function automatic logic signed [21:0] saturate22(input logic signed [22:0] value);
    if (value[22] == value[21]) begin
      return value[21:0];
    end
    return value[22] ? {1'b1, 21'd0} : {1'b0, {21{1'b1}}};
  endfunction

  assign fb_i = saturate22(23'(own_fb_i) + 23'(cross_i));
  assign fb_q = saturate22(23'(own_fb_q) + 23'(cross_q));

  // Hold the lane's operands and the equalizer settings for the service
  // A payload service adapts with half of mu, and a service before burst symbol 96 with twice mu
  // (at most 255). The state is read before this service's own update, so the service that ends a
  // training longer than 64 symbols keeps all of mu.
  logic        [24:0] span;
  logic        [24:0] power;
  logic signed [21:0] feedback_i;
  logic signed [21:0] feedback_q;
  logic        [31:0] theta_work;
  logic        [31:0] nu_work;
  logic        [7:0]  mu_held;
  logic        [3:0]  kp_held;
  logic        [3:0]  ki_held;
  logic        [7:0]  mu_service;

  always_comb begin
    if (payload_now) begin
      mu_service = {1'b0, mu[7:1]};
    end else if (acquire_now) begin
      mu_service = mu[7] ? 8'hFF : {mu[6:0], 1'b0};
    end else begin
      mu_service = mu;
    end
  end

  always_ff @(posedge service_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      span       <= '0;
      theta_work <= '0;
      nu_work    <= '0;
      mu_held    <= '0;
      kp_held    <= '0;
      ki_held    <= '0;
    end else begin
      span       <= lane_power;
      theta_work <= lane_theta;
      nu_work    <= lane_nu;
      mu_held    <= mu_service;
      kp_held    <= kp_shift;
      ki_held    <= ki_shift;
    end
  end

  // Gate the registers that load in the rotate stage
  logic rotate_enable;
  logic rotate_clk;

  assign rotate_enable = load_rotate;

  clock_gate u_gate_rotate (
    .clk         (clk),
    .enable      (rotate_enable),
    .test_enable (scan_shift),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      power <= '0;
    end else begin
      power <= span + 25'(power_floor) + 25'(256);
    end
  end

  // Take the feedback sum, and clear it after the slice, since the forward rotation alone takes it
  logic feedback_enable;
  logic feedback_clk;

  assign feedback_enable = load_state || slice_stage;

  clock_gate u_gate_feedback (
    .clk         (clk),
    .enable      (feedback_enable),
    .test_enable (scan_shift),
    .gated_clk   (feedback_clk)
  );

  always_ff @(posedge feedback_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      feedback_i <= '0;
      feedback_q <= '0;
    end else if (load_state) begin
      feedback_i <= fb_i;
      feedback_q <= fb_q;
    end else begin
      feedback_i <= '0;
      feedback_q <= '0;
    end
  end

  // Reciprocal of the span power
  logic        recip_done;
  logic [15:0] reciprocal;
  logic [4:0]  exponent;

  recip u_recip (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .start      (active && (stage == STAGE_POWER)),
    .power      (power),
    .done       (recip_done),
    .reciprocal (reciprocal),
    .exponent   (exponent),
    .scan_shift (scan_shift)
  );

  // Take the phase index of the service
  logic [9:0] phase_index;

  always_ff @(posedge service_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      phase_index <= '0;
    end else begin
      phase_index <= select_phase;
    end
  end

  // Look up the cosine and sine of the angle within the quadrant: with q = p[9:8],
  // cos10(p) + j sin10(p) = j^q (u + jv), u = base(255 - p[7:0]), v = base(p[7:0]).
  // The forward rotation needs u - v at once, so it has a table of its own.
  typedef logic signed [16:0] difference_table_t [256];

  function automatic difference_table_t difference_table();
    difference_table_t values;
    for (int index = 0; index < 256; index++) begin
      values[index] = 17'(sine_base(8'(255 - index))) - 17'(sine_base(8'(index)));
    end
    return values;
  endfunction

  localparam difference_table_t DIFFERENCE = difference_table();

  logic        [14:0] table_cosine;
  logic        [14:0] table_sine;
  logic signed [16:0] table_difference;
  logic        [14:0] cosine_magnitude;
  logic        [14:0] sine_magnitude;

  assign table_cosine     = 15'(sine_base(~phase_index[7:0]));
  assign table_sine       = 15'(sine_base(phase_index[7:0]));
  assign table_difference = DIFFERENCE[phase_index[7:0]];

  always_ff @(posedge rotate_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cosine_magnitude <= '0;
      sine_magnitude   <= '0;
    end else begin
      cosine_magnitude <= table_cosine;
      sine_magnitude   <= table_sine;
    end
  end

  // Choose the signs of the operand sums. The forward rotation multiplies by (-j)^q (u - jv)
  // and the back rotation by j^q (u + jv), so the quadrant turns the operands instead of
  // the table values, and the multipliers see no signs on that side.
  function automatic logic [5:0] operand_signs(input logic [1:0] quadrant, input logic forward);
    logic swap;
    logic negate0;
    logic negate1_i;
    logic negate1_q;
    logic negate2_i;
    logic negate2_q;
    swap      = quadrant[0];
    negate0   = quadrant[1];
    negate1_i = quadrant[1] ^ quadrant[0] ^ forward;
    negate1_q = quadrant[1] ^ forward;
    negate2_i = ~quadrant[1];
    negate2_q = quadrant[1] ^ quadrant[0];
    return {swap, negate0, negate1_i, negate1_q, negate2_i, negate2_q};
  endfunction

  logic       turn_swap;
  logic       turn_negate0;
  logic       turn_negate1_i;
  logic       turn_negate1_q;
  logic       turn_negate2_i;
  logic       turn_negate2_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      {turn_swap, turn_negate0, turn_negate1_i, turn_negate1_q, turn_negate2_i, turn_negate2_q} <= '0;
    end else if (active && stage == STAGE_STATE) begin
      {turn_swap, turn_negate0, turn_negate1_i, turn_negate1_q, turn_negate2_i, turn_negate2_q} <=
          operand_signs(select_phase[9:8], 1'b1);
    end else if (active && stage == STAGE_STEP) begin
      {turn_swap, turn_negate0, turn_negate1_i, turn_negate1_q, turn_negate2_i, turn_negate2_q} <=
          operand_signs(-phase_index[9:8], 1'b0);
    end
  end

  // Add two values, each negated on request, in one carry chain
  function automatic logic signed [18:0] signed_sum(input logic signed [18:0] first,
                                                     input logic signed [18:0] second,
                                                     input logic negate_first,
                                                     input logic negate_second);
    return (first ^ {19{negate_first}}) + (second ^ {19{negate_second}}) +
           19'(negate_first) + 19'(negate_second);
  endfunction

  // Load the three multipliers. A complex product (a + jb)(c + jd) takes k0 = a(c + d),
  // k1 = d(a + b) and k2 = c(b - a), with real part k0 - k1 and imaginary part k0 + k2.
  // The forward rotation takes d = -v as k1 = v(-(a + b)).
  logic signed [17:0] operand_a0;
  logic signed [16:0] operand_b0;
  logic signed [18:0] operand_a1;
  logic        [14:0] operand_b1;
  logic signed [18:0] operand_a2;
  logic        [14:0] operand_b2;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic        [14:0] gain;

  // Gate the operands by the loads that each one takes
  logic operand_a0_enable;
  logic operand_a12_enable;
  logic operand_b0_enable;
  logic operand_b12_enable;
  logic operand_a0_clk;
  logic operand_a12_clk;
  logic operand_b0_clk;
  logic operand_b12_clk;

  assign operand_a12_enable = load_state || load_rotate || load_back || load_integral ||
                              load_gain || load_step;
  assign operand_a0_enable  = operand_a12_enable || recip_done;
  assign operand_b0_enable  = load_rotate || load_back || recip_done;
  assign operand_b12_enable = load_rotate || load_back || load_integral || load_gain;

  clock_gate u_gate_operand_a0 (
    .clk         (clk),
    .enable      (operand_a0_enable),
    .test_enable (scan_shift),
    .gated_clk   (operand_a0_clk)
  );

  clock_gate u_gate_operand_a12 (
    .clk         (clk),
    .enable      (operand_a12_enable),
    .test_enable (scan_shift),
    .gated_clk   (operand_a12_clk)
  );

  clock_gate u_gate_operand_b0 (
    .clk         (clk),
    .enable      (operand_b0_enable),
    .test_enable (scan_shift),
    .gated_clk   (operand_b0_clk)
  );

  clock_gate u_gate_operand_b12 (
    .clk         (clk),
    .enable      (operand_b12_enable),
    .test_enable (scan_shift),
    .gated_clk   (operand_b12_clk)
  );

  // Load the first operands. The rotations turn the loaded pair by the quadrant and form the
  // sums, and the products alone take k0 as 0 and k1 negated.
  always_ff @(posedge operand_a0_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      operand_a0 <= '0;
    end else if (load_step) begin
      operand_a0 <= 18'(step_i);
    end else if (load_gain || load_integral) begin
      operand_a0 <= '0;
    end else if (recip_done) begin
      operand_a0 <= 18'(reciprocal);
    end else if (load_rotate || load_back) begin
      operand_a0 <= 18'(signed_sum(turn_swap ? operand_a2 : 19'(operand_a0), '0, turn_negate0, 1'b0));
    end else begin
      operand_a0 <= 18'(y_i);
    end
  end

  always_ff @(posedge operand_a12_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      operand_a1 <= '0;
      operand_a2 <= '0;
    end else if (load_step) begin
      operand_a1 <= 19'(step_i);
      operand_a2 <= 19'(step_q);
    end else if (load_gain || load_integral) begin
      operand_a1 <= -19'(error_i);
      operand_a2 <= 19'(error_q);
    end else if (load_rotate || load_back) begin
      operand_a1 <= signed_sum(operand_a1, operand_a2, turn_negate1_i, turn_negate1_q);
      operand_a2 <= signed_sum(operand_a1, operand_a2, turn_negate2_i, turn_negate2_q);
    end else begin
      operand_a1 <= 19'(y_i);
      operand_a2 <= 19'(y_q);
    end
  end

  // Load the second operands: the table, mu or the gain
  always_ff @(posedge operand_b0_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      operand_b0 <= '0;
    end else if (recip_done) begin
      operand_b0 <= 17'(mu_held);
    end else if (load_back) begin
      operand_b0 <= 17'(cosine_magnitude) + 17'(sine_magnitude);
    end else begin
      operand_b0 <= table_difference;
    end
  end

  always_ff @(posedge operand_b12_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      operand_b1 <= '0;
      operand_b2 <= '0;
    end else if (load_gain) begin
      operand_b1 <= gain;
      operand_b2 <= gain;
    end else if (load_integral) begin
      operand_b1 <= 15'(mu_held);
      operand_b2 <= 15'(mu_held);
    end else if (load_back) begin
      operand_b1 <= sine_magnitude;
      operand_b2 <= cosine_magnitude;
    end else begin
      operand_b1 <= table_sine;
      operand_b2 <= table_cosine;
    end
  end

  // Multiply by the nibbles of the second operand and its top bits, each part registered
  // before the final sum. The second operands of k1 and k2 are never negative. The parts of
  // k0 are held twice, one copy for each sum, so that the two sums share no logic and are
  // placed apart.
  logic signed [20:0] product0 [3];
  logic signed [21:0] product0_top;
  logic signed [20:0] part0 [3];
  logic signed [21:0] part0_top;
  logic signed [20:0] copy0 [3];
  logic signed [21:0] copy0_top;
  logic signed [21:0] part1 [3];
  logic signed [20:0] part1_top;
  logic signed [21:0] part2 [3];
  logic signed [20:0] part2_top;

  always_comb begin
    for (int nibble = 0; nibble < 3; nibble++) begin
      product0[nibble] = operand_a0 * $signed({1'b0, operand_b0[4*nibble +: 4]});
    end
    product0_top = operand_a0 * $signed(operand_b0[16:12]);
  end

  // Clock the parts, sums and totals only during a service. Their operands and bias last change
  // five cycles before the service ends, and between services every register already holds its
  // settled value. After a reset the sums and totals stay at 0 until the first service, which
  // reads none of them before its own loads have passed through.
  logic product_enable;
  logic product_clk;

  assign product_enable = active;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_shift),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int nibble = 0; nibble < 3; nibble++) begin
        part0[nibble] <= '0;
        copy0[nibble] <= '0;
        part1[nibble] <= '0;
        part2[nibble] <= '0;
      end
      part0_top <= '0;
      copy0_top <= '0;
      part1_top <= '0;
      part2_top <= '0;
    end else begin
      for (int nibble = 0; nibble < 3; nibble++) begin
        part0[nibble] <= product0[nibble];
        copy0[nibble] <= product0[nibble];
        part1[nibble] <= operand_a1 * $signed({1'b0, operand_b1[4*nibble +: 4]});
        part2[nibble] <= operand_a2 * $signed({1'b0, operand_b2[4*nibble +: 4]});
      end
      part0_top <= product0_top;
      copy0_top <= product0_top;
      part1_top <= operand_a1 * $signed({1'b0, operand_b1[14:12]});
      part2_top <= operand_a2 * $signed({1'b0, operand_b2[14:12]});
    end
  end

  // The reciprocal times mu has no upper parts, since mu fills the low byte alone
  assign gain = 15'((23'(part0[0]) + (23'(part0[1]) <<< 4)) >>> 8);

  // Add k0 - k1 and k0 + k2 with the bias, in two halves: each half sums the bits of its
  // own operands, and the carries of the lower half and the upper bits of the bias are
  // added on in the next cycle. The bias rounds the rotation, or the step, or carries the
  // feedback sum; it holds over both cycles.
  logic [22:6] bias_low;
  logic [37:0] bias_i;
  logic [37:0] bias_q;

  // Round by 2^14 for the rotations, 2^12 for the feedback step and 2^(L-2) for the step. The
  // feedback sum is 0 whenever the bias reaches bit 15.
  logic bias_enable;
  logic bias_clk;

  assign bias_enable = load_state || load_step || load_integral || load_gain;

  clock_gate u_gate_bias (
    .clk         (clk),
    .enable      (bias_enable),
    .test_enable (scan_shift),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bias_low <= '0;
    end else if (load_gain) begin
      bias_low <= 17'd1 << (exponent - 5'd8);
    end else if (load_integral) begin
      bias_low <= 17'h40;
    end else begin
      bias_low <= 17'h100;
    end
  end

  assign bias_i = {feedback_i[21], feedback_i, 15'd0} | 38'({bias_low, 6'd0});
  assign bias_q = {feedback_q[21], feedback_q, 15'd0} | 38'({bias_low, 6'd0});

  function automatic logic [37:0] widen(input logic signed [21:0] part, input int shift);
    return 38'(part) << shift;
  endfunction

  logic [37:0] sum_terms_i [8];
  logic [37:0] sum_terms_q [8];
  logic [20:0] lower_i;
  logic [20:0] lower_q;
  logic [20:0] upper_i;
  logic [20:0] upper_q;

  // Negate k1 as its inverse plus one, and add the four ones to the lower half
  always_comb begin
    for (int nibble = 0; nibble < 3; nibble++) begin
      sum_terms_i[nibble]     = widen(22'(part0[nibble]), 4 * nibble);
      sum_terms_i[nibble + 4] = ~widen(part1[nibble], 4 * nibble);
      sum_terms_q[nibble]     = widen(22'(copy0[nibble]), 4 * nibble);
      sum_terms_q[nibble + 4] = widen(part2[nibble], 4 * nibble);
    end
    sum_terms_i[3] = widen(part0_top, 12);
    sum_terms_i[7] = ~widen(22'(part1_top), 12);
    sum_terms_q[3] = widen(copy0_top, 12);
    sum_terms_q[7] = widen(22'(part2_top), 12);
    lower_i = 21'(bias_i[16:0]) + 21'd4;
    lower_q = 21'(bias_q[16:0]);
    upper_i = '0;
    upper_q = '0;
    for (int term = 0; term < 8; term++) begin
      lower_i = lower_i + 21'(sum_terms_i[term][16:0]);
      lower_q = lower_q + 21'(sum_terms_q[term][16:0]);
      upper_i = upper_i + sum_terms_i[term][37:17];
      upper_q = upper_q + sum_terms_q[term][37:17];
    end
  end

  logic [20:7] lower_sum_i;
  logic [20:7] lower_sum_q;
  logic [20:0] upper_sum_i;
  logic [20:0] upper_sum_q;

  always_ff @(posedge product_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lower_sum_i <= '0;
      lower_sum_q <= '0;
      upper_sum_i <= '0;
      upper_sum_q <= '0;
    end else begin
      lower_sum_i <= lower_i[20:7];
      lower_sum_q <= lower_q[20:7];
      upper_sum_i <= upper_i;
      upper_sum_q <= upper_q;
    end
  end

  // Hold the sums from bit 7 up, which is all that their readers take
  logic signed [30:0] total_i;
  logic signed [30:0] total_q;
  logic signed [22:0] joined_i;
  logic signed [22:0] joined_q;

  always_ff @(posedge product_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      total_i <= '0;
      total_q <= '0;
    end else begin
      total_i <= {upper_sum_i + bias_i[37:17] + 21'(lower_sum_i[20:17]), lower_sum_i[16:7]};
      total_q <= {upper_sum_q + bias_q[37:17] + 21'(lower_sum_q[20:17]), lower_sum_q[16:7]};
    end
  end

  assign joined_i = total_i[30:8];
  assign joined_q = total_q[30:8];

  function automatic logic signed [15:0] saturate16(input logic signed [22:0] value);
    if (value[22:15] == {8{value[22]}}) begin
      return value[15:0];
    end
    return value[22] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  // Slice, and form the error and the phase detector output
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic        [1:0]  decision_now;
  logic        [1:0]  decision_bits;
  logic signed [16:0] reference_i;
  logic signed [16:0] reference_q;
  logic signed [17:0] phase_error;

  assign z_i          = saturate16(joined_i);
  assign z_q          = saturate16(joined_q);
  assign decision_now = training ? training_bits : {joined_i[22], joined_q[22]};
  assign reference_i  = decision_now[1] ? -17'(DECISION_AMPLITUDE) : 17'(DECISION_AMPLITUDE);
  assign reference_q  = decision_now[0] ? -17'(DECISION_AMPLITUDE) : 17'(DECISION_AMPLITUDE);

  logic slice_enable;
  logic slice_clk;

  assign slice_enable = slice_stage;

  clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (scan_shift),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      decision_bits <= '0;
      error_i       <= '0;
      error_q       <= '0;
      phase_error   <= '0;
    end else begin
      decision_bits <= decision_now;
      error_i       <= reference_i - 17'(z_i);
      error_q       <= reference_q - 17'(z_q);
      phase_error   <= (decision_now[1] ? -18'(z_q) : 18'(z_q)) -
                       (decision_now[0] ? -18'(z_i) : 18'(z_i));
    end
  end

  // Scale the phase detector output for the loop filter and the phase accumulator
  logic signed [33:0] phase_scaled;
  logic        [31:0] integral_term;
  logic        [31:0] proportional_term;

  assign phase_scaled      = 34'(phase_error) <<< 16;
  assign integral_term     = 32'(phase_scaled >>> ki_held);
  assign proportional_term = 32'(phase_scaled >>> kp_held);

  // Add the lower halves a cycle ahead of the upper halves. The operands change only in the
  // state and slice stages, so these registers are clocked only during a service.
  logic [16:0] nu_low;
  logic [17:0] theta_low;
  logic [15:0] integral_high;
  logic [15:0] proportional_high;
  logic        loop_sum_enable;
  logic        loop_sum_clk;

  assign loop_sum_enable = active;

  clock_gate u_gate_loop_sum (
    .clk         (clk),
    .enable      (loop_sum_enable),
    .test_enable (scan_shift),
    .gated_clk   (loop_sum_clk)
  );

  always_ff @(posedge loop_sum_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      nu_low            <= '0;
      theta_low         <= '0;
      integral_high     <= '0;
      proportional_high <= '0;
    end else begin
      nu_low            <= 17'(nu_work[15:0]) + 17'(integral_term[15:0]);
      theta_low         <= 18'(theta_work[15:0]) + 18'(nu_work[15:0]) + 18'(proportional_term[15:0]) +
                           18'(integral_term[15:0]);
      integral_high     <= integral_term[31:16];
      proportional_high <= proportional_term[31:16];
    end
  end

  // Update nu and theta
  logic [15:0] nu_high;
  logic [15:0] theta_high;

  assign nu_high    = nu_work[31:16] + integral_high + 16'(nu_low[16]);
  assign theta_high = theta_work[31:16] + nu_work[31:16] + proportional_high + integral_high +
                      16'(theta_low[17:16]);

  logic [NUM_LANES-1:0] phase_enable;
  logic [NUM_LANES-1:0] phase_clk;

  for (genvar c = 0; c < NUM_LANES; c++) begin : phase_bank
    assign phase_enable[c] = phase_stage && lane_hot[c] && (burst_begin || adapting);

    clock_gate u_gate_phase (
      .clk         (clk),
      .enable      (phase_enable[c]),
      .test_enable (scan_shift),
      .gated_clk   (phase_clk[c])
    );

    always_ff @(posedge phase_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        theta[c] <= '0;
        nu[c]    <= '0;
      end else if (burst_begin) begin
        theta[c] <= '0;
        nu[c]    <= '0;
      end else begin
        theta[c] <= {theta_high, theta_low[15:0]};
        nu[c]    <= {nu_high, nu_low[15:0]};
      end
    end
  end

  // Report the loop length
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      loop_cycles <= '0;
      loop_done   <= 1'b0;
    end else begin
      loop_done <= phase_stage;
      if (phase_stage) begin
        loop_cycles <= 4'(stage + 6'd1);
      end
    end
  end

  // Scale the error into the feedback step, whose regressor power is constant
  logic signed [15:0] fb_scaled_i;
  logic signed [15:0] fb_scaled_q;

  assign fb_scaled_i = total_i[21:6];
  assign fb_scaled_q = total_q[21:6];

  // Hold the feedback step for the feedback engine
  logic signed [15:0]   held_step_i [NUM_LANES];
  logic signed [15:0]   held_step_q [NUM_LANES];
  logic [NUM_LANES-1:0] held_step_enable;
  logic [NUM_LANES-1:0] held_step_clk;

  for (genvar c = 0; c < NUM_LANES; c++) begin : held_step_bank
    assign held_step_enable[c] = feedback_stage && lane_hot[c];

    clock_gate u_gate_held_step (
      .clk         (clk),
      .enable      (held_step_enable[c]),
      .test_enable (scan_shift),
      .gated_clk   (held_step_clk[c])
    );

    always_ff @(posedge held_step_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        held_step_i[c] <= '0;
        held_step_q[c] <= '0;
      end else begin
        held_step_i[c] <= adapting ? fb_scaled_i : 16'sd0;
        held_step_q[c] <= adapting ? fb_scaled_q : 16'sd0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_LANES; c++) begin
      fb_step_i[16*c +: 16] = held_step_i[c];
      fb_step_q[16*c +: 16] = held_step_q[c];
    end
  end

  // Shift and saturate the rounded error times the gain into the step
  logic        [4:0]  step_shift;
  logic signed [24:0] shifted_i;
  logic signed [24:0] shifted_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      step_shift <= '0;
    end else if (active && stage == STAGE_GAIN) begin
      step_shift <= exponent - 5'd8;
    end
  end

  function automatic logic signed [15:0] saturate_step(input logic signed [24:0] value);
    if (value[24:15] == {10{value[24]}}) begin
      return value[15:0];
    end
    return value[24] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  assign shifted_i = $signed(total_i[24:0]) >>> step_shift;
  assign shifted_q = $signed(total_q[24:0]) >>> step_shift;
  assign step_i    = adapting ? saturate_step(shifted_i) : 16'sd0;
  assign step_q    = adapting ? saturate_step(shifted_q) : 16'sd0;

  // Pack payload decisions
  logic [NUM_LANES-1:0] payload_enable;
  logic [NUM_LANES-1:0] payload_clk;

  for (genvar c = 0; c < NUM_LANES; c++) begin : payload_bank
    assign payload_enable[c] = load_integral && adapting && !training && lane_hot[c];

    clock_gate u_gate_payload (
      .clk         (clk),
      .enable      (payload_enable[c]),
      .test_enable (scan_shift),
      .gated_clk   (payload_clk[c])
    );

    always_ff @(posedge payload_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        payload[c] <= '0;
      end else begin
        payload[c] <= {lane_payload[25:0], decision_bits};
      end
    end
  end

  // Write the burst start word and the payload words
  logic word_enable;
  logic word_clk;

  assign word_enable = (load_state && begin_now) ||
                       (load_integral && adapting && !training && word_full);

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_shift),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      word <= '0;
    end else if (load_integral) begin
      word <= {1'b1, 3'(lane), lane_payload[25:0], decision_bits};
    end else begin
      word <= {1'b0, 3'(lane), 2'b00, detect_count, detect_parity, pass_number};
    end
  end

  // Hand the step and the service results on
  logic [15:0] step_out_i;
  logic [15:0] step_out_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      step_valid  <= '0;
      burst_start <= '0;
      word_valid  <= 1'b0;
    end else begin
      step_valid  <= '0;
      burst_start <= '0;
      word_valid  <= 1'b0;
      if (commit_stage) begin
        step_valid  <= lane_hot;
        burst_start <= burst_begin ? lane_hot : '0;
        word_valid  <= burst_begin || word_full;
      end
    end
  end

  // Hold each lane's start parity for its bearing tap
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      burst_parity <= '0;
    end else begin
      for (int c = 0; c < NUM_LANES; c++) begin
        if (burst_start[c])
          burst_parity[c] <= detect_parity;
      end
    end
  end

  // Hold the step for the lanes
  logic step_out_enable;
  logic step_out_clk;

  assign step_out_enable = commit_stage;

  clock_gate u_gate_step_out (
    .clk         (clk),
    .enable      (step_out_enable),
    .test_enable (scan_shift),
    .gated_clk   (step_out_clk)
  );

  // A step of the sync or the training also tells the lanes to clear the taps outside the
  // training window
  always_ff @(posedge step_out_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      step_out_i <= '0;
      step_out_q <= '0;
      step_train <= 1'b0;
    end else begin
      step_out_i <= saturate16(joined_i);
      step_out_q <= saturate16(joined_q);
      step_train <= adapting && training;
    end
  end

  // Hold each carrier's results
  logic [NUM_LANES-1:0] adapt_dec;
  logic [NUM_LANES-1:0] result_enable;
  logic [NUM_LANES-1:0] result_clk;

  for (genvar c = 0; c < NUM_LANES; c++) begin : result_bank
    assign result_enable[c] = commit_stage && lane_hot[c];

    clock_gate u_gate_result (
      .clk         (clk),
      .enable      (result_enable[c]),
      .test_enable (scan_shift),
      .gated_clk   (result_clk[c])
    );

    always_ff @(posedge result_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        adapt_dec[c]          <= 1'b0;
        last_dec[2*c +: 2]    <= '0;
        rot_index[10*c +: 10] <= '0;
        bear_add[c]           <= 1'b0;
        bear_last[c]          <= 1'b0;
      end else begin
        adapt_dec[c]          <= adapting;
        last_dec[2*c +: 2]    <= decision_bits;
        rot_index[10*c +: 10] <= phase_index;
        bear_add[c]           <= adapting && !syncing;
        bear_last[c]          <= burst_end;
      end
    end
  end

  assign step_ff_i = {NUM_LANES{step_out_i}};
  assign step_ff_q = {NUM_LANES{step_out_q}};

  // Cancel the leakage of the other carriers with their recent decisions
  cross_section #(
    .NUM_LANES (NUM_LANES)
  ) u_cross (
    .clk         (clk),
    .carrier_clk (lane_clk),
    .dp_rst_n    (dp_rst_n),
    .commit      (step_valid),
    .adapt       (adapt_dec),
    .burst_start (burst_start),
    .last_dec    (last_dec),
    .fb_step_i   (fb_step_i),
    .fb_step_q   (fb_step_q),
    .y_x_i       (y_x_i),
    .y_x_q       (y_x_q),
    .scan_shift  (scan_shift)
  );

endmodule
