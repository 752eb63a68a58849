// Configuration and status registers

module regs #(
  parameter int NUM_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cs_n,
  output logic                     spi_armed,
  input  logic [6:0]               hold_addr,
  input  logic [31:0]              hold_data,
  input  logic                     hold_toggle,
  input  logic [6:0]               read_addr,
  output logic [31:0]              read_data,
  output logic                     dp_reset,
  output logic                     bist_start,
  output logic [NUM_LANES-1:0]     lane_en,
  output logic [7:0]               mu,
  output logic [15:0]              power_floor,
  output logic [3:0]               kp_shift,
  output logic [3:0]               ki_shift,
  output logic [4:0]               detect_level,
  output logic [4:0]               cursor,
  output logic [7:0]               train_len,
  output logic [7:0]               payload_words,
  output logic [5:0]               bearing_level,
  output logic [32*NUM_LANES-1:0]  freq,
  output logic [8*NUM_LANES-1:0]   spacing,
  input  logic                     clear_busy,
  input  logic                     running,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic [2*NUM_LANES:0]     bist_map,
  input  logic [4:0]               fifo_level,
  input  logic                     fifo_overflow,
  input  logic [NUM_LANES-1:0]     symbol_done,
  input  logic [11*NUM_LANES-1:0]  symbol_cycles,
  input  logic                     loop_done,
  input  logic [3:0]               loop_cycles,
  output logic                     irq,
  input  logic                     scan_shift
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_CTRL = 7'h03;
  localparam logic [6:0] ADDR_EQ_CTRL = 7'h04;
  localparam logic [6:0] ADDR_BURST_CTRL = 7'h05;
  localparam logic [6:0] ADDR_BEARING_CTRL = 7'h06;
  localparam logic [6:0] ADDR_FREQ = 7'h08;
  localparam logic [6:0] ADDR_PERF = 7'h0F;
  localparam logic [6:0] ADDR_SPACING = 7'h10;
  localparam int MAP_BITS = 2 * NUM_LANES + 1;

  // Carrier c at (c + 1) x 50 kHz, the fifth at 25 kHz, rounded to the nearest step
  function automatic logic [31:0] freq_reset(input int carrier);
    logic [35:0] numerator;
    if (carrier < 4) begin
      numerator = 36'(carrier + 1) << 32;
      freq_reset = 32'((numerator + 36'd4) / 36'd9);
    end else begin
      numerator = 36'd1 << 32;
      freq_reset = 32'((numerator + 36'd9) / 36'd18);
    end
  endfunction

  // An array of half a wavelength at 200 kHz, in wavelengths of each carrier
  function automatic logic [7:0] spacing_reset(input int carrier);
    if (carrier < 4) begin
      spacing_reset = 8'(32 * (carrier + 1));
    end else begin
      spacing_reset = 8'h10;
    end
  endfunction

  logic                  in_reset;
  logic                  toggle_sync;
  logic                  toggle_seen;
  logic                  write_strobe;
  logic                  select_sync;
  logic                  select_seen;
  logic                  snapshot_enable;
  logic                  snapshot_clk;
  logic [4:0]            irq_level;
  logic                  ien_bist;
  logic                  ien_overflow;
  logic                  done_flag;
  logic                  overflow_flag;
  logic                  bist_fail;
  logic                  snap_clear_busy;
  logic                  snap_running;
  logic                  snap_bist_busy;
  logic                  snap_bist_done;
  logic                  snap_bist_fail;
  logic                  snap_overflow;
  logic                  snap_irq;
  logic [4:0]            snap_fifo_level;
  logic [MAP_BITS-1:0]   snap_bist_map;
  logic [10:0]           snap_symbol_max;
  logic [3:0]            snap_loop_max;
  logic                  lane_done;
  logic [10:0]           lane_cycles;
  logic                  merged_done;
  logic [10:0]           merged_cycles;
  logic                  merged_cycles_enable;
  logic                  merged_cycles_clk;
  logic [10:0]           symbol_max;
  logic                  symbol_max_enable;
  logic                  symbol_max_clk;
  logic [3:0]            loop_max;
  logic                  write_control;
  logic                  write_status;
  logic                  equalizer_enable;
  logic                  equalizer_clk;
  logic                  burst_enable;
  logic                  burst_clk;
  logic [31:0]           status_word;

  // Open every gate while the reset is asserted. The simulator applies an asynchronous reset
  // only on an edge, and the synchronized reset can start low without one, so the registers
  // then take their reset on the clock edges as they did without gates.
  assign in_reset = ~rst_n;

  // Take a committed SPI write
  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign write_strobe = toggle_sync ^ toggle_seen;
  assign write_control = write_strobe & (hold_addr == ADDR_CONTROL);
  assign write_status = write_strobe & (hold_addr == ADDR_STATUS);

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_reset <= 1'b0;
      lane_en <= '0;
      irq_level <= '0;
      ien_bist <= 1'b0;
      ien_overflow <= 1'b0;
      bearing_level <= 6'd8;
    end else if (write_strobe) begin
      case (hold_addr)
        ADDR_CONTROL: begin
          dp_reset <= hold_data[0];
          lane_en <= hold_data[8 +: NUM_LANES];
        end
        ADDR_IRQ_CTRL: begin
          irq_level <= hold_data[4:0];
          ien_bist <= hold_data[8];
          ien_overflow <= hold_data[9];
        end
        ADDR_BEARING_CTRL: begin
          bearing_level <= hold_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Clock the wider settings only on a write to their own address
  assign equalizer_enable = in_reset | (write_strobe & (hold_addr == ADDR_EQ_CTRL));
  assign burst_enable = in_reset | (write_strobe & (hold_addr == ADDR_BURST_CTRL));

  clock_gate u_gate_equalizer (
    .clk         (clk),
    .enable      (equalizer_enable),
    .test_enable (scan_shift),
    .gated_clk   (equalizer_clk)
  );

  always_ff @(posedge equalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= 8'h60;
      power_floor <= 16'h0100;
      kp_shift <= 4'h3;
      ki_shift <= 4'h8;
    end else begin
      mu <= hold_data[7:0];
      power_floor <= hold_data[23:8];
      kp_shift <= hold_data[27:24];
      ki_shift <= hold_data[31:28];
    end
  end

  clock_gate u_gate_burst (
    .clk         (clk),
    .enable      (burst_enable),
    .test_enable (scan_shift),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_level <= 5'd22;
      cursor <= 5'd12;
      train_len <= 8'd95;
      payload_words <= 8'd4;
    end else begin
      detect_level <= hold_data[4:0];
      cursor <= hold_data[12:8];
      train_len <= hold_data[23:16];
      payload_words <= hold_data[31:24];
    end
  end

  for (genvar carrier = 0; carrier < NUM_LANES; carrier++) begin : g_carrier
    logic [31:0] freq_value;
    logic [7:0]  spacing_value;
    logic        frequency_enable;
    logic        frequency_clk;
    logic        spacing_enable;
    logic        spacing_clk;

    assign frequency_enable = in_reset | (write_strobe & (hold_addr == ADDR_FREQ + 7'(carrier)));
    assign spacing_enable = in_reset | (write_strobe & (hold_addr == ADDR_SPACING + 7'(carrier)));

    clock_gate u_gate_frequency (
      .clk         (clk),
      .enable      (frequency_enable),
      .test_enable (scan_shift),
      .gated_clk   (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_value <= freq_reset(carrier);
      end else begin
        freq_value <= hold_data;
      end
    end

    clock_gate u_gate_spacing (
      .clk         (clk),
      .enable      (spacing_enable),
      .test_enable (scan_shift),
      .gated_clk   (spacing_clk)
    );

    always_ff @(posedge spacing_clk or negedge rst_n) begin
      if (!rst_n) begin
        spacing_value <= spacing_reset(carrier);
      end else begin
        spacing_value <= hold_data[7:0];
      end
    end

    assign freq[32*carrier +: 32] = freq_value;
    assign spacing[8*carrier +: 8] = spacing_value;
  end

  // Start the BIST unless it already runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_control & hold_data[1] & ~bist_busy;
    end
  end

  // Sticky status bits, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      if (bist_done) begin
        done_flag <= 1'b1;
      end else if ((write_status && hold_data[3]) || bist_start) begin
        done_flag <= 1'b0;
      end
      if (fifo_overflow) begin
        overflow_flag <= 1'b1;
      end else if (write_status && hold_data[5]) begin
        overflow_flag <= 1'b0;
      end
    end
  end

  assign bist_fail = |bist_map;

  // Raise the interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= ((irq_level != 5'd0) && (fifo_level >= irq_level))
             || (ien_bist && done_flag)
             || (ien_overflow && overflow_flag);
    end
  end

  // Follow spi_cs_n through a synchronizer that the chip reset does not clear, so that it
  // has seen the select high by the time the reset ends.
  sync_2ff u_select_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~cs_n),
    .q     (select_sync)
  );

  // Arm the SPI side once the select is seen high after the chip reset. A transaction that
  // was under way when the reset ended is then ignored until spi_cs_n rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_armed <= 1'b0;
    end else if (!select_sync) begin
      spi_armed <= 1'b1;
    end
  end

  // Snapshot the status and the longest times at each fall of spi_cs_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_seen <= 1'b0;
    end else begin
      select_seen <= select_sync;
    end
  end

  assign snapshot_enable = in_reset | (select_sync & ~select_seen);

  clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_shift),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_clear_busy <= 1'b0;
      snap_running <= 1'b0;
      snap_bist_busy <= 1'b0;
      snap_bist_done <= 1'b0;
      snap_bist_fail <= 1'b0;
      snap_overflow <= 1'b0;
      snap_irq <= 1'b0;
      snap_fifo_level <= '0;
      snap_bist_map <= '0;
      snap_symbol_max <= '0;
      snap_loop_max <= '0;
    end else begin
      snap_clear_busy <= clear_busy;
      snap_running <= running;
      snap_bist_busy <= bist_busy;
      snap_bist_done <= done_flag;
      snap_bist_fail <= bist_fail;
      snap_overflow <= overflow_flag;
      snap_irq <= irq;
      snap_fifo_level <= fifo_level;
      snap_bist_map <= bist_map;
      snap_symbol_max <= symbol_max;
      snap_loop_max <= loop_max;
    end
  end

  // Merge the lanes' symbol times; lane passes are staggered, so two never end together
  always_comb begin
    lane_done = 1'b0;
    lane_cycles = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_done = lane_done | symbol_done[lane];
      lane_cycles = lane_cycles | (symbol_cycles[11*lane +: 11] & {11{symbol_done[lane]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_done <= 1'b0;
    end else begin
      merged_done <= lane_done;
    end
  end

  // Load the merged time only with a lane's end, because it is compared only in the cycle
  // after one and holds a stale time otherwise.
  assign merged_cycles_enable = in_reset | lane_done;

  clock_gate u_gate_merged_cycles (
    .clk         (clk),
    .enable      (merged_cycles_enable),
    .test_enable (scan_shift),
    .gated_clk   (merged_cycles_clk)
  );

  always_ff @(posedge merged_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_cycles <= '0;
    end else begin
      merged_cycles <= lane_cycles;
    end
  end

  // Keep the longest times since the start
  assign symbol_max_enable = in_reset | ~running | merged_done;

  clock_gate u_gate_symbol_max (
    .clk         (clk),
    .enable      (symbol_max_enable),
    .test_enable (scan_shift),
    .gated_clk   (symbol_max_clk)
  );

  always_ff @(posedge symbol_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_max <= '0;
    end else if (!running) begin
      symbol_max <= '0;
    end else if (merged_cycles > symbol_max) begin
      symbol_max <= merged_cycles;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_max <= '0;
    end else if (!running) begin
      loop_max <= '0;
    end else if (loop_done && loop_cycles > loop_max) begin
      loop_max <= loop_cycles;
    end
  end

  // Read
  always_comb begin
    status_word = '0;
    status_word[0] = snap_clear_busy;
    status_word[1] = snap_running;
    status_word[2] = snap_bist_busy;
    status_word[3] = snap_bist_done;
    status_word[4] = snap_bist_fail;
    status_word[5] = snap_overflow;
    status_word[6] = snap_irq;
    status_word[12:8] = snap_fifo_level;
    status_word[16 +: MAP_BITS] = snap_bist_map;
  end

  always_comb begin
    read_data = '0;
    case (read_addr)
      ADDR_ID: begin
        read_data = {16'hC05A, 8'h01, 4'h0, 4'(NUM_LANES)};
      end
      ADDR_CONTROL: begin
        read_data[0] = dp_reset;
        read_data[8 +: NUM_LANES] = lane_en;
      end
      ADDR_STATUS: begin
        read_data = status_word;
      end
      ADDR_IRQ_CTRL: begin
        read_data[4:0] = irq_level;
        read_data[8] = ien_bist;
        read_data[9] = ien_overflow;
      end
      ADDR_EQ_CTRL: begin
        read_data = {ki_shift, kp_shift, power_floor, mu};
      end
      ADDR_BURST_CTRL: begin
        read_data = {payload_words, train_len, 3'd0, cursor, 3'd0, detect_level};
      end
      ADDR_BEARING_CTRL: begin
        read_data[5:0] = bearing_level;
      end
      ADDR_PERF: begin
        read_data[10:0] = snap_symbol_max;
        read_data[19:16] = snap_loop_max;
      end
      default: begin
      end
    endcase
    for (int carrier = 0; carrier < NUM_LANES; carrier++) begin
      if (read_addr == ADDR_FREQ + 7'(carrier)) begin
        read_data = freq[32*carrier +: 32];
      end
      if (read_addr == ADDR_SPACING + 7'(carrier)) begin
        read_data[7:0] = spacing[8*carrier +: 8];
      end
    end
  end

endmodule
