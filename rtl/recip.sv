// Sequential reciprocal

module recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [24:0] power,
  output logic        done,
  output logic [15:0] reciprocal,
  output logic [4:0]  exponent,
  input  logic        scan_shift
);

  localparam int STEPS = 16;

  // The divisor is held without its leading one, which normalization always sets.
  logic [23:0] divisor;
  logic [25:0] remainder;
  logic [3:0]  count;
  logic        normalize;
  logic        busy;

  logic [4:0]  start_exponent;
  logic [25:0] difference;

  // Find the leading one of power (bit 8 or above)
  always_comb begin
    start_exponent = 5'd8;
    for (int bit_index = 9; bit_index <= 24; bit_index++) begin
      if (power[bit_index]) begin
        start_exponent = 5'(bit_index);
      end
    end
  end

  assign difference = remainder - {1'b0, 1'b1, divisor};

  // Normalize in the cycle after the start, then divide 2^39 by the normalized power, one
  // quotient bit a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b0;
      exponent  <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        exponent  <= start_exponent;
        normalize <= 1'b1;
        busy      <= 1'b0;
      end else if (normalize) begin
        normalize <= 1'b0;
        busy      <= 1'b1;
      end else if (busy && count == 4'(STEPS - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Take the divisor and normalize it
  logic divisor_enable;
  logic divisor_clk;

  assign divisor_enable = start || normalize;

  clock_gate u_gate_divisor (
    .clk         (clk),
    .enable      (divisor_enable),
    .test_enable (scan_shift),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else if (start) begin
      divisor <= power[23:0];
    end else begin
      divisor <= divisor << (5'd24 - exponent);
    end
  end

  // Divide, one quotient bit a cycle
  logic division_enable;
  logic division_clk;

  assign division_enable = !start && (normalize || busy);

  clock_gate u_gate_division (
    .clk         (clk),
    .enable      (division_enable),
    .test_enable (scan_shift),
    .gated_clk   (division_clk)
  );

  always_ff @(posedge division_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder  <= '0;
      reciprocal <= '0;
      count      <= '0;
    end else if (normalize) begin
      remainder  <= 26'd1 << 24;
      reciprocal <= '0;
      count      <= '0;
    end else begin
      if (!difference[25]) begin
        remainder  <= {difference[24:0], 1'b0};
        reciprocal <= {reciprocal[14:0], 1'b1};
      end else begin
        remainder  <= {remainder[24:0], 1'b0};
        reciprocal <= {reciprocal[14:0], 1'b0};
      end
      count <= count + 4'd1;
    end
  end

endmodule
