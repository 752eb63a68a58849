// Down-converter

module ddc
  import conversano_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                   clk,
  input  logic                   dp_rst_n,
  input  logic                   running,
  input  logic [12:0]            cycle,
  input  logic [255:0]           sample_set,
  input  logic [32*NUM_LANES-1:0] freq,
  output logic                   dump_valid,
  output logic [2:0]             dump_carrier,
  output logic [3:0]             dump_elem,
  output logic [31:0]            dump_data,
  output logic                   dump_parity
);

  localparam int C = NUM_LANES;

  // Derive the schedule of carrier c
  function automatic int lane_start(input int c);
    return c * (SYMBOL_CYCLES / C);
  endfunction

  function automatic int mixer_slot(input int c);
    return (lane_start(c) + 32 * c) % FRAME_CYCLES;
  endfunction

  // Find the frame, modulo 9, whose mixes are dumps
  function automatic int dump_frame(input int c);
    int first_dump;
    first_dump = (lane_start(c) + 1288 + 32 * c) % (SYMBOL_CYCLES / 2);
    return ((first_dump - mixer_slot(c) - 8 + SYMBOL_CYCLES) % (SYMBOL_CYCLES / 2)) / FRAME_CYCLES;
  endfunction

  // Find the frame of the symbol whose dumps have parity 0
  function automatic int parity_frame(input int c);
    int first_dump;
    first_dump = (lane_start(c) + 1288 + 32 * c) % SYMBOL_CYCLES;
    return ((first_dump - mixer_slot(c) - 8 + SYMBOL_CYCLES) % SYMBOL_CYCLES) / FRAME_CYCLES;
  endfunction

  logic [7:0]  frame_cycle;
  logic [4:0]  frame;

  assign frame_cycle = cycle[7:0];
  assign frame = cycle[12:8];

  // Decode the mixer schedule
  logic       mix_now;
  logic [3:0] elem_now;
  logic [2:0] carrier_now;
  logic       dump_now;
  logic       parity_now;
  logic       lookup_now;
  logic [2:0] lookup_carrier;

  always_comb begin
    logic [7:0] offset;
    mix_now = 1'b0;
    elem_now = '0;
    carrier_now = '0;
    dump_now = 1'b0;
    parity_now = 1'b0;
    lookup_now = 1'b0;
    lookup_carrier = '0;
    for (int c = 0; c < C; c++) begin
      offset = frame_cycle - 8'(mixer_slot(c) + 8);
      if (offset < 8'd16) begin
        mix_now = running;
        elem_now = offset[3:0];
        carrier_now = 3'(c);
        dump_now = (frame == 5'(dump_frame(c))) || (frame == 5'(dump_frame(c) + 9));
        parity_now = (frame != 5'(parity_frame(c)));
      end
      if (frame_cycle == 8'(mixer_slot(c) + 1)) begin
        lookup_now = running;
        lookup_carrier = 3'(c);
      end
    end
  end

  // Advance the NCO of the carrier whose slot comes up
  // The phase is taken for the coefficients first, so the advance counts as
  // coming after the frame's 16 mixes.
  logic [31:0] phase [C];
  logic [9:0]  coef_phase;
  logic        lookup_hit;
  logic [2:0]  lookup_hit_carrier;
  logic [2:0]  lookup_stage;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < C; c++) begin
        phase[c] <= '0;
      end
      coef_phase <= '0;
      lookup_hit <= 1'b0;
      lookup_hit_carrier <= '0;
      lookup_stage <= '0;
    end else begin
      lookup_hit <= lookup_now;
      lookup_hit_carrier <= lookup_carrier;
      lookup_stage <= {lookup_stage[1:0], lookup_hit};
      for (int c = 0; c < C; c++) begin
        if (lookup_hit && (lookup_hit_carrier == 3'(c))) begin
          coef_phase <= phase[c][31:22];
          phase[c] <= phase[c] + freq[32 * c +: 32];
        end
      end
    end
  end

  // Look up cos10 and -sin10 in turn
  // The coefficients change 5 and 6 cycles after a carrier's slot. The last
  // product of the carrier before it is taken 25 cycles after its own slot,
  // and the slots of 3 to 5 lanes lie at least 28 cycles apart.
  logic [7:0]         rom_index;
  logic               rom_negative_next;
  logic [14:0]        rom_value;
  logic               rom_negative;
  logic signed [15:0] cos_coef;
  logic signed [15:0] nsin_coef;

  always_comb begin
    if (lookup_stage[0]) begin
      rom_index = coef_phase[8] ? coef_phase[7:0] : ~coef_phase[7:0];
      rom_negative_next = coef_phase[9] ^ coef_phase[8];
    end else begin
      rom_index = coef_phase[8] ? ~coef_phase[7:0] : coef_phase[7:0];
      rom_negative_next = ~coef_phase[9];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rom_value <= '0;
      rom_negative <= 1'b0;
      cos_coef <= '0;
      nsin_coef <= '0;
    end else begin
      if (lookup_stage[0] || lookup_stage[1]) begin
        rom_value <= 15'(sine_base(rom_index));
        rom_negative <= rom_negative_next;
      end
      if (lookup_stage[1]) begin
        cos_coef <= rom_negative ? -signed'({1'b0, rom_value}) : signed'({1'b0, rom_value});
      end
      if (lookup_stage[2]) begin
        nsin_coef <= rom_negative ? -signed'({1'b0, rom_value}) : signed'({1'b0, rom_value});
      end
    end
  end

  // Carry the mix control down the pipeline
  logic       s1_valid;
  logic [3:0] s1_elem;
  logic [2:0] s1_carrier;
  logic       s1_dump;
  logic       s1_parity;
  logic       s2_valid;
  logic [3:0] s2_elem;
  logic [2:0] s2_carrier;
  logic       s2_dump;
  logic       s2_parity;
  logic       s3_valid;
  logic [3:0] s3_elem;
  logic [2:0] s3_carrier;
  logic       s3_dump;
  logic       s3_parity;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s1_valid <= 1'b0;
      s1_elem <= '0;
      s1_carrier <= '0;
      s1_dump <= 1'b0;
      s1_parity <= 1'b0;
      s2_valid <= 1'b0;
      s2_elem <= '0;
      s2_carrier <= '0;
      s2_dump <= 1'b0;
      s2_parity <= 1'b0;
      s3_valid <= 1'b0;
      s3_elem <= '0;
      s3_carrier <= '0;
      s3_dump <= 1'b0;
      s3_parity <= 1'b0;
    end else begin
      s1_valid <= mix_now;
      s1_elem <= elem_now;
      s1_carrier <= carrier_now;
      s1_dump <= dump_now;
      s1_parity <= parity_now;
      s2_valid <= s1_valid;
      s2_elem <= s1_elem;
      s2_carrier <= s1_carrier;
      s2_dump <= s1_dump;
      s2_parity <= s1_parity;
      s3_valid <= s2_valid;
      s3_elem <= s2_elem;
      s3_carrier <= s2_carrier;
      s3_dump <= s2_dump;
      s3_parity <= s2_parity;
    end
  end

  // Select the element sample
  logic signed [15:0] sample;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample <= '0;
    end else begin
      sample <= sample_set[16 * s1_elem +: 16];
    end
  end

  // Mix with the carrier
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;

  assign product_i = sample * cos_coef;
  assign product_q = sample * nsin_coef;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      mix_i <= 16'(product_i >>> 16);
      mix_q <= 16'(product_q >>> 16);
    end
  end

  // Integrate and dump
  // Each carrier's accumulators circulate one place every cycle. A frame is a
  // whole number of turns, so an element's accumulator is at the head each
  // time its mix arrives, with no read or write multiplexer.
  logic signed [19:0] acc_i [C][16];
  logic signed [19:0] acc_q [C][16];
  logic signed [19:0] head_i;
  logic signed [19:0] head_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  always_comb begin
    head_i = '0;
    head_q = '0;
    for (int c = 0; c < C; c++) begin
      if (s3_carrier == 3'(c)) begin
        head_i = acc_i[c][0];
        head_q = acc_q[c][0];
      end
    end
    sum_i = head_i + 20'(mix_i);
    sum_q = head_q + 20'(mix_q);
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < C; c++) begin
        for (int k = 0; k < 16; k++) begin
          acc_i[c][k] <= '0;
          acc_q[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < C; c++) begin
        for (int k = 0; k < 15; k++) begin
          acc_i[c][k] <= acc_i[c][k + 1];
          acc_q[c][k] <= acc_q[c][k + 1];
        end
        if (s3_valid && (s3_carrier == 3'(c))) begin
          acc_i[c][15] <= s3_dump ? 20'sd0 : sum_i;
          acc_q[c][15] <= s3_dump ? 20'sd0 : sum_q;
        end else begin
          acc_i[c][15] <= acc_i[c][0];
          acc_q[c][15] <= acc_q[c][0];
        end
      end
    end
  end

  // Send the dump to the lanes
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dump_valid <= 1'b0;
      dump_carrier <= '0;
      dump_elem <= '0;
      dump_data <= '0;
      dump_parity <= 1'b0;
    end else begin
      dump_valid <= s3_valid && s3_dump;
      if (s3_valid && s3_dump) begin
        dump_carrier <= s3_carrier;
        dump_elem <= s3_elem;
        dump_data <= {sum_i[19:4], sum_q[19:4]};
        dump_parity <= s3_parity;
      end
    end
  end

endmodule
