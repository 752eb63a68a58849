// Vectoring CORDIC

module cordic
  import conversano_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic               done,
  output logic [15:0]        angle,
  output logic [17:0]        magnitude,
  input  logic               scan_shift
);

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [3:0]         step;
  logic               busy;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [15:0]        step_angle;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  // Magnitudes stay below 2^17 for 16-bit inputs
  assign magnitude = x[17:0];

  // Turn the vector onto the x axis, one step per cycle
  // The arctangent is looked up a step ahead, which keeps the table out of
  // the angle adder's path.
  logic vector_enable;
  logic vector_clk;

  assign vector_enable = start || busy;

  clock_gate u_gate_vector (
    .clk         (clk),
    .enable      (vector_enable),
    .test_enable (scan_shift),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      angle <= '0;
      step <= '0;
      step_angle <= '0;
      busy <= 1'b0;
    end else if (start) begin
      x <= x_in[15] ? -20'(x_in) : 20'(x_in);
      y <= x_in[15] ? -20'(y_in) : 20'(y_in);
      angle <= x_in[15] ? 16'd32768 : 16'd0;
      step <= '0;
      step_angle <= cordic_atan(4'd0);
      busy <= 1'b1;
    end else begin
      if (!y[19]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - step_angle;
      end
      step <= step + 4'd1;
      step_angle <= cordic_atan(step + 4'd1);
      if (step == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  // Flag the last step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && !start && (step == 4'd15);
    end
  end

endmodule
