// Burst detector on element 0

module burst_detect
  import conversano_pkg::*;
#(
  parameter int CARRIER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  detect_level,
  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic        sample_parity,
  output logic        det_valid,
  output logic [4:0]  det_count,
  output logic        det_parity,
  input  logic        scan_shift
);

  // Sequence the phases of a sample
  // Phases 0 to 7 multiply, 8 quantizes, 9 counts and 10 compares, and the
  // phase then rests at 15. Samples come at least 16 cycles apart, so one set
  // of registers serves all phases.
  localparam logic [3:0] QUANTIZE = 4'd8;
  localparam logic [3:0] COUNT = 4'd9;
  localparam logic [3:0] COMPARE = 4'd10;
  localparam logic [3:0] REST = 4'd15;

  logic [3:0] phase;
  logic       multiplying;
  logic       quantizing;
  logic       first;

  assign multiplying = !phase[3];
  assign quantizing = phase == QUANTIZE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= REST;
      first <= 1'b0;
    end else begin
      first <= sample_valid;
      if (sample_valid) begin
        phase <= 4'd0;
      end else if (phase != REST) begin
        phase <= phase + 4'd1;
      end
    end
  end

  // Saturate a part, already shifted right by 6, to 8 bits
  function automatic logic [7:0] saturate_8(input logic [9:0] value);
    if ((value[9:7] == 3'b000) || (value[9:7] == 3'b111)) begin
      saturate_8 = value[7:0];
    end else begin
      saturate_8 = {value[9], {7{!value[9]}}};
    end
  endfunction

  // Load the sample, then rotate its parts once round while multiplying
  logic [7:0] part_i;
  logic [7:0] part_q;
  logic       parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (sample_valid) begin
      parity <= sample_parity;
    end
  end

  logic part_enable;
  logic part_clk;

  assign part_enable = sample_valid || multiplying;

  clock_gate u_gate_part (.clk (clk), .enable (part_enable), .test_enable (scan_shift), .gated_clk (part_clk));

  always_ff @(posedge part_clk) begin
    if (sample_valid) begin
      part_i <= saturate_8(sample_i);
      part_q <= saturate_8(sample_q);
    end else begin
      part_i <= {part_i[6:0], part_i[7]};
      part_q <= {part_q[6:0], part_q[7]};
    end
  end

  // Keep the previous sample of each parity turned by 45 degrees, and load
  // that of the sample's parity with the sample
  // With s = a' + b' and d = a' - b', the turned step is
  // u = x conj(x') (1 + j) = (a s - b d) + j (a d + b s).
  logic signed [8:0] previous_sum [2];
  logic signed [8:0] previous_difference [2];
  logic signed [8:0] sum;
  logic signed [8:0] difference;
  logic              sum_enable;
  logic              sum_clk;

  assign sum_enable = sample_valid;

  clock_gate u_gate_sum (.clk (clk), .enable (sum_enable), .test_enable (scan_shift), .gated_clk (sum_clk));

  always_ff @(posedge sum_clk) begin
    sum <= previous_sum[sample_parity];
    difference <= previous_difference[sample_parity];
  end

  // Multiply bit-serially, sign bits first
  // The sign bit weighs negative, so the first step subtracts what the later
  // steps add and adds what they subtract. A negation inverts its operand and
  // adds 1. The doubled sum is 0 on the first step and even after it, so
  // those ones fill its low bits and each step stays one three-input sum.
  logic [17:0] invert;
  logic [17:0] sum_by_i;
  logic [17:0] difference_by_i;
  logic [17:0] sum_by_q;
  logic [17:0] difference_by_q;
  logic [17:0] step_i;
  logic [17:0] step_q;
  logic [17:0] base_i;
  logic [17:0] base_q;

  assign invert = {18{first}};
  assign sum_by_i = part_i[7] ? 18'(sum) : '0;
  assign difference_by_i = part_i[7] ? 18'(difference) : '0;
  assign sum_by_q = part_q[7] ? 18'(sum) : '0;
  assign difference_by_q = part_q[7] ? 18'(difference) : '0;
  assign base_i = first ? 18'd1 : {step_i[16:0], 1'b1};
  assign base_q = first ? 18'd2 : {step_q[16:0], 1'b0};

  logic step_enable;
  logic step_clk;

  assign step_enable = multiplying;

  clock_gate u_gate_step (.clk (clk), .enable (step_enable), .test_enable (scan_shift), .gated_clk (step_clk));

  always_ff @(posedge step_clk) begin
    step_i <= base_i + (sum_by_i ^ invert) + (difference_by_q ^ ~invert);
    step_q <= base_q + (difference_by_i ^ invert) + (sum_by_q ^ invert);
  end

  // Quantize the step into the history of its parity, newest in entry 0
  logic [1:0]  quadrant;
  logic [61:0] history [2];
  logic [61:0] history_next;

  assign quadrant = {step_q[17], step_i[17] ^ step_q[17]};
  assign history_next = {history[parity][59:0], quadrant};

  // Gate each parity's history on its own
  logic [1:0] history_enable;
  logic [1:0] history_clk;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign history_enable[p] = quantizing && (parity == 1'(p));

    clock_gate u_gate_history (.clk (clk), .enable (history_enable[p]), .test_enable (scan_shift), .gated_clk (history_clk[p]));

    always_ff @(posedge history_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        history[p] <= '0;
        previous_sum[p] <= '0;
        previous_difference[p] <= '0;
      end else begin
        history[p] <= history_next;
        previous_sum[p] <= 9'(signed'(part_i)) + 9'(signed'(part_q));
        previous_difference[p] <= 9'(signed'(part_i)) - 9'(signed'(part_q));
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

  assign step_matches_enable = quantizing;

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
    if (phase == COUNT) begin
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
      det_valid <= (phase == COMPARE) && (count >= detect_level);
      if ((phase == COMPARE) && (count >= detect_level)) begin
        det_count <= count;
        det_parity <= parity;
      end
    end
  end

endmodule
