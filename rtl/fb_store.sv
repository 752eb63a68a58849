// Feedback store

module fb_store
  import conversano_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                      clk,
  input  logic                      dp_rst_n,
  input  logic                      running,
  input  logic [12:0]               cycle,
  input  logic [19:0]               symbol_number,
  input  logic [NUM_LANES-1:0]      lane_active,
  input  logic                      clear_busy,
  input  logic [8:0]                clear_addr,

  input  logic [16*NUM_LANES-1:0]   fb_step_i,
  input  logic [16*NUM_LANES-1:0]   fb_step_q,
  input  logic [2*NUM_LANES-1:0]    last_dec,
  output logic [22*NUM_LANES-1:0]   y_fb_i,
  output logic [22*NUM_LANES-1:0]   y_fb_q,

  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [7:0]                bist_addr,
  input  logic [31:0]               bist_din,
  output logic [31:0]               bist_dout,

  input  logic                      test_mode,
  input  logic                      scan_shift
);

  localparam int LANE_SPACING = SYMBOL_CYCLES / NUM_LANES;
  localparam int SECTION_DELAY = 64;
  localparam int CARRIER_WORDS = 35;
  localparam int HISTORY_BASE = 32;

  // Section schedule in cycles after the trigger: history reads in slots 0 to 2, the
  // history write in slot 6, tap k read in slot 5 + 2k and written in slot 8 + 2k.
  localparam logic [6:0] SLOT_HISTORY_WRITE = 7'd6;
  localparam logic [6:0] SLOT_FIRST_READ    = 7'd5;
  localparam logic [6:0] SLOT_LAST_READ     = 7'd67;
  localparam logic [6:0] SLOT_FIRST_WRITE   = 7'd8;
  localparam logic [6:0] SLOT_LAST          = 7'd70;

  // Open every gate while the datapath reset is asserted. The simulator applies an asynchronous
  // reset only on an edge, and the reset can start low without one, so the registers then take
  // their reset on the clock edges as they did without gates.
  logic in_reset;

  assign in_reset = ~dp_rst_n;

  // Find the carrier whose section starts two cycles ahead, so that the section's registers
  // and the first store address are loaded before it starts
  logic [NUM_LANES-1:0] section_cycle;
  logic [NUM_LANES-1:0] served;
  logic [NUM_LANES-1:0] start_hot;
  logic                 starting;
  logic                 trigger;
  logic [7:0]           start_base;
  logic                 start_served;
  logic [1:0]           start_decision;
  logic [15:0]          start_step_i;
  logic [15:0]          start_step_q;

  // Decode the section early; lane_active and running change only at the boundary.
  function automatic logic section_start(input logic [12:0] now, input int carrier);
    return now == 13'((carrier * LANE_SPACING + SECTION_DELAY - 2) % SYMBOL_CYCLES);
  endfunction

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      section_cycle <= '0;
      start_hot     <= '0;
      starting      <= 1'b0;
      trigger       <= 1'b0;
    end else begin
      starting <= 1'b0;
      for (int c = 0; c < NUM_LANES; c++) begin
        section_cycle[c] <= section_start(cycle, c);
        start_hot[c]     <= section_start(cycle, c) && lane_active[c] && running;
        if (section_start(cycle, c) && lane_active[c] && running) begin
          starting <= 1'b1;
        end
      end
      trigger <= starting;
    end
  end

  always_comb begin
    start_base     = '0;
    start_served   = 1'b0;
    start_decision = '0;
    start_step_i   = '0;
    start_step_q   = '0;
    for (int c = 0; c < NUM_LANES; c++) begin
      if (start_hot[c]) begin
        start_base     = start_base | 8'(CARRIER_WORDS * c);
        start_served   = start_served | served[c];
        start_decision = start_decision | last_dec[2*c +: 2];
      end
      if (start_hot[c] && served[c]) begin
        start_step_i = start_step_i | fb_step_i[16*c +: 16];
        start_step_q = start_step_q | fb_step_q[16*c +: 16];
      end
    end
  end

  // Reduce n modulo 48 through base-4 digit sums
  function automatic logic [5:0] history_slot(input logic [19:0] number);
    logic [4:0] digits;
    logic [1:0] third;
    digits = '0;
    for (int index = 4; index < 20; index += 2) begin
      digits = digits + 5'(number[index +: 2]);
    end
    third = 2'(digits % 5'd3);
    return {third, number[3:0]};
  endfunction

  // Find the slots of d[n-1] and d[n-2], a cycle ahead of the section
  logic [5:0] slot_now;
  logic [5:0] slot_previous;
  logic [5:0] slot_before;

  assign slot_now = history_slot(symbol_number);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_previous <= '0;
      slot_before   <= '0;
    end else begin
      slot_previous <= (slot_now == 6'd0) ? 6'd47 : slot_now - 6'd1;
      slot_before   <= (slot_now <= 6'd1) ? slot_now + 6'd46 : slot_now - 6'd2;
    end
  end

  // Remember which carriers were served in the previous symbol
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      served <= '0;
    end else begin
      for (int c = 0; c < NUM_LANES; c++) begin
        if (section_cycle[c]) begin
          served[c] <= start_hot[c];
        end
      end
    end
  end

  // Section sequencer
  logic                 busy;
  logic [6:0]           count;
  logic [6:0]           slot;
  logic                 port_on;
  logic [NUM_LANES-1:0] lane_hot;
  logic [7:0]           base;
  logic signed [15:0]   step_i;
  logic signed [15:0]   step_q;
  logic [5:0]           insert_slot;
  logic [1:0]           insert_bits;
  logic [5:0]           pointer;
  logic                 section_enable;
  logic                 section_clk;
  logic                 count_enable;
  logic                 count_clk;
  logic                 slot_enable;
  logic                 slot_clk;

  // Take the section's settings at its start
  assign section_enable = in_reset | starting;

  clock_gate u_gate_section (
    .clk         (clk),
    .enable      (section_enable),
    .test_enable (scan_shift),
    .gated_clk   (section_clk)
  );

  always_ff @(posedge section_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane_hot    <= '0;
      base        <= '0;
      step_i      <= '0;
      step_q      <= '0;
      insert_slot <= '0;
      insert_bits <= '0;
    end else begin
      lane_hot    <= start_hot;
      base        <= start_base;
      step_i      <= start_step_i;
      step_q      <= start_step_q;
      insert_slot <= slot_previous;
      insert_bits <= start_served ? start_decision : 2'b00;
    end
  end

  // Count the section's cycles
  assign count_enable = in_reset | trigger | busy;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_shift),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (trigger) begin
      busy  <= 1'b1;
      count <= '0;
    end else begin
      count <= count + 7'd1;
      if (count == SLOT_LAST) begin
        busy <= 1'b0;
      end
    end
  end

  // Count the store slots a cycle ahead of the section count, as the port registers load
  assign slot_enable = in_reset | starting | port_on;

  clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_shift),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot    <= '0;
      port_on <= 1'b0;
    end else if (starting) begin
      slot    <= '0;
      port_on <= 1'b1;
    end else begin
      slot <= slot + 7'd1;
      if (slot == SLOT_LAST) begin
        port_on <= 1'b0;
      end
    end
  end

  // Store port registers
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] memory_out;
  logic        read_data_enable;
  logic        read_data_clk;
  logic        port_enable;
  logic        port_clk;

  // Keep the store's read data in a register at its pins. It is clocked only in a section,
  // where every read lands two cycles after its slot, and is used nowhere else.
  assign read_data_enable = in_reset | busy;

  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (scan_shift),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_out;
    end
  end

  // Hand the memory test the store's read data straight, as it registers the data itself
  assign bist_dout = memory_out;

  // Round the step times the conjugate of a decision
  function automatic logic signed [13:0] round4(input logic signed [17:0] value);
    logic signed [17:0] biased;
    biased = value + 18'sd8;
    return 14'(biased >>> 4);
  endfunction

  // Gather the history with the newest decision inserted
  logic [95:0] history;
  logic [1:0]  history_word;
  logic [31:0] history_in;

  assign history_word = 2'(count - 7'd2);

  // Insert by mask and shift: a variable part-select written here reads back from synthesis's
  // view as a select at a negative offset, which the simulator of the mutant runs mishandles.
  logic [4:0] insert_bit;

  assign insert_bit = {insert_slot[3:0], 1'b0};

  always_comb begin
    history_in = read_data;
    if (insert_slot[5:4] == history_word) begin
      history_in = (read_data & ~(32'h3 << insert_bit)) | (32'(insert_bits) << insert_bit);
    end
  end

  // Load history word k from the read of slot k
  for (genvar word = 0; word < 3; word++) begin : g_history
    logic        history_enable;
    logic        history_clk;
    logic [31:0] history_bits;

    assign history_enable = in_reset | (busy & (count == 7'(word + 2)));

    clock_gate u_gate_history (
      .clk         (clk),
      .enable      (history_enable),
      .test_enable (scan_shift),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        history_bits <= '0;
      end else begin
        history_bits <= history_in;
      end
    end

    assign history[32*word +: 32] = history_bits;
  end

  // Fetch each tap's update decision two cycles ahead of its read data, and round the step
  // times its conjugate in the cycle between
  logic        fetch;
  logic        round;
  logic        accumulate;
  logic [1:0]  fetched;
  logic [1:0]  update_bits;
  logic [1:0]  filter_bits;
  logic signed [13:0] update_i;
  logic signed [13:0] update_q;
  logic               update_enable;
  logic               update_clk;

  assign fetch      = busy && count[0] && count >= 7'd5 && count <= 7'd67;
  assign round      = busy && !count[0] && count >= 7'd6 && count <= 7'd68;
  assign accumulate = busy && !count[0] && count >= 7'd8 && count <= SLOT_LAST;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pointer     <= '0;
      fetched     <= '0;
      filter_bits <= '0;
    end else begin
      if (starting) begin
        pointer     <= slot_before;
        filter_bits <= start_served ? start_decision : 2'b00;
      end
      if (fetch) begin
        fetched <= pointer[5] ? history[64 + 2*pointer[3:0] +: 2] : history[2*pointer[4:0] +: 2];
        pointer <= (pointer == 6'd0) ? 6'd47 : pointer - 6'd1;
      end
      if (accumulate) begin
        filter_bits <= update_bits;
      end
    end
  end

  assign update_enable = in_reset | round;

  clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_shift),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_bits <= '0;
      update_i    <= '0;
      update_q    <= '0;
    end else begin
      update_bits <= fetched;
      update_i    <= round4((fetched[1] ? -18'(step_i) : 18'(step_i)) +
                            (fetched[0] ? -18'(step_q) : 18'(step_q)));
      update_q    <= round4((fetched[1] ? -18'(step_q) : 18'(step_q)) -
                            (fetched[0] ? -18'(step_i) : 18'(step_i)));
    end
  end

  // Update the tap read two cycles ago
  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [15:0] new_tap_i;
  logic signed [15:0] new_tap_q;

  assign tap_i     = read_data[31:16];
  assign tap_q     = read_data[15:0];
  assign new_tap_i = saturate16(17'(tap_i) + 17'(update_i));
  assign new_tap_q = saturate16(17'(tap_q) + 17'(update_q));

  // Drive the store port
  logic [6:0] tap_index;
  logic       history_slot_read;
  logic       history_slot_write;
  logic       tap_slot_read;
  logic       tap_slot_write;

  assign tap_index          = slot[0] ? (slot - SLOT_FIRST_READ) >> 1 : (slot - SLOT_FIRST_WRITE) >> 1;
  assign history_slot_read  = slot <= 7'd2;
  assign history_slot_write = slot == SLOT_HISTORY_WRITE;
  assign tap_slot_read      = slot[0] && slot >= SLOT_FIRST_READ && slot <= SLOT_LAST_READ;
  assign tap_slot_write     = !slot[0] && slot >= SLOT_FIRST_WRITE;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
      if (clear_busy) begin
        memory_enable <= !clear_addr[8];
        write_enable  <= 1'b1;
      end else if (port_on) begin
        memory_enable <= 1'b1;
        if (history_slot_read) begin
          read_enable <= 1'b1;
        end else if (history_slot_write) begin
          write_enable <= 1'b1;
        end else if (tap_slot_read) begin
          read_enable <= 1'b1;
        end else if (tap_slot_write) begin
          write_enable <= 1'b1;
        end else begin
          memory_enable <= 1'b0;
        end
      end
    end
  end

  // Load the address and data in the memory clear and in a section
  assign port_enable = in_reset | clear_busy | port_on;

  clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_shift),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      address    <= '0;
      write_data <= '0;
    end else if (clear_busy) begin
      address    <= clear_addr[7:0];
      write_data <= '0;
    end else if (history_slot_read) begin
      address <= base + 8'(HISTORY_BASE) + 8'(slot);
    end else if (history_slot_write) begin
      address    <= base + 8'(HISTORY_BASE) + 8'(insert_slot[5:4]);
      write_data <= insert_slot[5] ? history[95:64] :
                    insert_slot[4] ? history[63:32] : history[31:0];
    end else if (tap_slot_read) begin
      address <= base + 8'(tap_index);
    end else if (tap_slot_write) begin
      address    <= base + 8'(tap_index);
      write_data <= {new_tap_i, new_tap_q};
    end
  end

  // Form each tap's product with its decision, then accumulate it a cycle later
  logic signed [15:0] written_i;
  logic signed [15:0] written_q;
  logic signed [17:0] term_i;
  logic signed [17:0] term_q;
  logic               term_valid;
  logic               term_last;
  logic               term_enable;
  logic               term_clk;

  assign written_i = write_data[31:16];
  assign written_q = write_data[15:0];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      term_valid <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= accumulate;
      term_last  <= accumulate && count == SLOT_LAST;
    end
  end

  assign term_enable = in_reset | accumulate;

  clock_gate u_gate_term (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (scan_shift),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      term_i <= '0;
      term_q <= '0;
    end else begin
      term_i <= (filter_bits[1] ? -18'(written_i) : 18'(written_i)) -
                (filter_bits[0] ? -18'(written_q) : 18'(written_q));
      term_q <= (filter_bits[0] ? -18'(written_i) : 18'(written_i)) +
                (filter_bits[1] ? -18'(written_q) : 18'(written_q));
    end
  end

  // Sum the feedback and hold it per carrier
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic signed [21:0] total_i;
  logic signed [21:0] total_q;
  logic               sum_enable;
  logic               sum_clk;

  assign total_i = sum_i + 22'(term_i);
  assign total_q = sum_q + 22'(term_q);

  assign sum_enable = in_reset | trigger | term_valid;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_shift),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (trigger) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // Hold each carrier's sum at the end of its section
  for (genvar carrier = 0; carrier < NUM_LANES; carrier++) begin : g_carrier
    logic        feedback_enable;
    logic        feedback_clk;
    logic [21:0] feedback_i;
    logic [21:0] feedback_q;

    assign feedback_enable = in_reset | (term_last & lane_hot[carrier]);

    clock_gate u_gate_feedback (
      .clk         (clk),
      .enable      (feedback_enable),
      .test_enable (scan_shift),
      .gated_clk   (feedback_clk)
    );

    always_ff @(posedge feedback_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        feedback_i <= '0;
        feedback_q <= '0;
      end else begin
        feedback_i <= total_i;
        feedback_q <= total_q;
      end
    end

    assign y_fb_i[22*carrier +: 22] = feedback_i;
    assign y_fb_q[22*carrier +: 22] = feedback_q;
  end

  sram_256x32 u_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_shift (scan_shift),
    .men        (memory_enable),
    .wen        (write_enable),
    .ren        (read_enable),
    .addr       (address),
    .din        (write_data),
    .dout       (memory_out),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din)
  );

endmodule
