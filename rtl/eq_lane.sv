// Equalizer lane

module eq_lane
  import conversano_pkg::*;
#(
  parameter int NUM_LANES = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        running,
  input  logic        lane_active,
  input  logic [12:0] cycle,
  input  logic [4:0]  cursor,
  input  logic [4:0]  detect_level,
  input  logic        clear_busy,
  input  logic [8:0]  clear_addr,
  input  logic        dump_valid,
  input  logic [2:0]  dump_carrier,
  input  logic [3:0]  dump_elem,
  input  logic [31:0] dump_data,
  input  logic        dump_parity,
  output logic        comb_valid,
  output logic [16:0] y_ff_i,
  output logic [16:0] y_ff_q,
  output logic [24:0] span_power,
  output logic        det_valid,
  output logic [4:0]  det_count,
  output logic        det_parity,
  input  logic        burst_parity,
  input  logic        step_valid,
  input  logic [15:0] step_ff_i,
  input  logic [15:0] step_ff_q,
  input  logic        step_train,
  output logic        curs_valid,
  output logic [3:0]  curs_elem,
  output logic [31:0] curs_data,
  output logic [10:0] symbol_cycles,
  output logic        symbol_done,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout_taps,
  output logic [31:0] bist_dout_ring,
  input  logic        test_mode,
  input  logic        scan_shift
);

  localparam logic [12:0] START_CYCLE = 13'(LANE * (SYMBOL_CYCLES / NUM_LANES));
  localparam logic [12:0] TWO_BEFORE_START = 13'((int'(START_CYCLE) + SYMBOL_CYCLES - 2) % SYMBOL_CYCLES);

  // Element e owns a 62-cycle frame of the tap store. Slot 0 reads tap 31,
  // slot 3 reads tap 30 and even slot 2 + 2k reads tap 29 - k, which is
  // written back 3 cycles later. The multiplier takes each filter product 3
  // cycles after the read and the update products in the even slots. Slot 6
  // carries the filter product of tap 30, so the updates of taps 29 to 26 are
  // issued 2 cycles early and wait in update_hold. Samples 31 and 30 of the
  // next element are read in slots 58 and 60 and held for their late filter
  // products. The pass counter leads by one cycle: it names the slot whose
  // port and select registers are loaded in the current cycle.
  localparam logic [5:0] LAST_SLOT = 6'd61;
  localparam logic [5:0] FIRST_SLOT = 6'd58;
  localparam logic [4:0] DONE_ELEMENT = 5'd17;
  localparam logic [5:0] DONE_SLOT = 6'd10;
  localparam logic [6:0] TAIL_END = 7'd70;

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    WAIT,
    TAIL
  } state_t;

  state_t state;

  logic [12:0] cycle_seen;
  logic at_start;
  logic start_now;
  logic pass_started;
  logic pass_go;
  logic pass_done;
  logic tail_go;
  logic tail_done;
  logic step_take;

  // Count pass slots; frame_elem is the element plus 1, so 0 is the lead-in
  logic [4:0] frame_elem;
  logic [5:0] frame_slot;
  logic [6:0] tail_pos;

  // Decode the start cycle from a copy of the cycle count taken beside the lane, since the
  // count comes from the far side of the die
  always_ff @(posedge clk) begin
    cycle_seen <= cycle;
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      at_start <= 1'b0;
    end else begin
      at_start <= cycle_seen == TWO_BEFORE_START;
    end
  end

  assign start_now = at_start && running && lane_active && ((state == IDLE) || (state == WAIT));
  assign pass_go = (state == PASS) || start_now;
  assign pass_done = (state == PASS) && (frame_elem == DONE_ELEMENT) && (frame_slot == DONE_SLOT);
  assign step_take = (state == WAIT) && step_valid && !start_now;
  assign tail_go = (state == TAIL) || step_take;
  assign tail_done = (state == TAIL) && (tail_pos == TAIL_END);

  // Mark the cycle after the start, which clears the sums long before the first product
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pass_started <= 1'b0;
    end else begin
      pass_started <= start_now;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      state <= IDLE;
    end else if (start_now) begin
      state <= PASS;
    end else if (pass_done) begin
      state <= WAIT;
    end else if (step_take) begin
      state <= TAIL;
    end else if (tail_done) begin
      state <= IDLE;
    end
  end

  logic frame_enable;
  logic frame_clk;

  assign frame_enable = pass_go;

  clock_gate u_gate_frame (.clk (clk), .enable (frame_enable), .test_enable (scan_shift), .gated_clk (frame_clk));

  always_ff @(posedge frame_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      frame_elem <= '0;
      frame_slot <= FIRST_SLOT;
    end else if (pass_done) begin
      frame_elem <= '0;
      frame_slot <= FIRST_SLOT;
    end else if (frame_slot == LAST_SLOT) begin
      frame_elem <= frame_elem + 5'd1;
      frame_slot <= '0;
    end else begin
      frame_slot <= frame_slot + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tail_pos <= '0;
    end else if (tail_done) begin
      tail_pos <= '0;
    end else if (tail_go) begin
      tail_pos <= tail_pos + 7'd1;
    end
  end

  // Decode the pass slot
  logic       elem_here;
  logic       elem_next;
  logic [3:0] elem_index;
  logic       slot_even;
  logic [4:0] slot_half;

  assign elem_here = (frame_elem != 5'd0) && (frame_elem <= 5'd16);
  assign elem_next = frame_elem <= 5'd15;
  assign elem_index = frame_elem[3:0] - 4'd1;
  assign slot_even = !frame_slot[0];
  assign slot_half = frame_slot[5:1];

  logic       pass_tap_read;
  logic [4:0] pass_tap;
  logic       pass_update;
  logic       pass_ring_read;
  logic [3:0] pass_ring_elem;
  logic [4:0] pass_ring_sample;

  always_comb begin
    pass_tap_read = elem_here && (slot_even || (frame_slot == 6'd3));
    if (frame_slot == 6'd0) begin
      pass_tap = 5'd31;
    end else if (frame_slot == 6'd3) begin
      pass_tap = 5'd30;
    end else begin
      pass_tap = 5'd30 - slot_half;
    end

    pass_update = elem_here && slot_even && (frame_slot <= 6'd58) && (frame_slot != 6'd6);
    if (frame_slot == 6'd60) begin
      pass_update = elem_next;
    end

    pass_ring_read = 1'b0;
    pass_ring_elem = elem_index;
    pass_ring_sample = 5'd30 - slot_half;
    case (frame_slot)
      6'd58: begin
        pass_ring_read = elem_next;
        pass_ring_elem = frame_elem[3:0];
        pass_ring_sample = 5'd31;
      end
      6'd59: begin
        pass_ring_read = elem_here;
        pass_ring_sample = 5'd1;
      end
      6'd60: begin
        pass_ring_read = elem_next;
        pass_ring_elem = frame_elem[3:0];
        pass_ring_sample = 5'd30;
      end
      6'd61: begin
        pass_ring_read = elem_here;
        pass_ring_sample = 5'd0;
      end
      6'd0: begin
        pass_ring_read = elem_here;
        pass_ring_sample = 5'd29;
      end
      6'd2: begin
        pass_ring_read = elem_here;
        pass_ring_sample = 5'd28;
      end
      default: begin
        pass_ring_read = elem_here && slot_even && (frame_slot >= 6'd6);
      end
    endcase
  end

  // Decode the tail, where ring reads lead the updates by 2 and the tap reads by 4
  logic       tail_even;
  logic [5:0] tail_half;
  logic [4:0] tail_ring_index;
  logic [4:0] tail_tap_index;
  logic       tail_ring_read;
  logic       tail_update;
  logic       tail_tap_read;

  assign tail_even = !tail_pos[0];
  assign tail_half = tail_pos[6:1];
  assign tail_ring_index = tail_half[4:0];
  assign tail_tap_index = 5'(tail_half - 6'd2);
  assign tail_ring_read = tail_even && (tail_pos <= 7'd62);
  assign tail_update = tail_even && (tail_pos >= 7'd2) && (tail_pos <= 7'd64);
  assign tail_tap_read = tail_even && (tail_pos >= 7'd4) && (tail_pos <= 7'd66);

  // Merge the two sequencers. The tap side follows the pass state alone: in the start
  // cycle the pass counter is in its lead-in and the tail is idle, so neither reads a tap
  // or issues an update, and the late start decode stays off the tap address.
  logic       in_pass;
  logic       tap_read;
  logic [8:0] tap_read_addr;
  logic       tap_update;
  logic       tap_hold;
  logic       tap_filter;
  logic       update_issue;
  logic       ring_read;
  logic [3:0] ring_elem;
  logic [4:0] ring_sample;

  assign in_pass = state == PASS;

  always_comb begin
    if (in_pass) begin
      tap_read = pass_tap_read;
      tap_read_addr = {elem_index, pass_tap};
      tap_update = slot_even && (frame_slot != 6'd0);
      tap_hold = (frame_slot >= 6'd2) && (frame_slot <= 6'd8) && slot_even;
      tap_filter = 1'b1;
      update_issue = pass_update;
    end else begin
      tap_read = (state == TAIL) && tail_tap_read;
      tap_read_addr = {tail_tap_index[4:1], 4'b1111, !tail_tap_index[0]};
      tap_update = 1'b1;
      tap_hold = 1'b0;
      tap_filter = 1'b0;
      update_issue = (state == TAIL) && tail_update;
    end
  end

  always_comb begin
    if (pass_go) begin
      ring_read = pass_ring_read;
      ring_elem = pass_ring_elem;
      ring_sample = pass_ring_sample;
    end else begin
      ring_read = tail_go && tail_ring_read;
      ring_elem = tail_ring_index[4:1];
      ring_sample = {4'b1111, !tail_ring_index[0]};
    end
  end

  // Count the dumps of this carrier
  logic       dump_hit;
  logic [4:0] dump_count;

  assign dump_hit = dump_valid && (dump_carrier == 3'(LANE)) && lane_active;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dump_count <= '0;
    end else if (dump_hit && (dump_elem == 4'd15)) begin
      dump_count <= dump_count + 5'd1;
    end
  end

  // Drive the tap store and tag its reads
  logic        tap_men;
  logic        tap_wen;
  logic        tap_ren;
  logic [8:0]  tap_addr;
  logic [31:0] tap_din;
  logic [31:0] tap_dout;
  logic [31:0] tap_q;

  typedef struct packed {
    logic       update;
    logic       filter;
    logic [8:0] addr;
  } tap_tag_t;

  logic [2:0] tap_valid;
  tap_tag_t   tap_tag_0;
  tap_tag_t   tap_tag_1;
  tap_tag_t   tap_tag_2;
  logic       tap_hold_0;
  logic       tap_hold_1;
  logic       tap_write;

  assign tap_write = tap_valid[2] && tap_tag_2.update;

  // Only the enables and the valid bits of the tags take the reset
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tap_men <= 1'b0;
      tap_wen <= 1'b0;
      tap_ren <= 1'b0;
      tap_valid <= '0;
    end else begin
      tap_valid <= {tap_valid[1:0], !clear_busy && tap_read};
      if (clear_busy) begin
        tap_men <= 1'b1;
        tap_wen <= 1'b1;
        tap_ren <= 1'b0;
      end else if (tap_read) begin
        tap_men <= 1'b1;
        tap_wen <= 1'b0;
        tap_ren <= 1'b1;
      end else begin
        tap_men <= tap_write;
        tap_wen <= tap_write;
        tap_ren <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_tag_1 <= tap_tag_0;
    tap_tag_2 <= tap_tag_1;
    tap_hold_1 <= tap_hold_0;
    if (clear_busy) begin
      tap_addr <= clear_addr;
    end else if (tap_read) begin
      tap_addr <= tap_read_addr;
      tap_tag_0 <= '{update: tap_update, filter: tap_filter, addr: tap_read_addr};
      tap_hold_0 <= tap_hold;
    end else begin
      tap_addr <= tap_tag_2.addr;
    end
  end

  // Capture read data at the macro pins. tap_q is used only with tap_valid[2], so it takes the
  // valid reads alone.
  logic tap_q_enable;
  logic tap_q_clk;

  assign tap_q_enable = tap_valid[1];

  clock_gate u_gate_tap_q (.clk (clk), .enable (tap_q_enable), .test_enable (scan_shift), .gated_clk (tap_q_clk));

  always_ff @(posedge tap_q_clk) begin
    tap_q <= tap_dout;
  end

  // Drive the sample ring and tag its reads
  logic        ring_men;
  logic        ring_wen;
  logic        ring_ren;
  logic [8:0]  ring_addr;
  logic [31:0] ring_din;
  logic [31:0] ring_dout;
  logic [31:0] ring_q;

  typedef struct packed {
    logic       pass;
    logic [3:0] elem;
    logic [4:0] sample;
  } ring_tag_t;

  logic [1:0] ring_valid;
  ring_tag_t  ring_tag_0;
  ring_tag_t  ring_tag_1;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ring_men <= 1'b0;
      ring_wen <= 1'b0;
      ring_ren <= 1'b0;
      ring_valid <= '0;
    end else begin
      ring_valid <= {ring_valid[0], !clear_busy && !dump_hit && ring_read};
      if (clear_busy || dump_hit) begin
        ring_men <= 1'b1;
        ring_wen <= 1'b1;
        ring_ren <= 1'b0;
      end else begin
        ring_men <= ring_read;
        ring_wen <= 1'b0;
        ring_ren <= ring_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_tag_1 <= ring_tag_0;
    if (clear_busy) begin
      ring_addr <= clear_addr;
    end else if (dump_hit) begin
      ring_addr <= {dump_elem, dump_count};
    end else begin
      // Sample K - j sits at dump_count - 1 - j, that is dump_count + ~j
      ring_addr <= {ring_elem, dump_count + ~ring_sample};
      ring_tag_0 <= '{pass: pass_go, elem: ring_elem, sample: ring_sample};
    end
  end

  logic ring_din_enable;
  logic ring_din_clk;

  assign ring_din_enable = clear_busy || dump_hit;

  clock_gate u_gate_ring_din (.clk (clk), .enable (ring_din_enable), .test_enable (scan_shift), .gated_clk (ring_din_clk));

  always_ff @(posedge ring_din_clk) begin
    ring_din <= clear_busy ? '0 : dump_data;
  end

  // Capture only the valid reads. The macro output changes only on a read, and every use of
  // ring_q follows a valid read.
  logic ring_q_enable;
  logic ring_q_clk;

  assign ring_q_enable = ring_valid[1];

  clock_gate u_gate_ring_q (.clk (clk), .enable (ring_q_enable), .test_enable (scan_shift), .gated_clk (ring_q_clk));

  always_ff @(posedge ring_q_clk) begin
    ring_q <= ring_dout;
  end

  // Memories
  sram_512x32 u_taps (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_shift (scan_shift),
    .men        (tap_men),
    .wen        (tap_wen),
    .ren        (tap_ren),
    .addr       (tap_addr),
    .din        (tap_din),
    .dout       (tap_dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din)
  );

  sram_512x32 u_ring (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_shift (scan_shift),
    .men        (ring_men),
    .wen        (ring_wen),
    .ren        (ring_ren),
    .addr       (ring_addr),
    .din        (ring_din),
    .dout       (ring_dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din)
  );

  assign bist_dout_taps = tap_dout;
  assign bist_dout_ring = ring_dout;

  // Flag what ring_q will hold in the next cycle
  logic ring_pass_sample;
  logic ring_sample_31;
  logic ring_sample_30;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ring_pass_sample <= 1'b0;
      ring_sample_31 <= 1'b0;
      ring_sample_30 <= 1'b0;
    end else begin
      ring_pass_sample <= ring_valid[1] && ring_tag_1.pass;
      ring_sample_31 <= ring_valid[1] && ring_tag_1.pass && (ring_tag_1.sample == 5'd31);
      ring_sample_30 <= ring_valid[1] && ring_tag_1.pass && (ring_tag_1.sample == 5'd30);
    end
  end

  // Hold samples for the late filter products of taps 31, 30 and 29
  logic [31:0] hold_first;
  logic [31:0] hold_second;
  logic        present_tap31;

  logic hold_first_enable;
  logic hold_first_clk;
  logic hold_second_enable;
  logic hold_second_clk;

  assign hold_first_enable = ring_sample_31 || present_tap31;
  assign hold_second_enable = ring_sample_30;

  clock_gate u_gate_hold_first (.clk (clk), .enable (hold_first_enable), .test_enable (scan_shift), .gated_clk (hold_first_clk));
  clock_gate u_gate_hold_second (.clk (clk), .enable (hold_second_enable), .test_enable (scan_shift), .gated_clk (hold_second_clk));

  always_ff @(posedge hold_first_clk) begin
    hold_first <= ring_q;
  end

  always_ff @(posedge hold_second_clk) begin
    hold_second <= ring_q;
  end

  // Select the multiplier operands. Each select has a copy for either half
  // of the operand words (1 for I, 0 for Q), to halve its load.
  logic       present_update;
  logic       present_filter;
  logic       first_sample;
  logic       second_sample;
  logic [1:0] take_step;
  logic [1:0] take_ring;
  logic [1:0] take_first;
  logic [1:0] take_second;
  logic [4:0] filter_tap;

  assign filter_tap = tap_tag_2.addr[4:0];
  assign first_sample = (filter_tap == 5'd31) || (filter_tap == 5'd29);
  assign second_sample = filter_tap == 5'd30;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      present_update <= 1'b0;
      present_filter <= 1'b0;
      present_tap31 <= 1'b0;
    end else begin
      present_update <= update_issue;
      present_filter <= tap_valid[2] && tap_tag_2.filter;
      present_tap31 <= tap_valid[2] && tap_tag_2.filter && (filter_tap == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    take_step <= {2{update_issue}};
    take_ring <= {2{update_issue || !(first_sample || second_sample)}};
    take_first <= {2{!update_issue && first_sample}};
    take_second <= {2{!update_issue && second_sample}};
  end

  // Share one complex multiplier between updates, s * conj(x), and filter, w * x
  logic [31:0] step;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [32:0] product_i;
  logic [32:0] product_q;

  for (genvar half = 0; half < 2; half++) begin : g_operand
    assign mul_b[16*half +: 16] = ({16{take_ring[half]}} & ring_q[16*half +: 16])
                                | ({16{take_first[half]}} & hold_first[16*half +: 16])
                                | ({16{take_second[half]}} & hold_second[16*half +: 16]);

    assign mul_a[16*half +: 16] = take_step[half] ? step[16*half +: 16] : tap_din[16*half +: 16];
  end

  // Clock the multiplier in the pass and the tail only. Every product that is used comes from
  // operands presented at least one cycle into either, and leaves the pipeline before it ends.
  logic multiplier_enable;
  logic multiplier_clk;

  assign multiplier_enable = (state == PASS) || (state == TAIL);

  clock_gate u_gate_multiplier (.clk (clk), .enable (multiplier_enable), .test_enable (scan_shift), .gated_clk (multiplier_clk));

  cmul3 u_mul (
    .clk  (multiplier_clk),
    .conj (present_update),
    .a_i  (mul_a[31:16]),
    .a_q  (mul_a[15:0]),
    .b_i  (mul_b[31:16]),
    .b_q  (mul_b[15:0]),
    .p_i  (product_i),
    .p_q  (product_q)
  );

  // Tag the multiplier stages, with a copy of the last filter tag for each part of the
  // accumulator
  logic [3:0] update_stage;
  logic [2:0] filter_stage;
  logic       update_out;
  logic [1:0] filter_out;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_stage <= '0;
      filter_stage <= '0;
      filter_out <= '0;
    end else begin
      update_stage <= {update_stage[2:0], present_update};
      filter_stage <= {filter_stage[1:0], present_filter};
      filter_out <= {2{filter_stage[2]}};
    end
  end

  assign update_out = update_stage[3];

  // Round the update as its upper bits plus a carry in
  typedef struct packed {
    logic [16:0] upper_i;
    logic        carry_i;
    logic [16:0] upper_q;
    logic        carry_q;
  } update_t;

  update_t    update_now;
  update_t    update_hold;
  update_t    update_used;
  logic [1:0] use_hold;
  logic [1:0] use_now;

  assign update_now.upper_i = product_i[32:16];
  assign update_now.carry_i = product_i[15];
  assign update_now.upper_q = product_q[32:16];
  assign update_now.carry_q = product_q[15];

  logic update_hold_enable;
  logic update_hold_clk;

  assign update_hold_enable = update_out;

  clock_gate u_gate_update_hold (.clk (clk), .enable (update_hold_enable), .test_enable (scan_shift), .gated_clk (update_hold_clk));

  always_ff @(posedge update_hold_clk) begin
    update_hold <= update_now;
  end

  // Decode the update of the tap in tap_q a cycle ahead, with a copy for each part
  always_ff @(posedge clk) begin
    use_hold <= {2{tap_tag_1.update && tap_hold_1}};
    use_now <= {2{tap_tag_1.update && !tap_hold_1}};
  end

  always_comb begin
    update_used = '0;
    if (use_hold[1]) begin
      {update_used.upper_i, update_used.carry_i} = {update_hold.upper_i, update_hold.carry_i};
    end else if (use_now[1]) begin
      {update_used.upper_i, update_used.carry_i} = {update_now.upper_i, update_now.carry_i};
    end
    if (use_hold[0]) begin
      {update_used.upper_q, update_used.carry_q} = {update_hold.upper_q, update_hold.carry_q};
    end else if (use_now[0]) begin
      {update_used.upper_q, update_used.carry_q} = {update_now.upper_q, update_now.carry_q};
    end
  end

  // Update the tap read two cycles ago; the result is the write data and the filter operand
  function automatic logic [15:0] saturate_16(input logic [17:0] value);
    if ((value[17:15] == 3'b000) || (value[17:15] == 3'b111)) begin
      return value[15:0];
    end else begin
      return {value[17], {15{!value[17]}}};
    end
  endfunction

  logic signed [17:0] updated_i;
  logic signed [17:0] updated_q;

  assign updated_i = 18'($signed(tap_q[31:16])) + 18'($signed(update_used.upper_i)) + 18'(update_used.carry_i);
  assign updated_q = 18'($signed(tap_q[15:0])) + 18'($signed(update_used.upper_q)) + 18'(update_used.carry_q);

  // Place the training window around the cursor, from cursor - 2 to cursor + 5 within taps 0
  // to 31, with the cursor limited to 29
  logic [4:0] window_first;
  logic [4:0] window_last;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      window_first <= '0;
      window_last <= '0;
    end else begin
      window_first <= (cursor < 5'd2) ? 5'd0 : (cursor > 5'd29) ? 5'd27 : cursor - 5'd2;
      window_last <= (cursor > 5'd26) ? 5'd31 : cursor + 5'd5;
    end
  end

  // Clear an updated tap outside the window when the step comes from the sync or the training
  logic step_is_train;
  logic clear_outside;

  assign clear_outside = step_is_train && tap_tag_2.update &&
                         ((tap_tag_2.addr[4:0] < window_first) || (tap_tag_2.addr[4:0] > window_last));

  // Load tap_din when a tap comes in and once after it to return to 0, which the memory clear
  // writes. The flag is reset low, so that the first edge after any reset clears tap_din.
  logic tap_din_cleared;
  logic tap_din_enable;
  logic tap_din_clk;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tap_din_cleared <= 1'b0;
    end else begin
      tap_din_cleared <= !tap_valid[2];
    end
  end

  assign tap_din_enable = tap_valid[2] || !tap_din_cleared;

  clock_gate u_gate_tap_din (.clk (clk), .enable (tap_din_enable), .test_enable (scan_shift), .gated_clk (tap_din_clk));

  always_ff @(posedge tap_din_clk) begin
    if (tap_valid[2] && !clear_outside) begin
      tap_din <= {saturate_16(updated_i), saturate_16(updated_q)};
    end else begin
      tap_din <= '0;
    end
  end

  // Hold the step of the last service
  logic step_enable;
  logic step_clk;

  assign step_enable = step_take;

  clock_gate u_gate_step (.clk (clk), .enable (step_enable), .test_enable (scan_shift), .gated_clk (step_clk));

  always_ff @(posedge step_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      step <= '0;
      step_is_train <= 1'b0;
    end else begin
      step <= {step_ff_i, step_ff_q};
      step_is_train <= step_train;
    end
  end

  // Accumulate the filter products in pieces of about 11 bits. The carry out
  // of a piece enters the next one a cycle later, and the pass ends three
  // cycles after its last product, when they have all come in. The sum starts
  // at 2^11 with each pass, so that dropping its 12 low bits rounds it.
  typedef struct packed {
    logic [42:0] sum;
    logic [2:0]  carry;
  } accumulator_t;

  localparam accumulator_t ACC_START = '{sum: 43'h800, carry: '0};

  function automatic accumulator_t accumulate(input accumulator_t acc, input logic [32:0] product, input logic add);
    logic [42:0] term;
    term = add ? 43'($signed(product)) : '0;
    {accumulate.carry[0], accumulate.sum[10:0]} = 12'(acc.sum[10:0]) + 12'(term[10:0]);
    {accumulate.carry[1], accumulate.sum[21:11]} = 12'(acc.sum[21:11]) + 12'(term[21:11]) + 12'(acc.carry[0]);
    {accumulate.carry[2], accumulate.sum[32:22]} = 12'(acc.sum[32:22]) + 12'(term[32:22]) + 12'(acc.carry[1]);
    accumulate.sum[42:33] = acc.sum[42:33] + term[42:33] + 10'(acc.carry[2]);
  endfunction

  accumulator_t acc_i;
  accumulator_t acc_q;

  // Clock the sums and the power pipeline in the pass only. Each pass starts them again, and
  // the combiner register takes them at the end of the pass, when every product is in.
  logic accumulator_enable;
  logic accumulator_clk;

  assign accumulator_enable = state == PASS;

  clock_gate u_gate_accumulator (.clk (clk), .enable (accumulator_enable), .test_enable (scan_shift), .gated_clk (accumulator_clk));

  always_ff @(posedge accumulator_clk) begin
    if (pass_started) begin
      acc_i <= ACC_START;
      acc_q <= ACC_START;
    end else begin
      acc_i <= accumulate(acc_i, product_i, filter_out[1]);
      acc_q <= accumulate(acc_q, product_q, filter_out[0]);
    end
  end

  // Accumulate the span power in two pieces, like the filter products
  function automatic logic signed [7:0] saturate_8(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'sd127;
    end else if (value < -10'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

  logic              power_sample_valid;
  logic signed [7:0] power_sample_i;
  logic signed [7:0] power_sample_q;
  logic              power_square_valid;
  logic [15:0]       power_square;
  logic [24:0]       power_sum;
  logic              power_carry;
  logic signed [15:0] wide_i;
  logic signed [15:0] wide_q;
  logic [15:0]       square_i;
  logic [15:0]       square_q;

  assign wide_i = 16'(power_sample_i);
  assign wide_q = 16'(power_sample_q);
  assign square_i = wide_i * wide_i;
  assign square_q = wide_q * wide_q;

  always_ff @(posedge accumulator_clk) begin
    power_sample_i <= saturate_8(ring_q[31:22]);
    power_sample_q <= saturate_8(ring_q[15:6]);
    power_square <= square_i + square_q;
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      power_sample_valid <= 1'b0;
      power_square_valid <= 1'b0;
    end else begin
      power_sample_valid <= ring_pass_sample;
      power_square_valid <= power_sample_valid;
    end
  end

  always_ff @(posedge accumulator_clk) begin
    if (pass_started) begin
      power_sum <= '0;
      power_carry <= 1'b0;
    end else if (power_square_valid) begin
      {power_carry, power_sum[12:0]} <= 14'(power_sum[12:0]) + 14'(power_square[12:0]);
      power_sum[24:13] <= power_sum[24:13] + 12'(power_square[15:13]) + 12'(power_carry);
    end else begin
      power_carry <= 1'b0;
      power_sum[24:13] <= power_sum[24:13] + 12'(power_carry);
    end
  end

  // Load the combiner register
  function automatic logic [16:0] saturate_17(input logic [30:0] value);
    if ((value[30:16] == '0) || (value[30:16] == '1)) begin
      return value[16:0];
    end else begin
      return {value[30], {16{!value[30]}}};
    end
  endfunction

  logic combiner_enable;
  logic combiner_clk;

  assign combiner_enable = pass_done;

  clock_gate u_gate_combiner (.clk (clk), .enable (combiner_enable), .test_enable (scan_shift), .gated_clk (combiner_clk));

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      comb_valid <= 1'b0;
    end else begin
      comb_valid <= pass_done;
    end
  end

  always_ff @(posedge combiner_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      y_ff_i <= '0;
      y_ff_q <= '0;
      span_power <= '0;
    end else begin
      y_ff_i <= saturate_17(acc_i.sum[42:12]);
      y_ff_q <= saturate_17(acc_q.sum[42:12]);
      span_power <= power_sum;
    end
  end

  // Send the cursor samples to the bearing unit
  logic [4:0] cursor_sample;
  logic [4:0] bearing_tap;

  // Take the next tap where the start parity plus the cursor is even, since the
  // equalizer then settles with the main path one tap later. Tap 31 is the last
  // that a pass reads, so it never moves.
  assign bearing_tap = cursor_sample + 5'((burst_parity == cursor_sample[0]) && (cursor_sample != 5'd31));

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cursor_sample <= 5'd2;
      curs_valid <= 1'b0;
      curs_elem <= '0;
    end else begin
      if (start_now) begin
        cursor_sample <= (cursor > 5'd29) ? 5'd31 : cursor + 5'd2;
      end
      curs_valid <= ring_valid[1] && ring_tag_1.pass && (ring_tag_1.sample == bearing_tap);
      curs_elem <= ring_tag_1.elem;
    end
  end

  assign curs_data = ring_q;

  // Measure the symbol from the pass start to the last tail write, both counted
  logic [10:0] elapsed;
  logic        elapsed_enable;
  logic        elapsed_clk;
  logic        symbol_cycles_enable;
  logic        symbol_cycles_clk;

  assign elapsed_enable = start_now || ((state != IDLE) && (elapsed != 11'h7ff));
  assign symbol_cycles_enable = tail_done;

  clock_gate u_gate_elapsed (.clk (clk), .enable (elapsed_enable), .test_enable (scan_shift), .gated_clk (elapsed_clk));
  clock_gate u_gate_symbol_cycles (.clk (clk), .enable (symbol_cycles_enable), .test_enable (scan_shift), .gated_clk (symbol_cycles_clk));

  always_ff @(posedge elapsed_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      elapsed <= '0;
    end else if (start_now) begin
      elapsed <= 11'd2;
    end else begin
      elapsed <= elapsed + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= tail_done;
    end
  end

  always_ff @(posedge symbol_cycles_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      symbol_cycles <= '0;
    end else begin
      symbol_cycles <= elapsed;
    end
  end

  // Burst detector, fed from registers beside it, since the dump bus comes from
  // the far side of the die
  logic       detect_enable;
  logic       detect_clk;
  logic       detect_sample;
  logic [9:0] detect_i;
  logic [9:0] detect_q;
  logic       detect_parity;
  logic       detect_first;
  logic       detect_last;

  assign detect_enable = dump_hit;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      detect_sample <= 1'b0;
    end else begin
      detect_sample <= detect_enable;
    end
  end

  clock_gate u_gate_detect (.clk (clk), .enable (detect_enable), .test_enable (scan_shift), .gated_clk (detect_clk));

  always_ff @(posedge detect_clk) begin
    detect_i <= dump_data[31:22];
    detect_q <= dump_data[15:6];
    detect_parity <= dump_parity;
    detect_first <= dump_elem == 4'd0;
    detect_last <= dump_elem == 4'd15;
  end

  burst_detect #(
    .CARRIER (LANE)
  ) u_detect (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .detect_level  (detect_level),
    .sample_valid  (detect_sample),
    .sample_first  (detect_first),
    .sample_last   (detect_last),
    .sample_i      (detect_i),
    .sample_q      (detect_q),
    .sample_parity (detect_parity),
    .det_valid     (det_valid),
    .det_count     (det_count),
    .det_parity    (det_parity),
    .scan_shift    (scan_shift)
  );

endmodule
