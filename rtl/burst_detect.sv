// Burst detector on element 0

module burst_detect
  import conversano_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  detect_level,
  input  logic        sample_valid,
  input  logic        sample_negative_i,
  input  logic        sample_negative_q,
  input  logic        sample_parity,
  output logic        det_valid,
  output logic [4:0]  det_count,
  output logic        det_parity
);

  // Take the quadrant from the signs
  logic [1:0] quadrant;

  assign quadrant = {sample_negative_q, sample_negative_i ^ sample_negative_q};

  // Shift the difference into the history of its parity, newest in entry 0
  logic [1:0]  last_quadrant [2];
  logic [61:0] history [2];
  logic [1:0]  difference;

  assign difference = quadrant - last_quadrant[sample_parity];

  logic       shifted;
  logic       shifted_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_quadrant[0] <= 2'd0;
      last_quadrant[1] <= 2'd0;
      history[0] <= '0;
      history[1] <= '0;
      shifted <= 1'b0;
      shifted_parity <= 1'b0;
    end else begin
      shifted <= sample_valid;
      if (sample_valid) begin
        last_quadrant[sample_parity] <= quadrant;
        history[sample_parity] <= {history[sample_parity][59:0], difference};
        shifted_parity <= sample_parity;
      end
    end
  end

  // Match entry m, the difference m dumps of that parity ago, against delta 31 - m
  logic [30:0] match;
  logic [30:0] match_next;
  logic        compared;
  logic        compared_parity;

  always_comb begin
    for (int m = 0; m < 31; m++) begin
      match_next[m] = history[shifted_parity][2*m +: 2] == SYNC_DELTAS[2*(31-m) +: 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
      compared <= 1'b0;
      compared_parity <= 1'b0;
    end else begin
      compared <= shifted;
      if (shifted) begin
        match <= match_next;
        compared_parity <= shifted_parity;
      end
    end
  end

  // Count the matches and test the level
  logic [4:0] count;

  always_comb begin
    count = '0;
    for (int m = 0; m < 31; m++) begin
      count = count + 5'(match[m]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_count <= '0;
      det_parity <= 1'b0;
    end else begin
      det_valid <= compared && (count >= detect_level);
      if (compared && (count >= detect_level)) begin
        det_count <= count;
        det_parity <= compared_parity;
      end
    end
  end

endmodule
