// Three-multiplier complex product

module cmul3 #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                             clk,
  input  logic signed [A_WIDTH-1:0]        a_i,
  input  logic signed [A_WIDTH-1:0]        a_q,
  input  logic signed [B_WIDTH-1:0]        b_i,
  input  logic signed [B_WIDTH-1:0]        b_q,
  output logic signed [A_WIDTH+B_WIDTH:0]  p_i,
  output logic signed [A_WIDTH+B_WIDTH:0]  p_q
);

  // Operands presented in cycle n give p_i and p_q in cycle n + LATENCY.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 4;
  /* verilator lint_on UNUSEDPARAM */

  localparam int P_WIDTH = A_WIDTH + B_WIDTH + 1;

  // The wide operand of each product is cut into an unsigned low half and
  // a signed high half, so that stage 2 holds two narrow products.
  localparam int LOW_A = (A_WIDTH + 2) / 2;
  localparam int LOW_B = (B_WIDTH + 2) / 2;
  localparam int HIGH_A = A_WIDTH + 1 - LOW_A;
  localparam int HIGH_B = B_WIDTH + 1 - LOW_B;

  // Stage 1: pre-additions
  logic signed [B_WIDTH-1:0] s1_b_i;
  logic signed [A_WIDTH-1:0] s1_a_i;
  logic signed [A_WIDTH-1:0] s1_a_q;
  logic signed [A_WIDTH:0]   s1_a_sum;
  logic signed [B_WIDTH:0]   s1_b_diff;
  logic signed [B_WIDTH:0]   s1_b_sum;

  always_ff @(posedge clk) begin
    s1_b_i <= b_i;
    s1_a_i <= a_i;
    s1_a_q <= a_q;
    s1_a_sum <= (A_WIDTH+1)'(a_i) + (A_WIDTH+1)'(a_q);
    s1_b_diff <= (B_WIDTH+1)'(b_q) - (B_WIDTH+1)'(b_i);
    s1_b_sum <= (B_WIDTH+1)'(b_i) + (B_WIDTH+1)'(b_q);
  end

  // Stage 2: half products of
  //   k1 = b_i * (a_i + a_q)
  //   k2 = a_i * (b_q - b_i)
  //   k3 = a_q * (b_i + b_q)
  logic signed [B_WIDTH+LOW_A:0]     s2_k1_low;
  logic signed [B_WIDTH+HIGH_A-1:0]  s2_k1_high;
  logic signed [A_WIDTH+LOW_B:0]     s2_k2_low;
  logic signed [A_WIDTH+HIGH_B-1:0]  s2_k2_high;
  logic signed [A_WIDTH+LOW_B:0]     s2_k3_low;
  logic signed [A_WIDTH+HIGH_B-1:0]  s2_k3_high;

  always_ff @(posedge clk) begin
    s2_k1_low <= s1_b_i * $signed({1'b0, s1_a_sum[LOW_A-1:0]});
    s2_k1_high <= s1_b_i * $signed(s1_a_sum[A_WIDTH:LOW_A]);
    s2_k2_low <= s1_a_i * $signed({1'b0, s1_b_diff[LOW_B-1:0]});
    s2_k2_high <= s1_a_i * $signed(s1_b_diff[B_WIDTH:LOW_B]);
    s2_k3_low <= s1_a_q * $signed({1'b0, s1_b_sum[LOW_B-1:0]});
    s2_k3_high <= s1_a_q * $signed(s1_b_sum[B_WIDTH:LOW_B]);
  end

  // Stage 3: products
  logic signed [P_WIDTH-1:0] s3_k1;
  logic signed [P_WIDTH-1:0] s3_k2;
  logic signed [P_WIDTH-1:0] s3_k3;

  always_ff @(posedge clk) begin
    s3_k1 <= (P_WIDTH'(s2_k1_high) <<< LOW_A) + P_WIDTH'(s2_k1_low);
    s3_k2 <= (P_WIDTH'(s2_k2_high) <<< LOW_B) + P_WIDTH'(s2_k2_low);
    s3_k3 <= (P_WIDTH'(s2_k3_high) <<< LOW_B) + P_WIDTH'(s2_k3_low);
  end

  // Stage 4: both parts fit P_WIDTH bits, so the sums may wrap there
  always_ff @(posedge clk) begin
    p_i <= s3_k1 - s3_k3;
    p_q <= s3_k1 + s3_k2;
  end

endmodule
