// Bearing unit

module bearing
  import conversano_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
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
  input  logic                    word_ready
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

  // Hold each cursor sample with its symbol's decision and phase
  // A burst start clears the carrier's correlations lazily. The samples of the
  // next pass are marked, and their write-backs start from 0, so a bearing
  // still being computed from the old burst reads its own values.
  logic [C-1:0]       held_valid;
  logic signed [17:0] held_v_i [C];
  logic signed [17:0] held_v_q [C];
  logic [3:0]         held_elem [C];
  logic [9:0]         held_phase [C];
  logic [C-1:0]       held_add;
  logic [C-1:0]       held_last;
  logic [C-1:0]       held_clear;
  logic [C-1:0]       clear_pending;

  logic       job_active;
  logic [2:0] job_step;
  logic [2:0] job_carrier;
  logic       job_done;
  logic [3:0] ring_position;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      held_valid <= '0;
      held_add <= '0;
      held_last <= '0;
      held_clear <= '0;
      clear_pending <= '0;
      for (int c = 0; c < C; c++) begin
        held_v_i[c] <= '0;
        held_v_q[c] <= '0;
        held_elem[c] <= '0;
        held_phase[c] <= '0;
      end
    end else begin
      for (int c = 0; c < C; c++) begin
        logic signed [17:0] x_i;
        logic signed [17:0] x_q;
        logic signed [17:0] d_x_i;
        logic signed [17:0] d_x_q;
        x_i = 18'(signed'(curs_data[32 * c + 16 +: 16]));
        x_q = 18'(signed'(curs_data[32 * c +: 16]));
        d_x_i = last_dec[2 * c + 1] ? -x_i : x_i;
        d_x_q = last_dec[2 * c + 1] ? -x_q : x_q;
        if (running && curs_valid[c]) begin
          held_valid[c] <= 1'b1;
          held_v_i[c] <= d_x_i + (last_dec[2 * c] ? -x_q : x_q);
          held_v_q[c] <= d_x_q - (last_dec[2 * c] ? -x_i : x_i);
          held_elem[c] <= curs_elem[4 * c +: 4];
          held_phase[c] <= rot_index[10 * c +: 10];
          held_add[c] <= bear_add[c];
          held_last[c] <= bear_last[c];
          held_clear[c] <= clear_pending[c];
        end else if (job_done && (job_carrier == 3'(c))) begin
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
  logic signed [17:0] job_v_i;
  logic signed [17:0] job_v_q;
  logic [3:0]         job_elem;
  logic [9:0]         job_phase;
  logic               job_add;
  logic               job_last;

  always_comb begin
    job_v_i = '0;
    job_v_q = '0;
    job_elem = '0;
    job_phase = '0;
    job_add = 1'b0;
    job_last = 1'b0;
    for (int c = 0; c < C; c++) begin
      if (job_carrier == 3'(c)) begin
        job_v_i = held_v_i[c];
        job_v_q = held_v_q[c];
        job_elem = held_elem[c];
        job_phase = held_phase[c];
        job_add = held_add[c];
        job_last = held_last[c];
      end
    end
  end

  // Step through a sample job
  // Steps 0 to 4 use the table and the multiplier. Step 7 waits until the
  // sample's element reaches the head of the rings, then writes it back.
  logic grant;

  assign job_done = job_active && (job_step == 3'd7) && (ring_position == job_elem);
  assign grant = !(job_active && (job_step <= 3'd4));

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      job_active <= 1'b0;
      job_step <= '0;
      job_carrier <= '0;
      rr_pointer <= '0;
    end else if (job_active) begin
      if (job_step != 3'd7) begin
        job_step <= job_step + 3'd1;
      end
      if (job_done) begin
        job_active <= 1'b0;
      end
    end else if (held_valid != '0) begin
      job_active <= 1'b1;
      job_step <= '0;
      job_carrier <= pick;
      rr_pointer <= (pick == 3'(C - 1)) ? 3'd0 : pick + 3'd1;
    end
  end

  // Hold the computation state
  calc_state_t        calc_state;
  calc_state_t        wait_next;
  logic [1:0]         wait_count;
  logic [2:0]         calc_carrier;
  logic [7:0]         calc_spacing;
  logic [5:0]         calc_level;
  logic [C-1:0]       calc_request;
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
  // Every ring turns one place each cycle, all in step, so the head of each
  // ring holds element ring_position.
  logic signed [21:0] corr_i [C][16];
  logic signed [21:0] corr_q [C][16];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ring_position <= '0;
    end else begin
      ring_position <= ring_position + 4'd1;
    end
  end

  // Read the computed carrier's head and its row and column neighbours
  logic signed [15:0] head_i;
  logic signed [15:0] head_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic signed [15:0] below_i;
  logic signed [15:0] below_q;

  always_comb begin
    head_i = '0;
    head_q = '0;
    next_i = '0;
    next_q = '0;
    below_i = '0;
    below_q = '0;
    for (int c = 0; c < C; c++) begin
      if (calc_carrier == 3'(c)) begin
        head_i = corr_i[c][0][21:6];
        head_q = corr_q[c][0][21:6];
        next_i = corr_i[c][1][21:6];
        next_q = corr_q[c][1][21:6];
        below_i = corr_i[c][4][21:6];
        below_q = corr_q[c][4][21:6];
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
  logic        rom_load;
  logic [7:0]  rom_index;
  logic [14:0] rom_value;

  assign cos_index = job_phase[8] ? job_phase[7:0] : ~job_phase[7:0];
  assign sin_index = job_phase[8] ? ~job_phase[7:0] : job_phase[7:0];
  assign cos_negative = job_phase[9] ^ job_phase[8];
  assign sin_negative = job_phase[9];
  assign search_span = 9'd256 >> search_step;
  assign probe_index = 8'(search_count + search_span - 9'd1);
  assign rom_load = (job_active && ((job_step == 3'd0) || (job_step == 3'd2))) || ((calc_state == CALC_ROM) && grant);
  assign rom_index = grant ? probe_index : ((job_step == 3'd0) ? cos_index : sin_index);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rom_value <= '0;
    end else if (rom_load) begin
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
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .start     (cordic_start),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .done      (cordic_done),
    .angle     (cordic_angle),
    .magnitude (cordic_magnitude)
  );

  // Issue one product a cycle
  logic               sample_issue;
  logic               rho_issue;
  logic               probe_issue;
  logic               op_valid;
  target_t            op_target;
  logic               op_init;
  logic               op_sub;
  logic signed [17:0] op_a;
  logic signed [16:0] op_b;

  assign sample_issue = job_active && (job_step >= 3'd1) && (job_step <= 3'd4);
  assign rho_issue = (calc_state == CALC_RHO) && grant;
  assign probe_issue = (calc_state == CALC_PROBE) && grant;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      op_valid <= 1'b0;
      op_target <= TO_U_I;
      op_init <= 1'b0;
      op_sub <= 1'b0;
      op_a <= '0;
      op_b <= '0;
    end else begin
      op_valid <= sample_issue || pair_issue || rho_issue || probe_issue;
      op_init <= sample_issue && (job_step <= 3'd2);
      if (sample_issue) begin
        op_b <= 17'(rom_value);
        case (job_step)
          3'd1: begin
            op_a <= job_v_i;
            op_target <= TO_U_I;
            op_sub <= cos_negative;
          end
          3'd2: begin
            op_a <= job_v_q;
            op_target <= TO_U_Q;
            op_sub <= cos_negative;
          end
          3'd3: begin
            op_a <= job_v_q;
            op_target <= TO_U_I;
            op_sub <= sin_negative;
          end
          default: begin
            op_a <= job_v_i;
            op_target <= TO_U_Q;
            op_sub <= !sin_negative;
          end
        endcase
      end else if (pair_issue) begin
        op_a <= 18'(pair_a);
        op_b <= 17'(pair_b);
        op_target <= pair_target;
        op_sub <= pair_sub;
      end else if (rho_issue) begin
        op_a <= cordic_magnitude;
        op_b <= GAIN_INVERSE;
        op_target <= TO_RHO;
        op_sub <= 1'b0;
      end else if (probe_issue) begin
        op_a <= 18'(calc_spacing);
        op_b <= 17'(rom_value);
        op_target <= TO_FLAG;
        op_sub <= 1'b0;
      end
    end
  end

  // Multiply the operands
  logic               product_valid;
  target_t            product_target;
  logic               product_init;
  logic               product_sub;
  logic signed [34:0] product;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      product_valid <= 1'b0;
      product_target <= TO_U_I;
      product_init <= 1'b0;
      product_sub <= 1'b0;
      product <= '0;
    end else begin
      product_valid <= op_valid;
      product_target <= op_target;
      product_init <= op_init;
      product_sub <= op_sub;
      product <= op_a * op_b;
    end
  end

  // Add the product to its target
  logic signed [35:0] acc_base;
  logic signed [35:0] acc_sum;

  always_comb begin
    case (product_target)
      TO_U_I: acc_base = 36'(u_i);
      TO_U_Q: acc_base = 36'(u_q);
      TO_H_I: acc_base = h_i;
      TO_H_Q: acc_base = h_q;
      TO_V_I: acc_base = v_i;
      default: acc_base = v_q;
    endcase
    if (product_init) begin
      acc_base = ROTATE_OFFSET;
    end
    acc_sum = product_sub ? acc_base - 36'(product) : acc_base + 36'(product);
  end

  // Add the rotated sample to the carrier's head
  logic signed [21:0] ring_head_i;
  logic signed [21:0] ring_head_q;
  logic               job_clearing;
  logic signed [22:0] update_i;
  logic signed [22:0] update_q;
  logic signed [21:0] updated_i;
  logic signed [21:0] updated_q;

  always_comb begin
    ring_head_i = '0;
    ring_head_q = '0;
    job_clearing = 1'b0;
    for (int c = 0; c < C; c++) begin
      if (job_carrier == 3'(c)) begin
        ring_head_i = corr_i[c][0];
        ring_head_q = corr_q[c][0];
        job_clearing = held_clear[c];
      end
    end
    update_i = job_clearing ? 23'sd0 : 23'(ring_head_i);
    update_q = job_clearing ? 23'sd0 : 23'(ring_head_q);
    if (job_add) begin
      update_i = update_i + 23'(signed'(u_i[33:17]));
      update_q = update_q + 23'(signed'(u_q[33:17]));
    end
    if (update_i[22] != update_i[21]) begin
      updated_i = update_i[22] ? -22'sd2097152 : 22'sd2097151;
    end else begin
      updated_i = update_i[21:0];
    end
    if (update_q[22] != update_q[21]) begin
      updated_q = update_q[22] ? -22'sd2097152 : 22'sd2097151;
    end else begin
      updated_q = update_q[21:0];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < C; c++) begin
        for (int k = 0; k < 16; k++) begin
          corr_i[c][k] <= '0;
          corr_q[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < C; c++) begin
        for (int k = 0; k < 15; k++) begin
          corr_i[c][k] <= corr_i[c][k + 1];
          corr_q[c][k] <= corr_q[c][k + 1];
        end
        if (job_done && (job_carrier == 3'(c))) begin
          corr_i[c][15] <= updated_i;
          corr_q[c][15] <= updated_q;
        end else begin
          corr_i[c][15] <= corr_i[c][0];
          corr_q[c][15] <= corr_q[c][0];
        end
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
        if (job_done && (job_carrier == 3'(c)) && (job_elem == 4'd15) && job_last) begin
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
  logic [34:0]        mag_absolute;

  assign fit_h = fits16(h_i[35:15]) && fits16(h_q[35:15]);
  assign fit_v = fits16(v_i[35:15]) && fits16(v_q[35:15]);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      u_i <= '0;
      u_q <= '0;
      h_i <= '0;
      h_q <= '0;
      v_i <= '0;
      v_q <= '0;
      rho <= '0;
      flag <= 1'b0;
    end else begin
      if (product_valid) begin
        case (product_target)
          TO_U_I: u_i <= acc_sum[33:0];
          TO_U_Q: u_q <= acc_sum[33:0];
          TO_H_I: h_i <= acc_sum;
          TO_H_Q: h_q <= acc_sum;
          TO_V_I: v_i <= acc_sum;
          TO_V_Q: v_q <= acc_sum;
          TO_RHO: rho <= product[30:15];
          default: flag <= (product <= 35'({rho, 7'd0}));
        endcase
      end
      if (calc_state == CALC_IDLE) begin
        h_i <= '0;
        h_q <= '0;
        v_i <= '0;
        v_q <= '0;
      end
      if (calc_state == CALC_NORM) begin
        if (!fit_h) begin
          h_i <= h_i >>> 1;
          h_q <= h_q >>> 1;
        end
        if (!fit_v) begin
          v_i <= v_i >>> 1;
          v_q <= v_q >>> 1;
        end
      end
    end
  end

  // Compute the bearing of a finished burst
  logic [7:0] elevation;

  assign elevation = (search_count == 9'd0) ? 8'd255 : 8'(9'd256 - search_count);

  always_comb begin
    case (mag_index)
      2'd0: mag_source = h_i;
      2'd1: mag_source = h_q;
      2'd2: mag_source = v_i;
      default: mag_source = v_q;
    endcase
    mag_absolute = 35'(mag_source[35] ? -mag_source : mag_source);
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      calc_state <= CALC_IDLE;
      wait_next <= CALC_IDLE;
      wait_count <= '0;
      calc_carrier <= '0;
      calc_spacing <= '0;
      calc_level <= '0;
      pair_done <= '0;
      pair_op <= '0;
      mag_index <= '0;
      mag_bits <= '0;
      mag <= '0;
      psi_x <= '0;
      search_count <= '0;
      search_step <= '0;
      cordic_start <= 1'b0;
      cordic_source <= '0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      cordic_start <= 1'b0;
      case (calc_state)
        CALC_IDLE: begin
          if (calc_request != '0) begin
            calc_carrier <= calc_carrier_next;
            calc_spacing <= spacing[8 * calc_carrier_next +: 8];
            calc_level <= bearing_level;
            pair_done <= '0;
            pair_op <= '0;
            calc_state <= CALC_PAIRS;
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
              wait_count <= 2'd2;
              wait_next <= CALC_MAG;
              mag_index <= '0;
              mag_bits <= '0;
              calc_state <= CALC_WAIT;
            end
          end
        end
        CALC_WAIT: begin
          if (wait_count == 2'd0) begin
            calc_state <= wait_next;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        CALC_MAG: begin
          mag_bits <= mag_bits | mag_absolute;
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
            psi_x <= cordic_angle;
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
            calc_state <= CALC_RHO;
          end
        end
        CALC_RHO: begin
          if (grant) begin
            search_count <= '0;
            search_step <= '0;
            wait_count <= 2'd1;
            wait_next <= CALC_ROM;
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
            wait_count <= 2'd1;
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
          word <= {1'b0, calc_carrier, 2'b01, (mag >= calc_level), cordic_angle[15:6], elevation, 1'b0, mag};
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
