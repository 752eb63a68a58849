// Bearing unit

module bearing
  import conversano_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic [NUM_LANES-1:0]    carrier_clk,
  input  logic                    dp_rst_n,
  input  logic                    running,
  input  logic [NUM_LANES-1:0]    curs_valid,
  input  logic [4*NUM_LANES-1:0]  curs_elem,
  input  logic [32*NUM_LANES-1:0] curs_data,
  input  logic [10*NUM_LANES-1:0] rot_index,
  input  logic [2*NUM_LANES-1:0]  last_dec,
  input  logic [NUM_LANES-1:0]    bear_add,
  input  logic [NUM_LANES-1:0]    bear_last,
  input  logic [NUM_LANES-1:0]    burst_start,
  input  logic [8*NUM_LANES-1:0]  spacing,
  input  logic [5:0]              bearing_level,
  output logic                    word_valid,
  output logic [31:0]             word,
  input  logic                    word_ready,
  input  logic                    scan_shift
);

  localparam int C = NUM_LANES;

  // Rounding of round15 and of the quarter step, added before the products
  localparam logic signed [35:0] ROTATE_OFFSET = 36'sd81920;
  localparam logic signed [16:0] GAIN_INVERSE = 17'sd19898;

  typedef enum logic [2:0] {
    TO_U_I,
    TO_U_Q,
    TO_H_I,
    TO_H_Q,
    TO_V_I,
    TO_V_Q,
    TO_RHO,
    TO_FLAG
  } target_t;

  typedef enum logic [3:0] {
    CALC_IDLE,
    CALC_PAIRS,
    CALC_WAIT,
    CALC_MAG,
    CALC_NORM,
    CALC_CORDIC_H,
    CALC_CORDIC_V,
    CALC_CORDIC_A,
    CALC_RHO,
    CALC_ROM,
    CALC_PROBE,
    CALC_SEARCH,
    CALC_WORD,
    CALC_OUT
  } calc_state_t;

  // A sum fits 16 bits when its top 21 bits are all sign
  function automatic logic fits16(input logic [20:0] top);
    return (top == '0) || (top == '1);
  endfunction

  function automatic logic [5:0] bit_length(input logic [34:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 35; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // Add three words into a sum word and a carry word
  function automatic logic [71:0] carry_save(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Reduce the partial products of a signed 18 x 17 product to two words
  // The rows follow Baugh and Wooley: the products with one sign bit are
  // inverted, and a constant row restores the sum modulo 2^36.
  function automatic logic [71:0] product_terms(input logic [17:0] a, input logic [16:0] b);
    logic [35:0] row [18];
    logic [35:0] level1 [12];
    logic [35:0] level2 [8];
    logic [35:0] level3 [6];
    logic [35:0] level4 [4];
    logic [35:0] level5 [3];
    for (int j = 0; j < 17; j++) begin
      row[j] = '0;
      for (int i = 0; i < 18; i++) begin
        row[j][i + j] = (a[i] & b[j]) ^ ((i == 17) != (j == 16));
      end
    end
    row[17] = (36'd1 << 16) | (36'd1 << 17) | (36'd3 << 34);
    for (int k = 0; k < 6; k++) begin
      {level1[2 * k], level1[2 * k + 1]} = carry_save(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
    end
    for (int k = 0; k < 4; k++) begin
      {level2[2 * k], level2[2 * k + 1]} = carry_save(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level3[2 * k], level3[2 * k + 1]} = carry_save(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      {level4[2 * k], level4[2 * k + 1]} = carry_save(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
    end
    {level5[0], level5[1]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return carry_save(level5[0], level5[1], level5[2]);
  endfunction

  // Add a 9-bit slice of a base, a sum word and a carry word
  // Two carries come in, and the two going out are in the top bits.
  function automatic logic [10:0] add_slice(input logic [8:0] base, input logic [8:0] sum, input logic [8:0] carry,
                                            input logic carry_a, input logic carry_b);
    logic [10:0] total;
    total = 11'(base ^ sum ^ carry) + 11'({(base & sum) | (base & carry) | (sum & carry), carry_a}) + 11'(carry_b);
    return {total[10] | total[9], total[10], total[8:0]};
  endfunction

  // Hold each cursor sample with its symbol's decision and phase
  // A burst start clears the carrier's correlations lazily. The samples of the
  // next pass are marked, and their write-backs start from 0, so a bearing
  // still being computed from the old burst reads its own values.
  logic [C-1:0]       held_valid;
  logic signed [15:0] held_x_i [C];
  logic signed [15:0] held_x_q [C];
  logic [1:0]         held_dec [C];
  logic [3:0]         held_elem [C];
  logic [9:0]         held_phase [C];
  logic [C-1:0]       held_add;
  logic [C-1:0]       held_last;
  logic [C-1:0]       held_clear;
  logic [C-1:0]       early_next;
  logic [C-1:0]       clear_pending;

  logic         job_active;
  logic [3:0]   job_step;
  logic         job_busy;
  logic         job_issue;
  logic [C-1:0] job_select;
  logic         job_done;
  logic [3:0]   ring_position;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      held_valid <= '0;
      clear_pending <= '0;
    end else begin
      for (int c = 0; c < C; c++) begin
        if (running && curs_valid[c]) begin
          held_valid[c] <= 1'b1;
        end else if (job_done && job_select[c]) begin
          held_valid[c] <= 1'b0;
        end
        if (burst_start[c]) begin
          clear_pending[c] <= 1'b1;
        end else if (running && curs_valid[c] && (curs_elem[4 * c +: 4] == 4'd15)) begin
          clear_pending[c] <= 1'b0;
        end
      end
    end
  end

  // Hold each carrier's sample on its own gate
  // early_next is set by elements 0 to 3, because the sample after them can
  // come too soon after a ring stop to restart the ring itself.
  for (genvar c = 0; c < C; c++) begin : g_held
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic [1:0]         dec;
    logic [3:0]         elem;
    logic [9:0]         phase;
    logic               add;
    logic               last;
    logic               clear;
    logic               early;
    logic               held_enable;
    logic               held_clk;

    assign held_x_i[c] = x_i;
    assign held_x_q[c] = x_q;
    assign held_dec[c] = dec;
    assign held_elem[c] = elem;
    assign held_phase[c] = phase;
    assign held_add[c] = add;
    assign held_last[c] = last;
    assign held_clear[c] = clear;
    assign early_next[c] = early;

    assign held_enable = running && curs_valid[c];

    clock_gate u_gate_held (
      .clk         (clk),
      .enable      (held_enable),
      .test_enable (scan_shift),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        x_i <= '0;
        x_q <= '0;
        dec <= '0;
        elem <= '0;
        phase <= '0;
        add <= 1'b0;
        last <= 1'b0;
        clear <= 1'b0;
        early <= 1'b0;
      end else begin
        x_i <= curs_data[32 * c + 16 +: 16];
        x_q <= curs_data[32 * c +: 16];
        dec <= last_dec[2 * c +: 2];
        elem <= curs_elem[4 * c +: 4];
        phase <= rot_index[10 * c +: 10];
        add <= bear_add[c];
        last <= bear_last[c];
        clear <= clear_pending[c];
        early <= (curs_elem[4 * c + 2 +: 2] == 2'd0);
      end
    end
  end

  // Pick the next held sample, round robin
  logic [2:0] rr_pointer;
  logic [2:0] pick;

  always_comb begin
    pick = '0;
    for (int offset = C - 1; offset >= 0; offset--) begin
      for (int c = 0; c < C; c++) begin
        if (((int'(rr_pointer) + offset) % C == c) && held_valid[c]) begin
          pick = 3'(c);
        end
      end
    end
  end

  // Read the job's sample
  // The held sample is copied when its job starts. Step 0 turns it by the
  // conjugate decision. Steps 1 to 4 multiply v_I, v_Q, v_Q and v_I, so the
  // operand is swapped with the other part after steps 1 and 3 and always
  // comes from one register.
  logic signed [15:0] job_x_i;
  logic signed [15:0] job_x_q;
  logic [1:0]         job_dec;
  logic [9:0]         job_phase;
  logic [3:0]         job_elem;
  logic               job_add;
  logic               job_last;
  logic               job_clear;
  logic signed [17:0] job_operand;
  logic signed [17:0] job_other;

  // Add two 16-bit values, each negated where asked
  function automatic logic [17:0] turned_sum(input logic signed [15:0] a, input logic signed [15:0] b,
                                             input logic negate_a, input logic negate_b);
    return (18'(a) ^ {18{negate_a}}) + (18'(b) ^ {18{negate_b}}) + 18'(negate_a) + 18'(negate_b);
  endfunction

  // Copy the picked sample
  // It is loaded only as a job starts, since no step reads it between jobs.
  logic job_enable;
  logic job_clk;

  assign job_enable = !job_active && (held_valid != '0);

  clock_gate u_gate_job (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (scan_shift),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      job_x_i <= '0;
      job_x_q <= '0;
      job_dec <= '0;
      job_phase <= '0;
      job_elem <= '0;
      job_add <= 1'b0;
      job_last <= 1'b0;
      job_clear <= 1'b0;
    end else begin
      for (int c = 0; c < C; c++) begin
        if ((c == 0) || (pick == 3'(c))) begin
          job_x_i <= held_x_i[c];
          job_x_q <= held_x_q[c];
          job_dec <= held_dec[c];
          job_phase <= held_phase[c];
          job_elem <= held_elem[c];
          job_add <= held_add[c];
          job_last <= held_last[c];
          job_clear <= held_clear[c];
        end
      end
    end
  end

  // Turn and swap the operand
  logic operand_enable;
  logic operand_clk;

  assign operand_enable = job_active && ((job_step == 4'd0) || (job_step == 4'd1) || (job_step == 4'd3));

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_shift),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      job_operand <= '0;
      job_other <= '0;
    end else if (job_step == 4'd0) begin
      job_operand <= turned_sum(job_x_i, job_x_q, job_dec[1], job_dec[0]);
      job_other <= turned_sum(job_x_q, job_x_i, job_dec[1], !job_dec[0]);
    end else begin
      job_operand <= job_other;
      job_other <= job_operand;
    end
  end

  // Step through a sample job
  // Steps 0 to 4 use the table and the multiplier, and their last product is
  // summed by step 10. Step 11 waits until the sample's element reaches the
  // head of the rings, then writes it back.
  logic grant;

  assign job_done = job_active && (job_step == 4'd11) && (ring_position == job_elem);
  assign grant = !job_busy;

  logic step_enable;
  logic step_clk;

  assign step_enable = job_active || (held_valid != '0);

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_shift),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      job_active <= 1'b0;
      job_step <= '0;
      job_busy <= 1'b0;
      job_issue <= 1'b0;
      job_select <= '0;
      rr_pointer <= '0;
    end else if (job_active) begin
      if (job_step != 4'd11) begin
        job_step <= job_step + 4'd1;
      end
      job_busy <= (job_step <= 4'd3);
      job_issue <= (job_step <= 4'd3);
      if (job_done) begin
        job_active <= 1'b0;
      end
    end else begin
      job_active <= 1'b1;
      job_step <= '0;
      job_busy <= 1'b1;
      for (int c = 0; c < C; c++) begin
        job_select[c] <= (pick == 3'(c));
      end
      rr_pointer <= (pick == 3'(C - 1)) ? 3'd0 : pick + 3'd1;
    end
  end

  // Hold the computation state
  calc_state_t        calc_state;
  logic               pairs_source;
  logic               rho_source;
  calc_state_t        wait_next;
  logic [2:0]         wait_count;
  logic [2:0]         calc_carrier;
  logic [7:0]         calc_spacing;
  logic [5:0]         calc_level;
  logic [C-1:0]       calc_request;
  logic               burst_enable;
  logic [15:0]        pair_done;
  logic [2:0]         pair_op;
  logic [1:0]         mag_index;
  logic [34:0]        mag_bits;
  logic [5:0]         mag;
  logic [15:0]        psi_x;
  logic [15:0]        rho;
  logic               flag;
  logic [8:0]         search_count;
  logic [3:0]         search_step;
  logic signed [33:0] u_i;
  logic signed [33:0] u_q;
  logic signed [35:0] h_i;
  logic signed [35:0] h_q;
  logic signed [35:0] v_i;
  logic signed [35:0] v_q;

  // Turn the correlation rings
  // A running ring turns one place each cycle, in step with the others and
  // on its carrier's own clock, so the head of each ring holds element
  // ring_position. They are read one place early: the head, the next element
  // and the one below.
  logic signed [21:0] ring_head_i [C];
  logic signed [21:0] ring_head_q [C];
  logic signed [15:0] ring_next_i [C];
  logic signed [15:0] ring_next_q [C];
  logic signed [15:0] ring_below_i [C];
  logic signed [15:0] ring_below_q [C];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ring_position <= '0;
    end else begin
      ring_position <= ring_position + 4'd1;
    end
  end

  // Read the computed carrier's head and its row and column neighbours
  // They are read one place early, so the carrier must be chosen a cycle
  // before the products start.
  logic signed [15:0] head_i;
  logic signed [15:0] head_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic signed [15:0] below_i;
  logic signed [15:0] below_q;

  logic head_enable;
  logic head_clk;

  // Clock these only for the pair products, which are their only readers.
  assign head_enable = (calc_state == CALC_PAIRS) || ((calc_state == CALC_WAIT) && (wait_next == CALC_PAIRS));

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_shift),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      head_i <= '0;
      head_q <= '0;
      next_i <= '0;
      next_q <= '0;
      below_i <= '0;
      below_q <= '0;
    end else begin
      for (int c = 0; c < C; c++) begin
        if ((c == 0) || (calc_carrier == 3'(c))) begin
          head_i <= ring_head_i[c][21:6];
          head_q <= ring_head_q[c][21:6];
          next_i <= ring_next_i[c];
          next_q <= ring_next_q[c];
          below_i <= ring_below_i[c];
          below_q <= ring_below_q[c];
        end
      end
    end
  end

  // Decode the pair products of the head element
  // Each of the eight products of a pair takes one turn of the rings, and an
  // element missed for want of the multiplier is taken on a later turn.
  localparam logic [15:0] HORIZONTAL_ELEMENTS = 16'h7777;
  localparam logic [15:0] VERTICAL_ELEMENTS = 16'h0fff;

  logic               pair_vertical;
  logic [15:0]        pair_elements;
  logic               pair_complete;
  logic               pair_issue;
  logic signed [15:0] pair_a;
  logic signed [15:0] pair_b;
  target_t            pair_target;
  logic               pair_sub;

  assign pair_vertical = pair_op[2];
  assign pair_elements = pair_vertical ? VERTICAL_ELEMENTS : HORIZONTAL_ELEMENTS;
  assign pair_complete = ((pair_done | ~pair_elements) == '1);
  assign pair_issue = (calc_state == CALC_PAIRS) && pair_elements[ring_position] && !pair_done[ring_position] && grant;

  always_comb begin
    logic signed [15:0] other_i;
    logic signed [15:0] other_q;
    other_i = pair_vertical ? below_i : next_i;
    other_q = pair_vertical ? below_q : next_q;
    pair_a = other_i;
    pair_b = head_i;
    pair_sub = 1'b0;
    case (pair_op[1:0])
      2'd0: begin
        pair_a = other_i;
        pair_b = head_i;
      end
      2'd1: begin
        pair_a = other_q;
        pair_b = head_q;
      end
      2'd2: begin
        pair_a = other_q;
        pair_b = head_i;
      end
      default: begin
        pair_a = other_i;
        pair_b = head_q;
        pair_sub = 1'b1;
      end
    endcase
    if (pair_vertical) begin
      pair_target = pair_op[1] ? TO_V_Q : TO_V_I;
    end else begin
      pair_target = pair_op[1] ? TO_H_Q : TO_H_I;
    end
  end

  // Share the quarter-wave table
  logic [7:0]  cos_index;
  logic [7:0]  sin_index;
  logic        cos_negative;
  logic        sin_negative;
  logic [7:0]  probe_index;
  logic [8:0]  search_span;
  logic        rom_enable;
  logic [7:0]  rom_index;
  logic [14:0] rom_value;

  assign cos_index = job_phase[8] ? job_phase[7:0] : ~job_phase[7:0];
  assign sin_index = job_phase[8] ? ~job_phase[7:0] : job_phase[7:0];
  assign cos_negative = job_phase[9] ^ job_phase[8];
  assign sin_negative = job_phase[9];
  assign search_span = 9'd256 >> search_step;
  assign probe_index = 8'(search_count + search_span - 9'd1);
  assign rom_enable = (job_active && ((job_step == 4'd0) || (job_step == 4'd2))) || ((calc_state == CALC_ROM) && grant);
  assign rom_index = grant ? probe_index : ((job_step == 4'd0) ? cos_index : sin_index);

  logic rom_clk;

  clock_gate u_gate_rom (
    .clk         (clk),
    .enable      (rom_enable),
    .test_enable (scan_shift),
    .gated_clk   (rom_clk)
  );

  always_ff @(posedge rom_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rom_value <= '0;
    end else begin
      rom_value <= 15'(sine_base(rom_index));
    end
  end

  // Vector with the CORDIC
  logic               cordic_start;
  logic [1:0]         cordic_source;
  logic signed [15:0] cordic_x;
  logic signed [15:0] cordic_y;
  logic               cordic_done;
  logic [15:0]        cordic_angle;
  logic [17:0]        cordic_magnitude;

  always_comb begin
    case (cordic_source)
      2'd0: begin
        cordic_x = h_i[15:0];
        cordic_y = h_q[15:0];
      end
      2'd1: begin
        cordic_x = v_i[15:0];
        cordic_y = v_q[15:0];
      end
      default: begin
        cordic_x = psi_x;
        cordic_y = cordic_angle;
      end
    endcase
  end

  cordic u_cordic (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .start      (cordic_start),
    .x_in       (cordic_x),
    .y_in       (cordic_y),
    .done       (cordic_done),
    .angle      (cordic_angle),
    .magnitude  (cordic_magnitude),
    .scan_shift (scan_shift)
  );

  // Issue one product a cycle
  // The operands are chosen by flags that follow the job's steps and the
  // pair and rho states, so they need no decoding. A product is valid only
  // where its target is set.
  logic               rho_issue;
  logic               probe_issue;
  logic               sample_sub;
  logic [7:0]         issue_to;
  logic signed [17:0] calc_a;
  logic signed [16:0] calc_b;
  logic               calc_sub;
  logic [7:0]         op_to;
  logic               op_init;
  logic               op_sub;
  logic signed [17:0] op_a;
  logic signed [16:0] op_b;

  assign rho_issue = (calc_state == CALC_RHO) && grant;
  assign probe_issue = (calc_state == CALC_PROBE) && grant;

  always_comb begin
    if (job_step <= 4'd2) begin
      sample_sub = cos_negative;
    end else begin
      sample_sub = sin_negative ^ (job_step == 4'd4);
    end
    issue_to = '0;
    if (job_issue) begin
      issue_to[job_step[0] ? TO_U_I : TO_U_Q] = 1'b1;
    end else if (pair_issue) begin
      issue_to[pair_target] = 1'b1;
    end else if (rho_issue) begin
      issue_to[TO_RHO] = 1'b1;
    end else if (probe_issue) begin
      issue_to[TO_FLAG] = 1'b1;
    end
    calc_a = 18'(calc_spacing);
    calc_b = 17'(rom_value);
    calc_sub = 1'b0;
    if (pairs_source) begin
      calc_a = 18'(pair_a);
      calc_b = 17'(pair_b);
      calc_sub = pair_sub;
    end else if (rho_source) begin
      calc_a = cordic_magnitude;
      calc_b = GAIN_INVERSE;
    end
  end

  // Clock the operands while a product can issue, and once more to clear
  // op_to. Between products no target reads them.
  logic issue_enable;
  logic issue_clk;

  assign issue_enable = job_issue || pairs_source || rho_source || (calc_state == CALC_PROBE) || (op_to != '0);

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_shift),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      op_to <= '0;
      op_init <= 1'b0;
      op_sub <= 1'b0;
      op_a <= '0;
      op_b <= '0;
    end else begin
      op_to <= issue_to;
      op_init <= job_issue && (job_step <= 4'd2);
      op_sub <= job_issue ? sample_sub : calc_sub;
      op_a <= job_issue ? job_operand : calc_a;
      op_b <= job_issue ? 17'(rom_value) : calc_b;
    end
  end

  // Multiply the operands into a sum word and a carry word
  logic [35:0] terms_sum;
  logic [35:0] terms_carry;
  logic [7:0]  terms_to;
  logic        terms_init;
  logic        terms_sub;

  // Clock the product words only behind a target, because a word without
  // one is never written.
  logic terms_enable;
  logic terms_clk;

  assign terms_enable = (op_to != '0) || (terms_to != '0);

  clock_gate u_gate_terms (
    .clk         (clk),
    .enable      (terms_enable),
    .test_enable (scan_shift),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      terms_sum <= '0;
      terms_carry <= '0;
      terms_to <= '0;
      terms_init <= 1'b0;
      terms_sub <= 1'b0;
    end else begin
      {terms_sum, terms_carry} <= product_terms(op_a, op_b);
      terms_to <= op_to;
      terms_init <= op_init;
      terms_sub <= op_sub;
    end
  end

  // Add the product to its target, 9 bits a cycle
  // A subtracted product enters as both words inverted, plus two. Slice k of
  // one product is added in the same cycle as slice k - 1 of the next, so
  // back-to-back products to one target see each other's sums.
  logic [35:0] signed_sum;
  logic [35:0] signed_carry;
  logic [26:0] upper_sum_1;
  logic [26:0] upper_carry_1;
  logic [17:0] upper_sum_2;
  logic [17:0] upper_carry_2;
  logic [8:0]  upper_sum_3;
  logic [8:0]  upper_carry_3;
  logic [7:0]  stage_to [3];
  logic        stage_init [3];
  logic [1:0]  stage_in [3];
  logic [7:0]  slice_to [4];
  logic        slice_init [4];
  logic [10:0] slice_result [4];

  assign signed_sum = terms_sum ^ {36{terms_sub}};
  assign signed_carry = terms_carry ^ {36{terms_sub}};

  always_comb begin
    logic [35:0] base;
    logic [8:0]  slice_sum [4];
    logic [8:0]  slice_carry [4];
    logic [1:0]  slice_in [4];
    slice_to[0] = terms_to;
    slice_init[0] = terms_init;
    slice_in[0] = {terms_sub, terms_sub};
    for (int k = 1; k < 4; k++) begin
      slice_to[k] = stage_to[k - 1];
      slice_init[k] = stage_init[k - 1];
      slice_in[k] = stage_in[k - 1];
    end
    slice_sum[0] = signed_sum[8:0];
    slice_carry[0] = signed_carry[8:0];
    slice_sum[1] = upper_sum_1[8:0];
    slice_carry[1] = upper_carry_1[8:0];
    slice_sum[2] = upper_sum_2[8:0];
    slice_carry[2] = upper_carry_2[8:0];
    slice_sum[3] = upper_sum_3;
    slice_carry[3] = upper_carry_3;
    for (int k = 0; k < 4; k++) begin
      base = ({36{slice_to[k][TO_U_I]}} & 36'(u_i))
           | ({36{slice_to[k][TO_U_Q]}} & 36'(u_q))
           | ({36{slice_to[k][TO_H_I]}} & h_i)
           | ({36{slice_to[k][TO_H_Q]}} & h_q)
           | ({36{slice_to[k][TO_V_I]}} & v_i)
           | ({36{slice_to[k][TO_V_Q]}} & v_q)
           | ({36{slice_to[k][TO_FLAG]}} & ~(36'(rho) << 7));
      if (slice_init[k]) begin
        base = ROTATE_OFFSET;
      end
      slice_result[k] = add_slice(base[9 * k +: 9], slice_sum[k], slice_carry[k], slice_in[k][0], slice_in[k][1]);
    end
  end

  logic stage_enable;
  logic stage_clk;

  assign stage_enable = (terms_to != '0) || (stage_to[0] != '0) || (stage_to[1] != '0) || (stage_to[2] != '0);

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_shift),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      upper_sum_1 <= '0;
      upper_carry_1 <= '0;
      upper_sum_2 <= '0;
      upper_carry_2 <= '0;
      upper_sum_3 <= '0;
      upper_carry_3 <= '0;
      for (int k = 0; k < 3; k++) begin
        stage_to[k] <= '0;
        stage_init[k] <= 1'b0;
        stage_in[k] <= '0;
      end
    end else begin
      upper_sum_1 <= signed_sum[35:9];
      upper_carry_1 <= signed_carry[35:9];
      upper_sum_2 <= upper_sum_1[26:9];
      upper_carry_2 <= upper_carry_1[26:9];
      upper_sum_3 <= upper_sum_2[17:9];
      upper_carry_3 <= upper_carry_2[17:9];
      stage_to[0] <= terms_to;
      stage_init[0] <= terms_init;
      for (int k = 1; k < 3; k++) begin
        stage_to[k] <= stage_to[k - 1];
        stage_init[k] <= stage_init[k - 1];
      end
      for (int k = 0; k < 3; k++) begin
        stage_in[k] <= slice_result[k][10:9];
      end
    end
  end

  // Add the rotated sample to the carrier's head
  // The head is read one place early, as 0 for a cleared carrier, and the
  // rotated sample a cycle before the job ends, as 0 outside a burst. The
  // lower 17 bits of the sum are formed as the job ends and the rest with
  // the saturation a cycle later. The sum is written a cycle after that,
  // into the place the element has moved on to.
  logic signed [21:0] job_head_i;
  logic signed [21:0] job_head_q;
  logic [16:0]        addend_i;
  logic [16:0]        addend_q;
  logic [C-1:0]       write_select;
  logic [17:0]        write_low_i;
  logic [17:0]        write_low_q;
  logic [4:0]         write_head_i;
  logic [4:0]         write_head_q;
  logic               write_sign_i;
  logic               write_sign_q;
  logic [C-1:0]       update_select;
  logic [22:0]        update_i;
  logic [22:0]        update_q;
  logic signed [21:0] write_i;
  logic signed [21:0] write_q;
  logic signed [21:0] picked_head_i;
  logic signed [21:0] picked_head_q;
  logic               accumulate_enable;
  logic               accumulate_clk;
  logic               write_enable;
  logic               write_clk;

  always_comb begin
    picked_head_i = '0;
    picked_head_q = '0;
    for (int c = 0; c < C; c++) begin
      if (job_select[c]) begin
        picked_head_i = ring_head_i[c];
        picked_head_q = ring_head_q[c];
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_select <= '0;
      write_select <= '0;
    end else begin
      update_select <= job_done ? job_select : '0;
      write_select <= update_select;
    end
  end

  // Load the sum only in steps 10 and 11. Only the loads of the job's last
  // cycles reach a write.
  assign accumulate_enable = job_active && job_step[3] && job_step[1];

  clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_shift),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      job_head_i <= '0;
      job_head_q <= '0;
      addend_i <= '0;
      addend_q <= '0;
      write_low_i <= '0;
      write_low_q <= '0;
      write_head_i <= '0;
      write_head_q <= '0;
      write_sign_i <= 1'b0;
      write_sign_q <= 1'b0;
    end else begin
      job_head_i <= job_clear ? 22'sd0 : picked_head_i;
      job_head_q <= job_clear ? 22'sd0 : picked_head_q;
      addend_i <= job_add ? u_i[33:17] : 17'd0;
      addend_q <= job_add ? u_q[33:17] : 17'd0;
      write_low_i <= {1'b0, job_head_i[16:0]} + {1'b0, addend_i};
      write_low_q <= {1'b0, job_head_q[16:0]} + {1'b0, addend_q};
      write_head_i <= job_head_i[21:17];
      write_head_q <= job_head_q[21:17];
      write_sign_i <= addend_i[16];
      write_sign_q <= addend_q[16];
    end
  end

  always_comb begin
    update_i[16:0] = write_low_i[16:0];
    update_q[16:0] = write_low_q[16:0];
    update_i[22:17] = {write_head_i[4], write_head_i} + {6{write_sign_i}} + 6'(write_low_i[17]);
    update_q[22:17] = {write_head_q[4], write_head_q} + {6{write_sign_q}} + 6'(write_low_q[17]);
  end

  // Saturate the sum for its write
  assign write_enable = (update_select != '0);

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_shift),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_i <= '0;
      write_q <= '0;
    end else begin
      if (update_i[22] != update_i[21]) begin
        write_i <= update_i[22] ? -22'sd2097152 : 22'sd2097151;
      end else begin
        write_i <= update_i[21:0];
      end
      if (update_q[22] != update_q[21]) begin
        write_q <= update_q[22] ? -22'sd2097152 : 22'sd2097151;
      end else begin
        write_q <= update_q[21:0];
      end
    end
  end

  // Stop each ring for whole turns while its carrier has no use for it
  // The choice is made only where ring_position is 3, so a stopped ring is
  // back in step when it restarts. A sample of element 0 or 5 to 15 that
  // arrives after the choice is written back at least a turn later, and one
  // of elements 1 to 4 follows a sample that sets early_next.
  logic [C-1:0] ring_need;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      ring_need[c] = early_next[c] || (running && curs_valid[c]) || held_valid[c] || update_select[c]
                   || calc_request[c] || (head_enable && (calc_carrier == 3'(c)));
    end
  end

  for (genvar c = 0; c < C; c++) begin : g_ring
    logic signed [21:0] corr_i [16];
    logic signed [21:0] corr_q [16];
    logic               ring_enable;
    logic               ring_clk;

    assign ring_head_i[c] = corr_i[1];
    assign ring_head_q[c] = corr_q[1];
    assign ring_next_i[c] = corr_i[2][21:6];
    assign ring_next_q[c] = corr_q[2][21:6];
    assign ring_below_i[c] = corr_i[5][21:6];
    assign ring_below_q[c] = corr_q[5][21:6];

    always_ff @(posedge carrier_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        ring_enable <= 1'b1;
      end else if (ring_position == 4'd3) begin
        ring_enable <= ring_need[c];
      end
    end

    clock_gate u_gate_ring (
      .clk         (carrier_clk[c]),
      .enable      (ring_enable),
      .test_enable (scan_shift),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        for (int k = 0; k < 16; k++) begin
          corr_i[k] <= '0;
          corr_q[k] <= '0;
        end
      end else begin
        for (int k = 0; k < 13; k++) begin
          corr_i[k] <= corr_i[k + 1];
          corr_q[k] <= corr_q[k + 1];
        end
        if (write_select[c]) begin
          corr_i[13] <= write_i;
          corr_q[13] <= write_q;
        end else begin
          corr_i[13] <= corr_i[14];
          corr_q[13] <= corr_q[14];
        end
        corr_i[14] <= corr_i[15];
        corr_q[14] <= corr_q[15];
        corr_i[15] <= corr_i[0];
        corr_q[15] <= corr_q[0];
      end
    end
  end

  // Queue bearing computations
  logic [2:0] calc_carrier_next;

  always_comb begin
    calc_carrier_next = '0;
    for (int c = C - 1; c >= 0; c--) begin
      if (calc_request[c]) begin
        calc_carrier_next = 3'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      calc_request <= '0;
    end else begin
      for (int c = 0; c < C; c++) begin
        if (job_done && job_select[c] && (job_elem == 4'd15) && job_last) begin
          calc_request[c] <= 1'b1;
        end else if ((calc_state == CALC_IDLE) && (calc_carrier_next == 3'(c))) begin
          calc_request[c] <= 1'b0;
        end
      end
    end
  end

  // Write back products, clear and normalize the pair sums
  logic               fit_h;
  logic               fit_v;
  logic signed [35:0] mag_source;
  logic [34:0]        mag_word;

  assign fit_h = fits16(h_i[35:15]) && fits16(h_q[35:15]);
  assign fit_v = fits16(v_i[35:15]) && fits16(v_q[35:15]);

  // Write each 9-bit slice of a sum on its own gate
  // The pair sums are cleared as a computation starts. They keep the last
  // burst's values while idle, when nothing reads them.
  logic [8:0]         rotated_part [2][3];
  logic [6:0]         rotated_top [2];
  logic [8:0]         pair_part [4][4];
  logic signed [35:0] pair_sum [4];
  logic signed [35:0] pair_normal [4];
  logic [2:0]         rho_low;
  logic [8:0]         rho_middle;
  logic [3:0]         rho_high;
  logic               rho_enable;
  logic               rho_clk;

  assign u_i = {rotated_top[0], rotated_part[0][2], rotated_part[0][1], rotated_part[0][0]};
  assign u_q = {rotated_top[1], rotated_part[1][2], rotated_part[1][1], rotated_part[1][0]};
  assign h_i = {pair_part[0][3], pair_part[0][2], pair_part[0][1], pair_part[0][0]};
  assign h_q = {pair_part[1][3], pair_part[1][2], pair_part[1][1], pair_part[1][0]};
  assign v_i = {pair_part[2][3], pair_part[2][2], pair_part[2][1], pair_part[2][0]};
  assign v_q = {pair_part[3][3], pair_part[3][2], pair_part[3][1], pair_part[3][0]};
  assign rho = {rho_high, rho_middle, rho_low};

  assign pair_sum[0] = h_i;
  assign pair_sum[1] = h_q;
  assign pair_sum[2] = v_i;
  assign pair_sum[3] = v_q;

  for (genvar sum = 0; sum < 4; sum++) begin : g_pair
    assign pair_normal[sum] = ((sum < 2) ? fit_h : fit_v) ? pair_sum[sum] : (pair_sum[sum] >>> 1);

    for (genvar k = 0; k < 4; k++) begin : g_slice
      logic [8:0] part;
      logic       pair_enable;
      logic       pair_clk;

      assign pair_part[sum][k] = part;

      assign pair_enable = slice_to[k][int'(TO_H_I) + sum] || burst_enable || (calc_state == CALC_NORM);

      clock_gate u_gate_pair (
        .clk         (clk),
        .enable      (pair_enable),
        .test_enable (scan_shift),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          part <= '0;
        end else if (burst_enable) begin
          part <= '0;
        end else if (calc_state == CALC_NORM) begin
          part <= pair_normal[sum][9 * k +: 9];
        end else begin
          part <= slice_result[k][8:0];
        end
      end
    end
  end

  for (genvar sum = 0; sum < 2; sum++) begin : g_rotated
    for (genvar k = 0; k < 3; k++) begin : g_slice
      logic [8:0] part;
      logic       rotated_enable;
      logic       rotated_clk;

      assign rotated_part[sum][k] = part;

      assign rotated_enable = slice_to[k][int'(TO_U_I) + sum];

      clock_gate u_gate_rotated (
        .clk         (clk),
        .enable      (rotated_enable),
        .test_enable (scan_shift),
        .gated_clk   (rotated_clk)
      );

      always_ff @(posedge rotated_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          part <= '0;
        end else begin
          part <= slice_result[k][8:0];
        end
      end
    end
  end

  assign rho_enable = slice_to[2][TO_RHO];

  clock_gate u_gate_rho (
    .clk         (clk),
    .enable      (rho_enable),
    .test_enable (scan_shift),
    .gated_clk   (rho_clk)
  );

  always_ff @(posedge rho_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rho_middle <= '0;
    end else begin
      rho_middle <= slice_result[2][8:0];
    end
  end

  // Write the narrow slices
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rotated_top[0] <= '0;
      rotated_top[1] <= '0;
      rho_low <= '0;
      rho_high <= '0;
      flag <= 1'b0;
    end else begin
      if (slice_to[3][TO_U_I]) begin
        rotated_top[0] <= slice_result[3][6:0];
      end
      if (slice_to[3][TO_U_Q]) begin
        rotated_top[1] <= slice_result[3][6:0];
      end
      if (slice_to[1][TO_RHO]) begin
        rho_low <= slice_result[1][8:6];
      end
      if (slice_to[3][TO_RHO]) begin
        rho_high <= slice_result[3][3:0];
      end
      if (slice_to[3][TO_FLAG]) begin
        flag <= slice_result[3][8];
      end
    end
  end

  // Compute the bearing of a finished burst
  logic [7:0] elevation;

  assign elevation = (search_count == 9'd0) ? 8'd255 : 8'(9'd256 - search_count);

  // Take a word as long as the magnitude of each sum
  // A negative sum x gives ~x, which is |x| - 1 and as long as |x| unless
  // |x| is a power of two. That is where ~x has no zero below its top one,
  // and ~x is then lengthened by a one below it. No carry chain is needed.
  always_comb begin
    logic [35:0] ones;
    case (mag_index)
      2'd0: mag_source = h_i;
      2'd1: mag_source = h_q;
      2'd2: mag_source = v_i;
      default: mag_source = v_q;
    endcase
    ones = ~mag_source;
    if (!mag_source[35]) begin
      mag_word = mag_source[34:0];
    end else if ((ones[35:1] & mag_source[34:0]) == '0) begin
      mag_word = {ones[33:0], 1'b1};
    end else begin
      mag_word = ones[34:0];
    end
  end

  // Clock the sequence while a computation runs or is queued
  logic calc_enable;
  logic calc_clk;
  logic burst_clk;
  logic psi_x_enable;
  logic psi_x_clk;
  logic word_enable;
  logic word_clk;

  assign calc_enable = (calc_state != CALC_IDLE) || (calc_request != '0);
  assign burst_enable = (calc_state == CALC_IDLE) && (calc_request != '0);
  assign psi_x_enable = (calc_state == CALC_CORDIC_H) && cordic_done;
  assign word_enable = (calc_state == CALC_WORD);

  clock_gate u_gate_calc (
    .clk         (clk),
    .enable      (calc_enable),
    .test_enable (scan_shift),
    .gated_clk   (calc_clk)
  );

  clock_gate u_gate_burst (
    .clk         (clk),
    .enable      (burst_enable),
    .test_enable (scan_shift),
    .gated_clk   (burst_clk)
  );

  clock_gate u_gate_psi_x (
    .clk         (clk),
    .enable      (psi_x_enable),
    .test_enable (scan_shift),
    .gated_clk   (psi_x_clk)
  );

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_shift),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge burst_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      calc_carrier <= '0;
      calc_spacing <= '0;
      calc_level <= '0;
    end else begin
      calc_carrier <= calc_carrier_next;
      calc_spacing <= spacing[8 * calc_carrier_next +: 8];
      calc_level <= bearing_level;
    end
  end

  always_ff @(posedge psi_x_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      psi_x <= '0;
    end else begin
      psi_x <= cordic_angle;
    end
  end

  always_ff @(posedge word_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      word <= '0;
    end else begin
      word <= {1'b0, calc_carrier, 2'b01, (mag >= calc_level), cordic_angle[15:6], elevation, 1'b0, mag};
    end
  end

  always_ff @(posedge calc_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      calc_state <= CALC_IDLE;
      pairs_source <= 1'b0;
      rho_source <= 1'b0;
      wait_next <= CALC_IDLE;
      wait_count <= '0;
      pair_done <= '0;
      pair_op <= '0;
      mag_index <= '0;
      mag_bits <= '0;
      mag <= '0;
      search_count <= '0;
      search_step <= '0;
      cordic_start <= 1'b0;
      cordic_source <= '0;
      word_valid <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      case (calc_state)
        CALC_IDLE: begin
          if (calc_request != '0) begin
            pair_done <= '0;
            pair_op <= '0;
            wait_count <= 3'd0;
            wait_next <= CALC_PAIRS;
            calc_state <= CALC_WAIT;
          end
        end
        CALC_PAIRS: begin
          if (pair_issue) begin
            pair_done[ring_position] <= 1'b1;
          end
          if (pair_complete) begin
            pair_done <= '0;
            pair_op <= pair_op + 3'd1;
            if (pair_op == 3'd7) begin
              wait_count <= 3'd3;
              wait_next <= CALC_MAG;
              mag_index <= '0;
              mag_bits <= '0;
              pairs_source <= 1'b0;
              calc_state <= CALC_WAIT;
            end
          end
        end
        CALC_WAIT: begin
          if (wait_count == 3'd0) begin
            pairs_source <= (wait_next == CALC_PAIRS);
            calc_state <= wait_next;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        CALC_MAG: begin
          mag_bits <= mag_bits | mag_word;
          mag_index <= mag_index + 2'd1;
          if (mag_index == 2'd3) begin
            calc_state <= CALC_NORM;
          end
        end
        CALC_NORM: begin
          mag <= bit_length(mag_bits);
          if (fit_h && fit_v) begin
            cordic_start <= 1'b1;
            cordic_source <= 2'd0;
            calc_state <= CALC_CORDIC_H;
          end
        end
        CALC_CORDIC_H: begin
          if (cordic_done) begin
            cordic_start <= 1'b1;
            cordic_source <= 2'd1;
            calc_state <= CALC_CORDIC_V;
          end
        end
        CALC_CORDIC_V: begin
          if (cordic_done) begin
            cordic_start <= 1'b1;
            cordic_source <= 2'd2;
            calc_state <= CALC_CORDIC_A;
          end
        end
        CALC_CORDIC_A: begin
          if (cordic_done) begin
            rho_source <= 1'b1;
            calc_state <= CALC_RHO;
          end
        end
        CALC_RHO: begin
          if (grant) begin
            search_count <= '0;
            search_step <= '0;
            wait_count <= 3'd1;
            wait_next <= CALC_ROM;
            rho_source <= 1'b0;
            calc_state <= CALC_WAIT;
          end
        end
        CALC_ROM: begin
          if (grant) begin
            calc_state <= CALC_PROBE;
          end
        end
        CALC_PROBE: begin
          if (grant) begin
            wait_count <= 3'd4;
            wait_next <= CALC_SEARCH;
            calc_state <= CALC_WAIT;
          end else begin
            calc_state <= CALC_ROM;
          end
        end
        CALC_SEARCH: begin
          if (flag) begin
            search_count <= search_count + search_span;
          end
          if ((search_step == 4'd8) || (flag && (search_step == 4'd0))) begin
            calc_state <= CALC_WORD;
          end else begin
            search_step <= search_step + 4'd1;
            calc_state <= CALC_ROM;
          end
        end
        CALC_WORD: begin
          word_valid <= 1'b1;
          calc_state <= CALC_OUT;
        end
        default: begin
          if (word_ready) begin
            word_valid <= 1'b0;
            calc_state <= CALC_IDLE;
          end
        end
      endcase
    end
  end

endmodule
