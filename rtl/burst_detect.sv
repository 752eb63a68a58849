// Burst detector on all elements

module burst_detect
  import conversano_pkg::*;
#(
  parameter int CARRIER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  detect_level,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic        sample_parity,
  output logic        det_valid,
  output logic [4:0]  det_count,
  output logic        det_parity,
  input  logic        scan_shift
);

  typedef logic [20:0] word_t;

  // Saturate a part, already shifted right by 6, to 8 bits
  function automatic logic [7:0] saturate_8(input logic [9:0] value);
    if ((value[9:7] == 3'b000) || (value[9:7] == 3'b111)) begin
      saturate_8 = value[7:0];
    end else begin
      saturate_8 = {value[9], {7{!value[9]}}};
    end
  endfunction

  // Add three words into a sum word and a carry word
  function automatic logic [41:0] carry_save(input word_t a, input word_t b, input word_t c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Reduce a b + c d, or a b - c d with subtract set, of signed 8-bit parts to
  // a sum and a carry word
  // The rows follow Baugh and Wooley: a bit of negative weight enters
  // inverted, and the constant row takes back what the inversions add. The
  // words are as wide as the sums over the elements and are taken modulo
  // 2^21, so they add into the sums without a sign extension.
  function automatic logic [41:0] product_terms(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c,
                                                input logic [7:0] d, input logic subtract);
    logic [7:0] left [2];
    logic [7:0] right [2];
    logic       negative;
    word_t      row [17];
    word_t      level1 [12];
    word_t      level2 [8];
    word_t      level3 [6];
    word_t      level4 [4];
    word_t      level5 [3];

    left[0] = a;
    right[0] = b;
    left[1] = c;
    right[1] = d;
    row[16] = '0;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 8; j++) begin
        row[8 * k + j] = '0;
        for (int i = 0; i < 8; i++) begin
          negative = ((i == 7) != (j == 7)) != ((k == 1) && subtract);
          row[8 * k + j][i + j] = (left[k][i] & right[k][j]) ^ negative;
          row[16] = row[16] - (word_t'(negative) << (i + j));
        end
      end
    end

    for (int k = 0; k < 5; k++) begin
      {level1[2 * k], level1[2 * k + 1]} = carry_save(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
    end
    level1[10] = row[15];
    level1[11] = row[16];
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

  // Add a product's two words to a sum
  function automatic word_t accumulate(input word_t base, input word_t sum, input word_t carry);
    word_t partial_sum;
    word_t partial_carry;
    {partial_sum, partial_carry} = carry_save(base, sum, carry);
    return partial_sum + partial_carry;
  endfunction

  // Carry the sample's place in the dump down the pipeline
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic summed;
  logic counting;
  logic comparing;
  logic parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      summed <= 1'b0;
      counting <= 1'b0;
      comparing <= 1'b0;
      parity <= 1'b0;
    end else begin
      operand_valid <= sample_valid;
      product_valid <= operand_valid;
      summed <= product_valid && product_last;
      counting <= summed;
      comparing <= counting;
      if (sample_valid) begin
        parity <= sample_parity;
      end
    end
  end

  // Keep each element's previous sample of each parity in a ring
  // A parity's ring moves one place with each of its samples, so it turns
  // once a dump and element e's entry is at the head when element e arrives.
  // This holds only while the lane takes every dump whole, which it does
  // because lane_active changes at symbol boundaries and no dump spans one.
  logic [15:0] ring_head [2];
  logic [1:0]  ring_enable;
  logic [1:0]  ring_clk;

  for (genvar p = 0; p < 2; p++) begin : g_ring
    logic [15:0] ring [16];

    assign ring_enable[p] = sample_valid && (sample_parity == 1'(p));
    assign ring_head[p] = ring[0];

    clock_gate u_gate_ring (.clk (clk), .enable (ring_enable[p]), .test_enable (scan_shift), .gated_clk (ring_clk[p]));

    always_ff @(posedge ring_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 16; k++) begin
          ring[k] <= '0;
        end
      end else begin
        for (int k = 0; k < 15; k++) begin
          ring[k] <= ring[k + 1];
        end
        ring[15] <= {saturate_8(sample_i), saturate_8(sample_q)};
      end
    end
  end

  // Take the sample and its element's previous sample of the same parity
  logic [7:0] current_i;
  logic [7:0] current_q;
  logic [7:0] previous_i;
  logic [7:0] previous_q;
  logic       operand_enable;
  logic       operand_clk;

  assign operand_enable = sample_valid;

  clock_gate u_gate_operand (.clk (clk), .enable (operand_enable), .test_enable (scan_shift), .gated_clk (operand_clk));

  always_ff @(posedge operand_clk) begin
    current_i <= saturate_8(sample_i);
    current_q <= saturate_8(sample_q);
    {previous_i, previous_q} <= ring_head[sample_parity];
    operand_first <= sample_first;
    operand_last <= sample_last;
  end

  // Multiply by the conjugate of the previous sample
  // Bit 0 of a carry word is always 0, so it is not kept.
  logic [41:0] terms_i;
  logic [41:0] terms_q;
  word_t       terms_sum_i;
  logic [20:1] terms_carry_i;
  word_t       terms_sum_q;
  logic [20:1] terms_carry_q;
  logic        product_enable;
  logic        product_clk;

  assign terms_i = product_terms(current_i, previous_i, current_q, previous_q, 1'b0);
  assign terms_q = product_terms(current_q, previous_i, current_i, previous_q, 1'b1);
  assign product_enable = operand_valid;

  clock_gate u_gate_product (.clk (clk), .enable (product_enable), .test_enable (scan_shift), .gated_clk (product_clk));

  always_ff @(posedge product_clk) begin
    terms_sum_i <= terms_i[41:21];
    terms_carry_i <= terms_i[20:1];
    terms_sum_q <= terms_q[41:21];
    terms_carry_q <= terms_q[20:1];
    product_first <= operand_first;
    product_last <= operand_last;
  end

  // Sum the products over the dump's elements
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  word_t              base_i;
  word_t              base_q;
  logic               sum_enable;
  logic               sum_clk;

  assign base_i = product_first ? '0 : sum_i;
  assign base_q = product_first ? '0 : sum_q;
  assign sum_enable = product_valid;

  clock_gate u_gate_sum (.clk (clk), .enable (sum_enable), .test_enable (scan_shift), .gated_clk (sum_clk));

  always_ff @(posedge sum_clk) begin
    sum_i <= accumulate(base_i, terms_sum_i, {terms_carry_i, 1'b0});
    sum_q <= accumulate(base_q, terms_sum_q, {terms_carry_q, 1'b0});
  end

  // Turn the sum by 45 degrees and quantize it into the history of its
  // parity, newest in entry 0
  // A history register holds entries 0 to 29 of the history before the step,
  // which become entries 1 to 30 after it.
  logic signed [21:0] turned_i;
  logic signed [21:0] turned_q;
  logic [1:0]         quadrant;
  logic [59:0]        history [2];
  logic [61:0]        history_next;

  assign turned_i = 22'(sum_i) - 22'(sum_q);
  assign turned_q = 22'(sum_i) + 22'(sum_q);
  assign quadrant = {turned_q[21], turned_i[21] ^ turned_q[21]};
  assign history_next = {history[parity], quadrant};

  // Gate each parity's history on its own
  logic [1:0] history_enable;
  logic [1:0] history_clk;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign history_enable[p] = summed && (parity == 1'(p));

    clock_gate u_gate_history (.clk (clk), .enable (history_enable[p]), .test_enable (scan_shift), .gated_clk (history_clk[p]));

    always_ff @(posedge history_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        history[p] <= '0;
      end else begin
        history[p] <= history_next[59:0];
      end
    end
  end

  // Mark entries m, the step m dumps of that parity ago, equal to delta 31 - m,
  // then count them
  logic [30:0] step_matches;
  logic [4:0]  matched;
  logic [4:0]  count;

  logic step_matches_enable;
  logic step_matches_clk;

  assign step_matches_enable = summed;

  clock_gate u_gate_step_matches (.clk (clk), .enable (step_matches_enable), .test_enable (scan_shift), .gated_clk (step_matches_clk));

  always_ff @(posedge step_matches_clk) begin
    for (int m = 0; m < 31; m++) begin
      step_matches[m] <= history_next[2*m +: 2] == SYNC_DELTAS[CARRIER][2*(31-m) +: 2];
    end
  end

  always_comb begin
    matched = '0;
    for (int m = 0; m < 31; m++) begin
      matched = matched + 5'(step_matches[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (counting) begin
      count <= matched;
    end
  end

  // Test the level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_count <= '0;
      det_parity <= 1'b0;
    end else begin
      det_valid <= comparing && (count >= detect_level);
      if (comparing && (count >= detect_level)) begin
        det_count <= count;
        det_parity <= parity;
      end
    end
  end

endmodule
