// Memory BIST

module mbist #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NUM_LANES-1:0]    lane_clk,
  input  logic                    fb_clk,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic [2*NUM_LANES:0]    fail_map,
  output logic [NUM_LANES-1:0]    lane_bist_en,
  output logic [NUM_LANES-1:0]    lane_bist_men,
  output logic [NUM_LANES-1:0]    lane_bist_wen,
  output logic [NUM_LANES-1:0]    lane_bist_ren,
  output logic [9*NUM_LANES-1:0]  lane_bist_addr,
  output logic [32*NUM_LANES-1:0] lane_bist_din,
  input  logic [32*NUM_LANES-1:0] taps_dout,
  input  logic [32*NUM_LANES-1:0] ring_dout,
  output logic                    fb_bist_en,
  output logic                    fb_bist_men,
  output logic                    fb_bist_wen,
  output logic                    fb_bist_ren,
  output logic [7:0]              fb_bist_addr,
  output logic [31:0]             fb_bist_din,
  input  logic [31:0]             fb_dout,
  input  logic                    scan_shift
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  logic       stepping;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic [2:0] drain;
  logic       two_ops;
  logic       descending;
  logic       write_op;
  logic       value;
  logic       op_last;
  logic       address_last;
  logic       element_last;
  logic       next_descending;
  logic       clear_fail;
  logic       in_reset;
  logic       primed;
  logic       sequence_enable;
  logic       sequence_clk;
  logic       stage_enable;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign write_op = (element == 3'd0) || second;
  assign value = second ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign op_last = second || !two_ops;
  assign address_last = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_last = element == LAST_ELEMENT;

  // Open every gate while the reset is asserted. The simulator applies an asynchronous reset
  // only on an edge, and the synchronized reset can start low without one, so the registers
  // then take their reset on the clock edges as they did without gates.
  assign in_reset = ~rst_n;

  // Step through the elements, one operation a cycle on all memories at once
  assign sequence_enable = in_reset | (start & ~busy) | stepping;

  clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_shift),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (start && !busy) begin
      stepping <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else begin
      second <= ~op_last;
      if (op_last) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
        if (address_last) begin
          element <= element + 3'd1;
          address <= next_descending ? 9'd511 : 9'd0;
          if (element_last) begin
            stepping <= 1'b0;
          end
        end
      end
    end
  end

  // Drain the pipelines after the last operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (stepping) begin
        if (op_last && address_last && element_last) begin
          drain <= DRAIN_CYCLES;
        end
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
        if (drain == 3'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Clock the data stages while busy, which lasts until the last compare is done, and through
  // the reset and one cycle after it, so that they start from the idle values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else begin
      primed <= 1'b1;
    end
  end

  assign stage_enable = busy | ~primed;

  assign clear_fail = start & ~busy;

  // One register stage per lane, and the compare beside its memories
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic        en_stage;
    logic        men_stage;
    logic        wen_stage;
    logic        ren_stage;
    logic [8:0]  addr_stage;
    logic        value_stage;
    logic        clear_stage;
    logic        check_read;
    logic        expect_read;
    logic        check;
    logic        expect_value;
    logic [31:0] taps_word;
    logic [31:0] ring_word;
    logic        fail_taps;
    logic        fail_ring;
    logic        stage_clk;

    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        en_stage <= 1'b0;
        men_stage <= 1'b0;
        wen_stage <= 1'b0;
        ren_stage <= 1'b0;
        clear_stage <= 1'b0;
      end else begin
        en_stage <= busy;
        men_stage <= stepping;
        wen_stage <= write_op;
        ren_stage <= ~write_op;
        clear_stage <= clear_fail;
      end
    end

    clock_gate u_gate_stage (
      .clk         (lane_clk[lane]),
      .enable      (stage_enable),
      .test_enable (scan_shift),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      addr_stage <= address;
      value_stage <= value;
    end

    assign lane_bist_en[lane] = en_stage;
    assign lane_bist_men[lane] = men_stage;
    assign lane_bist_wen[lane] = wen_stage;
    assign lane_bist_ren[lane] = ren_stage;
    assign lane_bist_addr[9*lane +: 9] = addr_stage;
    assign lane_bist_din[32*lane +: 32] = {32{value_stage}};

    // Follow each read through the macro's output register
    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        check_read <= 1'b0;
        check <= 1'b0;
      end else begin
        check_read <= men_stage & ren_stage;
        check <= check_read;
      end
    end

    // Carry the expected value along, and capture the read data at the macro pins
    always_ff @(posedge stage_clk) begin
      expect_read <= value_stage;
      expect_value <= expect_read;
      taps_word <= taps_dout[32*lane +: 32];
      ring_word <= ring_dout[32*lane +: 32];
    end

    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        fail_taps <= 1'b0;
        fail_ring <= 1'b0;
      end else if (clear_stage) begin
        fail_taps <= 1'b0;
        fail_ring <= 1'b0;
      end else begin
        fail_taps <= fail_taps | (check & (taps_word != {32{expect_value}}));
        fail_ring <= fail_ring | (check & (ring_word != {32{expect_value}}));
      end
    end

    assign fail_map[2*lane] = fail_taps;
    assign fail_map[2*lane+1] = fail_ring;
  end

  // The feedback store takes the same operations on its 256 words
  logic        fb_en_stage;
  logic        fb_men_stage;
  logic        fb_wen_stage;
  logic        fb_ren_stage;
  logic [7:0]  fb_addr_stage;
  logic        fb_value_stage;
  logic        fb_clear_stage;
  logic        fb_check_read;
  logic        fb_expect_read;
  logic        fb_check;
  logic        fb_expect;
  logic [31:0] fb_word;
  logic        fb_fail;
  logic        fb_stage_clk;

  always_ff @(posedge fb_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_en_stage <= 1'b0;
      fb_men_stage <= 1'b0;
      fb_wen_stage <= 1'b0;
      fb_ren_stage <= 1'b0;
      fb_clear_stage <= 1'b0;
    end else begin
      fb_en_stage <= busy;
      fb_men_stage <= stepping & ~address[8];
      fb_wen_stage <= write_op;
      fb_ren_stage <= ~write_op;
      fb_clear_stage <= clear_fail;
    end
  end

  clock_gate u_gate_fb_stage (
    .clk         (fb_clk),
    .enable      (stage_enable),
    .test_enable (scan_shift),
    .gated_clk   (fb_stage_clk)
  );

  always_ff @(posedge fb_stage_clk) begin
    fb_addr_stage <= address[7:0];
    fb_value_stage <= value;
  end

  assign fb_bist_en = fb_en_stage;
  assign fb_bist_men = fb_men_stage;
  assign fb_bist_wen = fb_wen_stage;
  assign fb_bist_ren = fb_ren_stage;
  assign fb_bist_addr = fb_addr_stage;
  assign fb_bist_din = {32{fb_value_stage}};

  always_ff @(posedge fb_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_check_read <= 1'b0;
      fb_check <= 1'b0;
    end else begin
      fb_check_read <= fb_men_stage & fb_ren_stage;
      fb_check <= fb_check_read;
    end
  end

  always_ff @(posedge fb_stage_clk) begin
    fb_expect_read <= fb_value_stage;
    fb_expect <= fb_expect_read;
    fb_word <= fb_dout;
  end

  always_ff @(posedge fb_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_fail <= 1'b0;
    end else if (fb_clear_stage) begin
      fb_fail <= 1'b0;
    end else begin
      fb_fail <= fb_fail | (fb_check & (fb_word != {32{fb_expect}}));
    end
  end

  assign fail_map[2*NUM_LANES] = fb_fail;

endmodule
