// Three-multiplier complex product

module cmul3 (
  input  logic               clk,
  input  logic               conj,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] p_i,
  output logic signed [32:0] p_q
);

  // Operands presented in cycle n give a * b, or a * conj(b) with conj set,
  // in cycle n + 4. Each part fits 33 bits, so every sum below is taken
  // modulo 2^33.
  localparam int WIDTH = 33;
  localparam int DIGITS = 8;
  localparam int LOW = 15;
  localparam int HIGH = WIDTH - LOW;

  typedef logic [WIDTH-1:0] word_t;

  typedef struct packed {
    word_t sum;
    word_t carry;
  } pair_t;

  // Add three words into a sum and a carry word, whose bit 0 is free
  function automatic pair_t compress(input word_t x, input word_t y, input word_t z);
    compress.sum = x ^ y ^ z;
    compress.carry = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
  endfunction

  // Radix-4 Booth product of a 16-bit multiplier and a 17-bit multiplicand,
  // negated on request and left as a sum and a carry word. A negative digit
  // takes the inverted multiple, and the correction word adds its 1 at the
  // digit's weight.
  function automatic pair_t product(input logic [15:0] multiplier, input logic [16:0] multiplicand, input logic negate);
    word_t single;
    word_t double;
    word_t rows [DIGITS+1];
    logic [2:0] digit;
    logic negative;
    word_t multiple;
    pair_t level_a [3];
    pair_t level_b [2];
    pair_t level_c;

    single = WIDTH'($signed(multiplicand));
    double = single << 1;
    rows[DIGITS] = '0;
    for (int j = 0; j < DIGITS; j++) begin
      digit = (j == 0) ? {multiplier[1:0], 1'b0} : multiplier[2*j+1 -: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = single;
        3'b011, 3'b100: multiple = double;
        default: multiple = '0;
      endcase
      negative = digit[2] ^ negate;
      if (negative) begin
        multiple = ~multiple;
      end
      rows[j] = multiple << (2 * j);
      rows[DIGITS][2*j] = negative;
    end

    level_a[0] = compress(rows[0], rows[1], rows[2]);
    level_a[1] = compress(rows[3], rows[4], rows[5]);
    level_a[2] = compress(rows[6], rows[7], rows[8]);
    level_b[0] = compress(level_a[0].sum, level_a[0].carry, level_a[1].sum);
    level_b[1] = compress(level_a[1].carry, level_a[2].sum, level_a[2].carry);
    level_c = compress(level_b[0].sum, level_b[0].carry, level_b[1].sum);
    product = compress(level_c.sum, level_c.carry, level_b[1].carry);
  endfunction

  // Stage 1: pre-additions, with
  //   a * b       = (k1 - a_q (b_q + b_i), k1 + a_i (b_q - b_i))
  //   a * conj(b) = (k1 + a_q (b_q - b_i), k1 - a_i (b_q + b_i))
  // where k1 = b_i (a_i + a_q)
  logic               s1_conj;
  logic signed [15:0] s1_b_i;
  logic signed [15:0] s1_a_i;
  logic signed [15:0] s1_a_q;
  logic signed [16:0] s1_a_sum;
  logic signed [16:0] s1_b_sum;
  logic signed [16:0] s1_b_diff;

  always_ff @(posedge clk) begin
    s1_conj <= conj;
    s1_b_i <= b_i;
    s1_a_i <= a_i;
    s1_a_q <= a_q;
    s1_a_sum <= 17'(a_i) + 17'(a_q);
    s1_b_sum <= 17'(b_q) + 17'(b_i);
    s1_b_diff <= 17'(b_q) - 17'(b_i);
  end

  // Stage 2: products as sum and carry words
  pair_t s2_k1;
  pair_t s2_term_i;
  pair_t s2_term_q;

  always_ff @(posedge clk) begin
    s2_k1 <= product(s1_b_i, s1_a_sum, 1'b0);
    s2_term_i <= product(s1_a_q, s1_conj ? s1_b_diff : s1_b_sum, !s1_conj);
    s2_term_q <= product(s1_a_i, s1_conj ? s1_b_sum : s1_b_diff, s1_conj);
  end

  // Stage 3: four words down to two, and the low half of their sum
  function automatic pair_t merge(input pair_t k, input pair_t term);
    pair_t first;
    first = compress(k.sum, k.carry, term.sum);
    merge = compress(first.sum, first.carry, term.carry);
  endfunction

  pair_t merged_i;
  pair_t merged_q;

  assign merged_i = merge(s2_k1, s2_term_i);
  assign merged_q = merge(s2_k1, s2_term_q);

  logic [LOW:0]    s3_low_i;
  logic [LOW:0]    s3_low_q;
  logic [HIGH-1:0] s3_sum_i;
  logic [HIGH-1:0] s3_carry_i;
  logic [HIGH-1:0] s3_sum_q;
  logic [HIGH-1:0] s3_carry_q;

  always_ff @(posedge clk) begin
    s3_low_i <= (LOW+1)'(merged_i.sum[LOW-1:0]) + (LOW+1)'(merged_i.carry[LOW-1:0]);
    s3_low_q <= (LOW+1)'(merged_q.sum[LOW-1:0]) + (LOW+1)'(merged_q.carry[LOW-1:0]);
    s3_sum_i <= merged_i.sum[WIDTH-1:LOW];
    s3_carry_i <= merged_i.carry[WIDTH-1:LOW];
    s3_sum_q <= merged_q.sum[WIDTH-1:LOW];
    s3_carry_q <= merged_q.carry[WIDTH-1:LOW];
  end

  // Stage 4: the high half, with the carry out of the low half
  always_ff @(posedge clk) begin
    p_i <= {s3_sum_i + s3_carry_i + HIGH'(s3_low_i[LOW]), s3_low_i[LOW-1:0]};
    p_q <= {s3_sum_q + s3_carry_q + HIGH'(s3_low_q[LOW]), s3_low_q[LOW-1:0]};
  end

endmodule
