// Down-converter

module ddc
  import conversano_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                   clk,
  input  logic [NUM_LANES-1:0]   carrier_clk,
  input  logic                   dp_rst_n,
  input  logic                   running,
  input  logic [12:0]            cycle,
  input  logic [255:0]           sample_set,
  input  logic [32*NUM_LANES-1:0] freq,
  output logic                   dump_valid,
  output logic [2:0]             dump_carrier,
  output logic [3:0]             dump_elem,
  output logic [31:0]            dump_data,
  output logic                   dump_parity,
  input  logic                   scan_shift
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

  // Place frame f in the 9-frame block of carrier c, the dump frame at 8
  function automatic logic [3:0] block_position(input logic [4:0] f, input int c);
    logic [4:0] place;
    place = f + 5'(8 - dump_frame(c));
    if (place >= 5'd18) begin
      place = place - 5'd18;
    end else if (place >= 5'd9) begin
      place = place - 5'd9;
    end
    return place[3:0];
  endfunction

  // Add three words into a sum word and a carry word
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Add weight times mix to head as a sum word and a carry word
  // A weight is at most 9, so bits 3 and 2 are never both set and share one term.
  function automatic logic [43:0] weigh(input logic [21:0] head, input logic [15:0] mix, input logic [3:0] weight);
    logic [31:0] mix_wide;
    logic [31:0] term_high;
    logic [31:0] term_two;
    logic [31:0] term_one;
    logic [63:0] level1;
    logic [63:0] level2;
    mix_wide = 32'(signed'(mix));
    term_high = ({32{weight[3]}} & (mix_wide << 3)) | ({32{weight[2]}} & (mix_wide << 2));
    term_two = {32{weight[1]}} & (mix_wide << 1);
    term_one = {32{weight[0]}} & mix_wide;
    level1 = carry_save(32'(head), term_high, term_two);
    level2 = carry_save(level1[63:32], level1[31:0], term_one);
    return {level2[53:32], level2[21:0]};
  endfunction

  // Reduce the partial products of a signed 16 x 16 product to two words
  // The rows follow Baugh and Wooley: the products with one sign bit are
  // inverted, and a constant row restores the sum modulo 2^32.
  function automatic logic [63:0] product_terms(input logic [15:0] a, input logic [15:0] b);
    logic [31:0] row [17];
    logic [31:0] level1 [12];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];
    for (int j = 0; j < 16; j++) begin
      row[j] = '0;
      for (int i = 0; i < 16; i++) begin
        row[j][i + j] = (a[i] & b[j]) ^ ((i == 15) != (j == 15));
      end
    end
    row[16] = (32'd1 << 16) | (32'd1 << 31);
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

  logic [7:0]  frame_cycle;
  logic [4:0]  frame;

  assign frame_cycle = cycle[7:0];
  assign frame = cycle[12:8];

  // Decode the mixer schedule three cycles ahead
  // A carrier's 16 mixes start 8 cycles into the frame, so the frame and the
  // running flag three cycles earlier are those of the mix.
  typedef struct packed {
    logic       valid;
    logic [3:0] elem;
    logic [2:0] carrier;
    logic       dump;
    logic       parity;
    logic [3:0] position;
  } mix_control_t;

  mix_control_t control_next;
  logic [C-1:0] lookup_next;

  always_comb begin
    logic [7:0] offset;
    control_next = '0;
    for (int c = 0; c < C; c++) begin
      offset = frame_cycle - 8'(mixer_slot(c) + 5);
      if (offset < 8'd16) begin
        control_next.valid = running;
        control_next.elem = offset[3:0];
        control_next.carrier = 3'(c);
        control_next.dump = (frame == 5'(dump_frame(c))) || (frame == 5'(dump_frame(c) + 9));
        control_next.parity = (frame != 5'(parity_frame(c)));
        control_next.position = block_position(frame, c);
      end
      lookup_next[c] = running && (frame_cycle == 8'(mixer_slot(c) + 1));
    end
  end

  // Advance the NCO of the carrier whose slot comes up
  // The phase and the frequency are taken at the slot, so the advance counts
  // as coming after the frame's 16 mixes. The lower half of the sum is
  // written a cycle after the slot and the upper half a cycle later, long
  // before the carrier's next slot.
  logic [31:0]  phase [C];
  logic [31:0]  base_phase;
  logic [31:0]  advance;
  logic [31:0]  selected_phase;
  logic [31:0]  selected_freq;
  logic [C-1:0] lookup_select;
  logic [2:0]   lookup_stage;
  logic [C-1:0] low_select;
  logic [C-1:0] high_select;
  logic         advance_carry;
  logic [16:0]  low_sum;
  logic [15:0]  high_sum;
  logic         lookup_enable;
  logic         lookup_clk;
  logic [C-1:0] phase_low_enable;
  logic [C-1:0] phase_high_enable;

  assign low_sum = {1'b0, base_phase[15:0]} + {1'b0, advance[15:0]};
  assign high_sum = base_phase[31:16] + advance[31:16] + 16'(advance_carry);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lookup_select <= '0;
      lookup_stage <= '0;
      low_select <= '0;
      high_select <= '0;
      advance_carry <= 1'b0;
    end else begin
      lookup_select <= lookup_next;
      lookup_stage <= {lookup_stage[1:0], (lookup_select != '0)};
      low_select <= lookup_select;
      high_select <= low_select;
      advance_carry <= low_sum[16];
    end
  end

  // Take the phase and frequency of the selected carrier
  always_comb begin
    selected_phase = '0;
    selected_freq = '0;
    for (int c = 0; c < C; c++) begin
      if (lookup_select[c]) begin
        selected_phase = phase[c];
        selected_freq = freq[32 * c +: 32];
      end
    end
  end

  assign lookup_enable = lookup_select != '0;

  clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (scan_shift),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      base_phase <= '0;
      advance <= '0;
    end else begin
      base_phase <= selected_phase;
      advance <= selected_freq;
    end
  end

  // Write back each half of the phase through a gate of its own
  assign phase_low_enable = low_select;
  assign phase_high_enable = high_select;

  for (genvar c = 0; c < C; c++) begin : g_nco
    logic [15:0] phase_low;
    logic [15:0] phase_high;
    logic        phase_low_clk;
    logic        phase_high_clk;

    clock_gate u_gate_phase_low (
      .clk         (clk),
      .enable      (phase_low_enable[c]),
      .test_enable (scan_shift),
      .gated_clk   (phase_low_clk)
    );

    clock_gate u_gate_phase_high (
      .clk         (clk),
      .enable      (phase_high_enable[c]),
      .test_enable (scan_shift),
      .gated_clk   (phase_high_clk)
    );

    always_ff @(posedge phase_low_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        phase_low <= '0;
      end else begin
        phase_low <= low_sum[15:0];
      end
    end

    always_ff @(posedge phase_high_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        phase_high <= '0;
      end else begin
        phase_high <= high_sum;
      end
    end

    assign phase[c] = {phase_high, phase_low};
  end

  // Look up cos10 and -sin10 in turn
  // The coefficients change 5 and 6 cycles after a carrier's slot. The
  // products of a carrier take them from 7 to 22 cycles after its slot, and
  // the slots of 3 to 5 lanes lie at least 28 cycles apart.
  logic [9:0]         coef_phase;
  logic [7:0]         rom_index;
  logic               rom_negative_next;
  logic [14:0]        rom_value;
  logic               rom_negative;
  logic signed [15:0] cos_coef;
  logic signed [15:0] nsin_coef;
  logic               rom_enable;
  logic               rom_clk;
  logic               cos_coef_enable;
  logic               cos_coef_clk;
  logic               nsin_coef_enable;
  logic               nsin_coef_clk;

  assign coef_phase = base_phase[31:22];

  always_comb begin
    if (lookup_stage[0]) begin
      rom_index = coef_phase[8] ? coef_phase[7:0] : ~coef_phase[7:0];
      rom_negative_next = coef_phase[9] ^ coef_phase[8];
    end else begin
      rom_index = coef_phase[8] ? ~coef_phase[7:0] : coef_phase[7:0];
      rom_negative_next = ~coef_phase[9];
    end
  end

  assign rom_enable = lookup_stage[0] | lookup_stage[1];
  assign cos_coef_enable = lookup_stage[1];
  assign nsin_coef_enable = lookup_stage[2];

  clock_gate u_gate_rom (
    .clk         (clk),
    .enable      (rom_enable),
    .test_enable (scan_shift),
    .gated_clk   (rom_clk)
  );

  clock_gate u_gate_cos_coef (
    .clk         (clk),
    .enable      (cos_coef_enable),
    .test_enable (scan_shift),
    .gated_clk   (cos_coef_clk)
  );

  clock_gate u_gate_nsin_coef (
    .clk         (clk),
    .enable      (nsin_coef_enable),
    .test_enable (scan_shift),
    .gated_clk   (nsin_coef_clk)
  );

  always_ff @(posedge rom_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rom_value <= '0;
      rom_negative <= 1'b0;
    end else begin
      rom_value <= 15'(sine_base(rom_index));
      rom_negative <= rom_negative_next;
    end
  end

  always_ff @(posedge cos_coef_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cos_coef <= '0;
    end else begin
      cos_coef <= rom_negative ? -signed'({1'b0, rom_value}) : signed'({1'b0, rom_value});
    end
  end

  always_ff @(posedge nsin_coef_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      nsin_coef <= '0;
    end else begin
      nsin_coef <= rom_negative ? -signed'({1'b0, rom_value}) : signed'({1'b0, rom_value});
    end
  end

  // Carry the mix control down the pipeline
  // Stage 0 selects the sample, 1 forms the product terms, 2 the carry out
  // of their lower halves, 3 the mix, 4 and 5 the sum, which 5 writes back.
  // The data of each stage is clocked only in the cycles that bring it a mix,
  // which are the only cycles in which the next stage, the rings and the dump
  // read it.
  mix_control_t control [6];
  logic [C-1:0] write_select;
  logic [4:0]   stage_enable;
  logic [4:0]   stage_clk;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int k = 0; k < 6; k++) begin
        control[k] <= '0;
      end
      write_select <= '0;
    end else begin
      control[0] <= control_next;
      for (int k = 1; k < 6; k++) begin
        control[k] <= control[k - 1];
      end
      for (int c = 0; c < C; c++) begin
        write_select[c] <= control[4].valid && (control[4].carrier == 3'(c));
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_stage
    assign stage_enable[k] = control[k].valid;

    clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_shift),
      .gated_clk   (stage_clk[k])
    );
  end

  // Select the element sample
  logic signed [15:0] sample;

  always_ff @(posedge stage_clk[0] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample <= '0;
    end else begin
      sample <= sample_set[16 * control[0].elem +: 16];
    end
  end

  // Mix with the carrier
  // The product is kept as a sum word and a carry word. Only the carry out of
  // their lower halves is taken on, and the upper halves give the mix.
  logic [31:0]        terms_sum_i;
  logic [31:0]        terms_carry_i;
  logic [31:0]        terms_sum_q;
  logic [31:0]        terms_carry_q;
  logic [16:0]        low_i;
  logic [16:0]        low_q;
  logic [15:0]        upper_sum_i;
  logic [15:0]        upper_carry_i;
  logic               low_carry_i;
  logic [15:0]        upper_sum_q;
  logic [15:0]        upper_carry_q;
  logic               low_carry_q;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;

  assign low_i = {1'b0, terms_sum_i[15:0]} + {1'b0, terms_carry_i[15:0]};
  assign low_q = {1'b0, terms_sum_q[15:0]} + {1'b0, terms_carry_q[15:0]};

  always_ff @(posedge stage_clk[1] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      terms_sum_i <= '0;
      terms_carry_i <= '0;
      terms_sum_q <= '0;
      terms_carry_q <= '0;
    end else begin
      {terms_sum_i, terms_carry_i} <= product_terms(sample, cos_coef);
      {terms_sum_q, terms_carry_q} <= product_terms(sample, nsin_coef);
    end
  end

  always_ff @(posedge stage_clk[2] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      upper_sum_i <= '0;
      upper_carry_i <= '0;
      low_carry_i <= 1'b0;
      upper_sum_q <= '0;
      upper_carry_q <= '0;
      low_carry_q <= 1'b0;
    end else begin
      upper_sum_i <= terms_sum_i[31:16];
      upper_carry_i <= terms_carry_i[31:16];
      low_carry_i <= low_i[16];
      upper_sum_q <= terms_sum_q[31:16];
      upper_carry_q <= terms_carry_q[31:16];
      low_carry_q <= low_q[16];
    end
  end

  always_ff @(posedge stage_clk[3] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      mix_i <= upper_sum_i + upper_carry_i + 16'(low_carry_i);
      mix_q <= upper_sum_q + upper_carry_q + 16'(low_carry_q);
    end
  end

  // Integrate and dump
  // Each carrier has two accumulator rings: acc sums the window that the next
  // dump closes and acc_next the part of the following window seen so far. A
  // mix at place i of its 9-frame block adds 8 - i times itself to acc and
  // i + 1 times itself to acc_next. At a dump (i = 8) the acc sum is the dump
  // sample, acc takes the acc_next sum and acc_next is cleared.
  // The rings move one place at each of the carrier's 16 writes in a frame,
  // on the carrier's own clock, so they make one turn a frame and stand still
  // between bursts. An element's accumulators are at the head when its sums
  // are written, with no write multiplexer. Their read comes two cycles
  // earlier, when the rings have not yet moved for the first two elements of
  // a burst, so these are read at places 0 and 1 and the rest at place 2.
  // The weighted mix and the head are reduced to a sum word and a carry word
  // and their lower 11 bits added the cycle before the write, and the upper
  // bits are added in the cycle of the write.
  logic signed [21:0] ring_head_i [C];
  logic signed [21:0] ring_head_q [C];
  logic signed [20:0] ring_next_i [C];
  logic signed [20:0] ring_next_q [C];
  logic signed [21:0] selected_head_i;
  logic signed [21:0] selected_head_q;
  logic signed [20:0] selected_next_i;
  logic signed [20:0] selected_next_q;
  logic signed [21:0] head_i;
  logic signed [21:0] head_q;
  logic signed [20:0] head_next_i;
  logic signed [20:0] head_next_q;
  logic [3:0]         weight;
  logic [3:0]         weight_next;
  logic [21:0]        word_sum_i;
  logic [21:0]        word_carry_i;
  logic [21:0]        word_sum_q;
  logic [21:0]        word_carry_q;
  logic [21:0]        word_sum_next_i;
  logic [21:0]        word_carry_next_i;
  logic [21:0]        word_sum_next_q;
  logic [21:0]        word_carry_next_q;
  logic [11:0]        low_sum_i;
  logic [11:0]        low_sum_q;
  logic [11:0]        low_next_i;
  logic [11:0]        low_next_q;
  logic [10:0]        high_sum_i;
  logic [10:0]        high_carry_i;
  logic [10:0]        high_sum_q;
  logic [10:0]        high_carry_q;
  logic [9:0]         high_sum_next_i;
  logic [9:0]         high_carry_next_i;
  logic [9:0]         high_sum_next_q;
  logic [9:0]         high_carry_next_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic signed [20:0] sum_next_i;
  logic signed [20:0] sum_next_q;
  logic [1:0]         head_place;

  assign head_place = (control[3].elem < 4'd2) ? control[3].elem[1:0] : 2'd2;

  always_comb begin
    selected_head_i = '0;
    selected_head_q = '0;
    selected_next_i = '0;
    selected_next_q = '0;
    for (int c = 0; c < C; c++) begin
      if (control[3].carrier == 3'(c)) begin
        selected_head_i = ring_head_i[c];
        selected_head_q = ring_head_q[c];
        selected_next_i = ring_next_i[c];
        selected_next_q = ring_next_q[c];
      end
    end
  end

  always_ff @(posedge stage_clk[3] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      head_i <= '0;
      head_q <= '0;
      head_next_i <= '0;
      head_next_q <= '0;
      weight <= '0;
      weight_next <= '0;
    end else begin
      head_i <= selected_head_i;
      head_q <= selected_head_q;
      head_next_i <= selected_next_i;
      head_next_q <= selected_next_q;
      weight <= 4'd8 - control[3].position;
      weight_next <= control[3].position + 4'd1;
    end
  end

  // Weigh the mix into each head
  assign {word_sum_i, word_carry_i} = weigh(22'(head_i), mix_i, weight);
  assign {word_sum_q, word_carry_q} = weigh(22'(head_q), mix_q, weight);
  assign {word_sum_next_i, word_carry_next_i} = weigh(22'(head_next_i), mix_i, weight_next);
  assign {word_sum_next_q, word_carry_next_q} = weigh(22'(head_next_q), mix_q, weight_next);

  always_ff @(posedge stage_clk[4] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      low_sum_i <= '0;
      low_sum_q <= '0;
      low_next_i <= '0;
      low_next_q <= '0;
      high_sum_i <= '0;
      high_carry_i <= '0;
      high_sum_q <= '0;
      high_carry_q <= '0;
      high_sum_next_i <= '0;
      high_carry_next_i <= '0;
      high_sum_next_q <= '0;
      high_carry_next_q <= '0;
    end else begin
      low_sum_i <= {1'b0, word_sum_i[10:0]} + {1'b0, word_carry_i[10:0]};
      low_sum_q <= {1'b0, word_sum_q[10:0]} + {1'b0, word_carry_q[10:0]};
      low_next_i <= {1'b0, word_sum_next_i[10:0]} + {1'b0, word_carry_next_i[10:0]};
      low_next_q <= {1'b0, word_sum_next_q[10:0]} + {1'b0, word_carry_next_q[10:0]};
      high_sum_i <= word_sum_i[21:11];
      high_carry_i <= word_carry_i[21:11];
      high_sum_q <= word_sum_q[21:11];
      high_carry_q <= word_carry_q[21:11];
      high_sum_next_i <= word_sum_next_i[20:11];
      high_carry_next_i <= word_carry_next_i[20:11];
      high_sum_next_q <= word_sum_next_q[20:11];
      high_carry_next_q <= word_carry_next_q[20:11];
    end
  end

  assign sum_i = {high_sum_i + high_carry_i + 11'(low_sum_i[11]), low_sum_i[10:0]};
  assign sum_q = {high_sum_q + high_carry_q + 11'(low_sum_q[11]), low_sum_q[10:0]};
  assign sum_next_i = {high_sum_next_i + high_carry_next_i + 10'(low_next_i[11]), low_next_i[10:0]};
  assign sum_next_q = {high_sum_next_q + high_carry_next_q + 10'(low_next_q[11]), low_next_q[10:0]};

  for (genvar c = 0; c < C; c++) begin : g_ring
    logic signed [21:0] acc_i [16];
    logic signed [21:0] acc_q [16];
    logic signed [20:0] acc_next_i [16];
    logic signed [20:0] acc_next_q [16];
    logic               ring_enable;
    logic               ring_clk;

    assign ring_head_i[c] = acc_i[{2'b00, head_place}];
    assign ring_head_q[c] = acc_q[{2'b00, head_place}];
    assign ring_next_i[c] = acc_next_i[{2'b00, head_place}];
    assign ring_next_q[c] = acc_next_q[{2'b00, head_place}];

    assign ring_enable = write_select[c];

    clock_gate u_gate_ring (
      .clk         (carrier_clk[c]),
      .enable      (ring_enable),
      .test_enable (scan_shift),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        for (int k = 0; k < 16; k++) begin
          acc_i[k] <= '0;
          acc_q[k] <= '0;
          acc_next_i[k] <= '0;
          acc_next_q[k] <= '0;
        end
      end else begin
        for (int k = 0; k < 15; k++) begin
          acc_i[k] <= acc_i[k + 1];
          acc_q[k] <= acc_q[k + 1];
          acc_next_i[k] <= acc_next_i[k + 1];
          acc_next_q[k] <= acc_next_q[k + 1];
        end
        acc_i[15] <= control[5].dump ? 22'(sum_next_i) : sum_i;
        acc_q[15] <= control[5].dump ? 22'(sum_next_q) : sum_q;
        acc_next_i[15] <= control[5].dump ? 21'sd0 : sum_next_i;
        acc_next_q[15] <= control[5].dump ? 21'sd0 : sum_next_q;
      end
    end
  end

  // Send the dump to the lanes
  logic dump_enable;
  logic dump_clk;

  assign dump_enable = control[5].valid && control[5].dump;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= dump_enable;
    end
  end

  clock_gate u_gate_dump (
    .clk         (clk),
    .enable      (dump_enable),
    .test_enable (scan_shift),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dump_carrier <= '0;
      dump_elem <= '0;
      dump_data <= '0;
      dump_parity <= 1'b0;
    end else begin
      dump_carrier <= control[5].carrier;
      dump_elem <= control[5].elem;
      dump_data <= {sum_i[21], sum_i[21:7], sum_q[21], sum_q[21:7]};
      dump_parity <= control[5].parity;
    end
  end

endmodule
