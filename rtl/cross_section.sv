// Cross-carrier section

module cross_section #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic [NUM_LANES-1:0]    carrier_clk,
  input  logic                    dp_rst_n,
  input  logic [NUM_LANES-1:0]    commit,
  input  logic [NUM_LANES-1:0]    adapt,
  input  logic [NUM_LANES-1:0]    burst_start,
  input  logic [2*NUM_LANES-1:0]  last_dec,
  input  logic [16*NUM_LANES-1:0] fb_step_i,
  input  logic [16*NUM_LANES-1:0] fb_step_q,
  output logic [21*NUM_LANES-1:0] y_x_i,
  output logic [21*NUM_LANES-1:0] y_x_q,
  input  logic                    scan_shift
);

  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int DEPTH = 3;
  localparam int TAPS = DEPTH * (NUM_LANES - 1);
  localparam int TAP_BITS = $clog2(TAPS);

  // A recent decision is a valid bit and the decision code, negative I in bit 1 and
  // negative Q in bit 0. A service that does not adapt enters an invalid one.
  typedef struct packed {
    logic       valid;
    logic [1:0] code;
  } recent_t;

  recent_t recent [NUM_LANES][DEPTH];

  // Keep each carrier's recent decisions, taps and cross sum on the clock of its lane, so
  // that they shift in that lane's scan group
  for (genvar c = 0; c < NUM_LANES; c++) begin : g_recent
    logic recent_clk;

    clock_gate u_gate_recent (
      .clk         (carrier_clk[c]),
      .enable      (commit[c]),
      .test_enable (scan_shift),
      .gated_clk   (recent_clk)
    );

    always_ff @(posedge recent_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        for (int m = 0; m < DEPTH; m++) begin
          recent[c][m] <= '0;
        end
      end else begin
        recent[c][0] <= '{valid: adapt[c], code: adapt[c] ? last_dec[2*c +: 2] : 2'b00};
        for (int m = 1; m < DEPTH; m++) begin
          recent[c][m] <= recent[c][m - 1];
        end
      end
    end
  end

  // Step through the taps after each commit: first the committing carrier's taps are updated,
  // then every carrier's cross sum is formed again. Each carrier's taps form a ring that turns
  // one place a step, so the head holds tap k at step k and the ring is back in order after
  // a full turn.
  localparam logic [1:0] REST    = 2'd0;
  localparam logic [1:0] UPDATE  = 2'd1;
  localparam logic [1:0] REFRESH = 2'd2;

  logic [1:0]           phase;
  logic [TAP_BITS-1:0]  tap;
  logic [LANE_BITS-1:0] lane;
  logic                 last_tap;

  assign last_tap = tap == TAP_BITS'(TAPS - 1);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      phase <= REST;
      tap   <= '0;
      lane  <= '0;
    end else if (commit != '0) begin
      phase <= UPDATE;
      tap   <= '0;
      for (int c = 0; c < NUM_LANES; c++) begin
        if (commit[c]) begin
          lane <= LANE_BITS'(c);
        end
      end
    end else if (phase != REST) begin
      tap <= last_tap ? '0 : tap + TAP_BITS'(1);
      if (last_tap) begin
        if (phase == UPDATE) begin
          phase <= REFRESH;
          lane  <= '0;
        end else if (lane == LANE_BITS'(NUM_LANES - 1)) begin
          phase <= REST;
        end else begin
          lane <= lane + LANE_BITS'(1);
        end
      end
    end
  end

  // Hold the committing carrier's step and what its service did
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic               step_adapt;
  logic               step_clear;
  logic               hold_clk;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (commit != '0),
    .test_enable (scan_shift),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      step_i     <= '0;
      step_q     <= '0;
      step_adapt <= 1'b0;
      step_clear <= 1'b0;
    end else begin
      step_i     <= '0;
      step_q     <= '0;
      step_adapt <= 1'b0;
      step_clear <= 1'b0;
      for (int c = 0; c < NUM_LANES; c++) begin
        if (commit[c]) begin
          step_i     <= fb_step_i[16*c +: 16];
          step_q     <= fb_step_q[16*c +: 16];
          step_adapt <= adapt[c];
          step_clear <= burst_start[c];
        end
      end
    end
  end

  // Take the head tap of the stepped carrier and its input, the recent decision k mod 3 of
  // the other carrier k / 3 in carrier order
  logic signed [15:0] heads_i [NUM_LANES];
  logic signed [15:0] heads_q [NUM_LANES];
  logic signed [15:0] head_i;
  logic signed [15:0] head_q;
  recent_t            input_now;

  always_comb begin
    head_i = '0;
    head_q = '0;
    input_now = '0;
    for (int c = 0; c < NUM_LANES; c++) begin
      if (lane == LANE_BITS'(c)) begin
        head_i = heads_i[c];
        head_q = heads_q[c];
        for (int o = 0; o < NUM_LANES; o++) begin
          for (int m = 0; m < DEPTH; m++) begin
            if ((o < c) && (tap == TAP_BITS'(DEPTH * o + m))) begin
              input_now = recent[o][m];
            end
            if ((o > c) && (tap == TAP_BITS'(DEPTH * (o - 1) + m))) begin
              input_now = recent[o][m];
            end
          end
        end
      end
    end
  end

  // Move the head by half the step times the conjugate of its input
  function automatic logic signed [16:0] signed_term(input logic signed [15:0] value,
                                                    input logic valid,
                                                    input logic negate);
    if (!valid) begin
      return '0;
    end
    return negate ? -17'(value) : 17'(value);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value[17:15] == {3{value[17]}}) begin
      return value[15:0];
    end
    return value[17] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  logic signed [17:0] move_i;
  logic signed [17:0] move_q;
  logic signed [15:0] moved_i;
  logic signed [15:0] moved_q;

  assign move_i = 18'(signed_term(step_i, input_now.valid, input_now.code[1])) +
                  18'(signed_term(step_q, input_now.valid, input_now.code[0])) + 18'sd1;
  assign move_q = 18'(signed_term(step_q, input_now.valid, input_now.code[1])) -
                  18'(signed_term(step_i, input_now.valid, input_now.code[0])) + 18'sd1;
  assign moved_i = saturate16(18'(head_i) + (move_i >>> 1));
  assign moved_q = saturate16(18'(head_q) + (move_q >>> 1));

  // Turn the stepped carrier's ring, writing the moved head back at the tail in an update
  logic signed [15:0] tail_i;
  logic signed [15:0] tail_q;

  always_comb begin
    tail_i = head_i;
    tail_q = head_q;
    if (phase == UPDATE) begin
      if (step_clear) begin
        tail_i = '0;
        tail_q = '0;
      end else if (step_adapt) begin
        tail_i = moved_i;
        tail_q = moved_q;
      end
    end
  end

  for (genvar c = 0; c < NUM_LANES; c++) begin : g_ring
    logic signed [15:0] ring_i [TAPS];
    logic signed [15:0] ring_q [TAPS];
    logic               ring_enable;
    logic               ring_clk;

    assign ring_enable = (phase != REST) && (lane == LANE_BITS'(c));

    clock_gate u_gate_ring (
      .clk         (carrier_clk[c]),
      .enable      (ring_enable),
      .test_enable (scan_shift),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        for (int k = 0; k < TAPS; k++) begin
          ring_i[k] <= '0;
          ring_q[k] <= '0;
        end
      end else begin
        for (int k = 0; k < TAPS - 1; k++) begin
          ring_i[k] <= ring_i[k + 1];
          ring_q[k] <= ring_q[k + 1];
        end
        ring_i[TAPS - 1] <= tail_i;
        ring_q[TAPS - 1] <= tail_q;
      end
    end

    assign heads_i[c] = ring_i[0];
    assign heads_q[c] = ring_q[0];
  end

  // Accumulate the head times its input over a refreshed carrier's taps
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;
  logic               sum_clk;

  assign total_i = sum_i + 21'(signed_term(head_i, input_now.valid, input_now.code[1])) -
                   21'(signed_term(head_q, input_now.valid, input_now.code[0]));
  assign total_q = sum_q + 21'(signed_term(head_i, input_now.valid, input_now.code[0])) +
                   21'(signed_term(head_q, input_now.valid, input_now.code[1]));

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (phase == REFRESH),
    .test_enable (scan_shift),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= last_tap ? 21'sd0 : total_i;
      sum_q <= last_tap ? 21'sd0 : total_q;
    end
  end

  // Hold each carrier's cross sum from the last step of its refresh
  for (genvar c = 0; c < NUM_LANES; c++) begin : g_sum
    logic signed [20:0] held_i;
    logic signed [20:0] held_q;
    logic               held_enable;
    logic               held_clk;

    assign held_enable = (phase == REFRESH) && last_tap && (lane == LANE_BITS'(c));

    clock_gate u_gate_held (
      .clk         (carrier_clk[c]),
      .enable      (held_enable),
      .test_enable (scan_shift),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        held_i <= '0;
        held_q <= '0;
      end else begin
        held_i <= total_i;
        held_q <= total_q;
      end
    end

    assign y_x_i[21*c +: 21] = held_i;
    assign y_x_q[21*c +: 21] = held_q;
  end

endmodule
