// Conversano-USBL core

module conversano_core #(
  parameter int NUM_LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] adc_data,
  output logic       adc_bclk,
  output logic       adc_frame,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       tclk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Shift group of each shared unit. Lane g and carrier g's rings in the down-converter and the
  // bearing unit sit in group g (a fifth carrier in group 0). The shared units fill the groups
  // to even flop counts, each in or beside its group's quadrant: the decision unit alone in
  // group 1, the rest of the bearing unit in group 3 with its own lane.
  localparam int GROUP_ADC = 0;
  localparam int GROUP_FIFO = 0;
  localparam int GROUP_REGS = 0;
  localparam int GROUP_MBIST = 0;
  localparam int GROUP_DECISION = 1;
  localparam int GROUP_DDC = 2;
  localparam int GROUP_FB = 2;
  localparam int GROUP_SPI = 2;
  localparam int GROUP_BEARING = 3;
  localparam int GROUP_DP = 3;
  localparam logic [3:0] SCK_GROUPS = 4'(1 << GROUP_SPI);

  // Each unit takes its own copy of the chip and datapath resets, which drives its own tree
  localparam int SYS_ADC = 0;
  localparam int SYS_DP = 1;
  localparam int SYS_FIFO = 2;
  localparam int SYS_REGS = 3;
  localparam int SYS_MBIST = 4;
  localparam int SYS_COPIES = 5;
  localparam int DP_CTRL = 0;
  localparam int DP_DDC = 1;
  localparam int DP_DECISION = 2;
  localparam int DP_FB = 3;
  localparam int DP_BEARING = 4;
  localparam int DP_LANE = 5;
  localparam int DP_COPIES = DP_LANE + NUM_LANES;

  // Clocks and resets
  logic [3:0]            group_clk;
  logic [3:0]            group_sck;
  logic                  scan_shift;
  logic [SYS_COPIES-1:0] sys_rst_n;
  logic [DP_COPIES-1:0]  dp_rst_n;
  logic [DP_COPIES-1:0]  dp_rst_func_n;
  logic                  spi_rst_n;
  logic                  spi_rst_func_n;

  // Timing and start
  logic [12:0]            cycle;
  logic [255:0]           sample_set;
  logic                   clear_busy;
  logic [8:0]             clear_addr;
  logic [NUM_LANES-1:0]   lane_clear_busy;
  logic [9*NUM_LANES-1:0] lane_clear_addr;
  logic                   clearing;
  logic                   running;
  logic [19:0]            symbol_number;
  logic [NUM_LANES-1:0]   lane_active;

  // Configuration
  logic                    dp_reset;
  logic                    bist_start;
  logic [NUM_LANES-1:0]    lane_en;
  logic [7:0]              mu;
  logic [15:0]             power_floor;
  logic [3:0]              kp_shift;
  logic [3:0]              ki_shift;
  logic [4:0]              detect_level;
  logic [4:0]              cursor;
  logic [7:0]              train_len;
  logic [7:0]              payload_words;
  logic [5:0]              bearing_level;
  logic [32*NUM_LANES-1:0] freq;
  logic [8*NUM_LANES-1:0]  spacing;

  // Down-converter dumps
  logic        dump_valid;
  logic [2:0]  dump_carrier;
  logic [3:0]  dump_elem;
  logic [31:0] dump_data;
  logic        dump_parity;

  // Lanes and decision unit
  logic [NUM_LANES-1:0]    comb_valid;
  logic [17*NUM_LANES-1:0] y_ff_i;
  logic [17*NUM_LANES-1:0] y_ff_q;
  logic [25*NUM_LANES-1:0] span_power;
  logic [NUM_LANES-1:0]    det_valid;
  logic [5*NUM_LANES-1:0]  det_count;
  logic [NUM_LANES-1:0]    det_parity;
  logic [NUM_LANES-1:0]    step_valid;
  logic [16*NUM_LANES-1:0] step_ff_i;
  logic                    step_train;
  logic [16*NUM_LANES-1:0] step_ff_q;
  logic [NUM_LANES-1:0]    curs_valid;
  logic [4*NUM_LANES-1:0]  curs_elem;
  logic [32*NUM_LANES-1:0] curs_data;
  logic [NUM_LANES-1:0]    symbol_done;
  logic [11*NUM_LANES-1:0] symbol_cycles;
  logic [3:0]              loop_cycles;
  logic                    loop_done;

  // Feedback store and bearing unit
  logic [22*NUM_LANES-1:0] y_fb_i;
  logic [22*NUM_LANES-1:0] y_fb_q;
  logic [16*NUM_LANES-1:0] fb_step_i;
  logic [16*NUM_LANES-1:0] fb_step_q;
  logic [2*NUM_LANES-1:0]  last_dec;
  logic [10*NUM_LANES-1:0] rot_index;
  logic [NUM_LANES-1:0]    bear_add;
  logic [NUM_LANES-1:0]    bear_last;
  logic [NUM_LANES-1:0]    burst_start;
  logic [NUM_LANES-1:0]    burst_parity;

  // Result words
  logic        decision_word_valid;
  logic [31:0] decision_word;
  logic        bearing_word_valid;
  logic [31:0] bearing_word;
  logic        bearing_word_ready;
  logic        fifo_push;
  logic [31:0] fifo_wdata;
  logic        fifo_full;
  logic        fifo_overflow;
  logic [4:0]  fifo_level;
  logic        fifo_pop;
  logic        fifo_ahead;
  logic [31:0] fifo_rdata;
  logic        fifo_empty;

  // SPI to registers
  logic [6:0]  read_addr;
  logic [31:0] read_data;
  logic        spi_armed;
  logic [6:0]  hold_addr;
  logic [31:0] hold_data;
  logic        hold_toggle;

  // Memory BIST
  logic                    bist_busy;
  logic                    bist_done;
  logic [2*NUM_LANES:0]    bist_map;
  logic [NUM_LANES-1:0]    lane_clk;
  logic [NUM_LANES-1:0]    lane_bist_en;
  logic [NUM_LANES-1:0]    lane_bist_men;
  logic [NUM_LANES-1:0]    lane_bist_wen;
  logic [NUM_LANES-1:0]    lane_bist_ren;
  logic [9*NUM_LANES-1:0]  lane_bist_addr;
  logic [32*NUM_LANES-1:0] lane_bist_din;
  logic [32*NUM_LANES-1:0] taps_dout;
  logic [32*NUM_LANES-1:0] ring_dout;
  logic                    fb_bist_en;
  logic                    fb_bist_men;
  logic                    fb_bist_wen;
  logic                    fb_bist_ren;
  logic [7:0]              fb_bist_addr;
  logic [31:0]             fb_bist_din;
  logic [31:0]             fb_dout;

  test_ctrl #(
    .SCK_GROUPS (SCK_GROUPS),
    .SYS_COPIES (SYS_COPIES),
    .DP_COPIES  (DP_COPIES)
  ) u_test_ctrl (
    .clk            (clk),
    .spi_sck        (spi_sck),
    .tclk           (tclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .dp_rst_func_n  (dp_rst_func_n),
    .spi_rst_func_n (spi_rst_func_n),
    .group_clk      (group_clk),
    .group_sck      (group_sck),
    .scan_shift     (scan_shift),
    .sys_rst_n      (sys_rst_n),
    .dp_rst_n       (dp_rst_n),
    .spi_rst_n      (spi_rst_n)
  );

  // Chains are stitched into the layout, so the scan ports stay unused here
  assign scan_out = '0;

  adc_if u_adc (
    .clk        (group_clk[GROUP_ADC]),
    .rst_n      (sys_rst_n[SYS_ADC]),
    .adc_data   (adc_data),
    .adc_bclk   (adc_bclk),
    .adc_frame  (adc_frame),
    .cycle      (cycle),
    .sample_set (sample_set),
    .set_valid  (),
    .scan_shift (scan_shift)
  );

  dp_ctrl #(
    .NUM_LANES    (NUM_LANES),
    .RESET_COPIES (DP_COPIES)
  ) u_dp_ctrl (
    .clk             (group_clk[GROUP_DP]),
    .rst_n           (sys_rst_n[SYS_DP]),
    .dp_rst_n        (dp_rst_n[DP_CTRL]),
    .dp_reset        (dp_reset),
    .bist_busy       (bist_busy),
    .cycle           (cycle),
    .lane_en         (lane_en),
    .dp_rst_func_n   (dp_rst_func_n),
    .clear_busy      (clear_busy),
    .clear_addr      (clear_addr),
    .lane_clear_busy (lane_clear_busy),
    .lane_clear_addr (lane_clear_addr),
    .clearing        (clearing),
    .running         (running),
    .symbol_number   (symbol_number),
    .lane_active     (lane_active),
    .scan_shift      (scan_shift)
  );

  ddc #(
    .NUM_LANES (NUM_LANES)
  ) u_ddc (
    .clk          (group_clk[GROUP_DDC]),
    .carrier_clk  (lane_clk),
    .dp_rst_n     (dp_rst_n[DP_DDC]),
    .running      (running),
    .cycle        (cycle),
    .sample_set   (sample_set),
    .freq         (freq),
    .dump_valid   (dump_valid),
    .dump_carrier (dump_carrier),
    .dump_elem    (dump_elem),
    .dump_data    (dump_data),
    .dump_parity  (dump_parity),
    .scan_shift   (scan_shift)
  );

  // Equalizer lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : u_lane
    assign lane_clk[lane] = group_clk[lane % 4];

    eq_lane #(
      .NUM_LANES (NUM_LANES),
      .LANE      (lane)
    ) u_eq (
      .clk            (lane_clk[lane]),
      .dp_rst_n       (dp_rst_n[DP_LANE + lane]),
      .running        (running),
      .lane_active    (lane_active[lane]),
      .cycle          (cycle),
      .cursor         (cursor),
      .detect_level   (detect_level),
      .clear_busy     (lane_clear_busy[lane]),
      .clear_addr     (lane_clear_addr[9*lane +: 9]),
      .dump_valid     (dump_valid),
      .dump_carrier   (dump_carrier),
      .dump_elem      (dump_elem),
      .dump_data      (dump_data),
      .dump_parity    (dump_parity),
      .comb_valid     (comb_valid[lane]),
      .y_ff_i         (y_ff_i[17*lane +: 17]),
      .y_ff_q         (y_ff_q[17*lane +: 17]),
      .span_power     (span_power[25*lane +: 25]),
      .det_valid      (det_valid[lane]),
      .det_count      (det_count[5*lane +: 5]),
      .det_parity     (det_parity[lane]),
      .burst_parity   (burst_parity[lane]),
      .step_valid     (step_valid[lane]),
      .step_ff_i      (step_ff_i[16*lane +: 16]),
      .step_ff_q      (step_ff_q[16*lane +: 16]),
      .step_train     (step_train),
      .curs_valid     (curs_valid[lane]),
      .curs_elem      (curs_elem[4*lane +: 4]),
      .curs_data      (curs_data[32*lane +: 32]),
      .symbol_cycles  (symbol_cycles[11*lane +: 11]),
      .symbol_done    (symbol_done[lane]),
      .bist_en        (lane_bist_en[lane]),
      .bist_men       (lane_bist_men[lane]),
      .bist_wen       (lane_bist_wen[lane]),
      .bist_ren       (lane_bist_ren[lane]),
      .bist_addr      (lane_bist_addr[9*lane +: 9]),
      .bist_din       (lane_bist_din[32*lane +: 32]),
      .bist_dout_taps (taps_dout[32*lane +: 32]),
      .bist_dout_ring (ring_dout[32*lane +: 32]),
      .test_mode      (test_mode),
      .scan_shift     (scan_shift)
    );
  end

  decision #(
    .NUM_LANES (NUM_LANES)
  ) u_decision (
    .clk           (group_clk[GROUP_DECISION]),
    .lane_clk      (lane_clk),
    .dp_rst_n      (dp_rst_n[DP_DECISION]),
    .running       (running),
    .symbol_number (symbol_number),
    .comb_valid    (comb_valid),
    .y_ff_i        (y_ff_i),
    .y_ff_q        (y_ff_q),
    .span_power    (span_power),
    .det_valid     (det_valid),
    .det_count     (det_count),
    .det_parity    (det_parity),
    .y_fb_i        (y_fb_i),
    .y_fb_q        (y_fb_q),
    .mu            (mu),
    .power_floor   (power_floor),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .cursor        (cursor),
    .train_len     (train_len),
    .payload_words (payload_words),
    .step_valid    (step_valid),
    .step_ff_i     (step_ff_i),
    .step_ff_q     (step_ff_q),
    .step_train    (step_train),
    .fb_step_i     (fb_step_i),
    .fb_step_q     (fb_step_q),
    .last_dec      (last_dec),
    .rot_index     (rot_index),
    .bear_add      (bear_add),
    .bear_last     (bear_last),
    .burst_start   (burst_start),
    .burst_parity  (burst_parity),
    .word_valid    (decision_word_valid),
    .word          (decision_word),
    .loop_cycles   (loop_cycles),
    .loop_done     (loop_done),
    .scan_shift    (scan_shift)
  );

  fb_store #(
    .NUM_LANES (NUM_LANES)
  ) u_fb (
    .clk           (group_clk[GROUP_FB]),
    .dp_rst_n      (dp_rst_n[DP_FB]),
    .running       (running),
    .cycle         (cycle),
    .symbol_number (symbol_number),
    .lane_active   (lane_active),
    .clear_busy    (clear_busy),
    .clear_addr    (clear_addr),
    .fb_step_i     (fb_step_i),
    .fb_step_q     (fb_step_q),
    .last_dec      (last_dec),
    .y_fb_i        (y_fb_i),
    .y_fb_q        (y_fb_q),
    .bist_en       (fb_bist_en),
    .bist_men      (fb_bist_men),
    .bist_wen      (fb_bist_wen),
    .bist_ren      (fb_bist_ren),
    .bist_addr     (fb_bist_addr),
    .bist_din      (fb_bist_din),
    .bist_dout     (fb_dout),
    .test_mode     (test_mode),
    .scan_shift    (scan_shift)
  );

  bearing #(
    .NUM_LANES (NUM_LANES)
  ) u_bearing (
    .clk           (group_clk[GROUP_BEARING]),
    .carrier_clk   (lane_clk),
    .dp_rst_n      (dp_rst_n[DP_BEARING]),
    .running       (running),
    .curs_valid    (curs_valid),
    .curs_elem     (curs_elem),
    .curs_data     (curs_data),
    .rot_index     (rot_index),
    .last_dec      (last_dec),
    .bear_add      (bear_add),
    .bear_last     (bear_last),
    .burst_start   (burst_start),
    .spacing       (spacing),
    .bearing_level (bearing_level),
    .word_valid    (bearing_word_valid),
    .word          (bearing_word),
    .word_ready    (bearing_word_ready),
    .scan_shift    (scan_shift)
  );

  // Let the decision unit's word go first; the bearing unit holds its word for a cycle
  assign bearing_word_ready = ~decision_word_valid;
  assign fifo_push = decision_word_valid | bearing_word_valid;
  assign fifo_wdata = decision_word_valid ? decision_word : bearing_word;
  assign fifo_overflow = fifo_push & fifo_full;

  result_fifo u_fifo (
    .clk        (group_clk[GROUP_FIFO]),
    .rst_n      (sys_rst_n[SYS_FIFO]),
    .push       (fifo_push),
    .wdata      (fifo_wdata),
    .full       (fifo_full),
    .level      (fifo_level),
    .sck        (group_sck[GROUP_SPI]),
    .rd_rst_n   (rst_n),
    .pop        (fifo_pop),
    .ahead      (fifo_ahead),
    .rdata      (fifo_rdata),
    .empty      (fifo_empty),
    .scan_shift (scan_shift)
  );

  // The SPI holding register and the FIFO read side take the pad reset, since spi_sck is idle
  // around a reset and the host may select the chip as soon as the synchronized reset ends.
  spi_slave u_spi (
    .sck                (group_sck[GROUP_SPI]),
    .cs_n               (spi_cs_n),
    .mosi               (spi_mosi),
    .miso               (spi_miso),
    .rst_n              (rst_n),
    .armed              (spi_armed),
    .session_rst_func_n (spi_rst_func_n),
    .session_rst_n      (spi_rst_n),
    .read_addr          (read_addr),
    .read_data          (read_data),
    .hold_addr          (hold_addr),
    .hold_data          (hold_data),
    .hold_toggle        (hold_toggle),
    .fifo_pop           (fifo_pop),
    .fifo_ahead         (fifo_ahead),
    .fifo_rdata         (fifo_rdata),
    .fifo_empty         (fifo_empty)
  );

  regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .clk           (group_clk[GROUP_REGS]),
    .rst_n         (sys_rst_n[SYS_REGS]),
    .cs_n          (spi_cs_n),
    .spi_armed     (spi_armed),
    .hold_addr     (hold_addr),
    .hold_data     (hold_data),
    .hold_toggle   (hold_toggle),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .dp_reset      (dp_reset),
    .bist_start    (bist_start),
    .lane_en       (lane_en),
    .mu            (mu),
    .power_floor   (power_floor),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .detect_level  (detect_level),
    .cursor        (cursor),
    .train_len     (train_len),
    .payload_words (payload_words),
    .bearing_level (bearing_level),
    .freq          (freq),
    .spacing       (spacing),
    .clear_busy    (clearing),
    .running       (running),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_map      (bist_map),
    .fifo_level    (fifo_level),
    .fifo_overflow (fifo_overflow),
    .symbol_done   (symbol_done),
    .symbol_cycles (symbol_cycles),
    .loop_done     (loop_done),
    .loop_cycles   (loop_cycles),
    .irq           (irq),
    .scan_shift    (scan_shift)
  );

  mbist #(
    .NUM_LANES (NUM_LANES)
  ) u_mbist (
    .clk            (group_clk[GROUP_MBIST]),
    .rst_n          (sys_rst_n[SYS_MBIST]),
    .lane_clk       (lane_clk),
    .fb_clk         (group_clk[GROUP_FB]),
    .start          (bist_start),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail_map       (bist_map),
    .lane_bist_en   (lane_bist_en),
    .lane_bist_men  (lane_bist_men),
    .lane_bist_wen  (lane_bist_wen),
    .lane_bist_ren  (lane_bist_ren),
    .lane_bist_addr (lane_bist_addr),
    .lane_bist_din  (lane_bist_din),
    .taps_dout      (taps_dout),
    .ring_dout      (ring_dout),
    .fb_bist_en     (fb_bist_en),
    .fb_bist_men    (fb_bist_men),
    .fb_bist_wen    (fb_bist_wen),
    .fb_bist_ren    (fb_bist_ren),
    .fb_bist_addr   (fb_bist_addr),
    .fb_bist_din    (fb_bist_din),
    .fb_dout        (fb_dout),
    .scan_shift     (scan_shift)
  );

endmodule
