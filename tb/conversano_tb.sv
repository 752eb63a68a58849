// Conversano-USBL chip testbench

`timescale 1ns/1ps

module conversano_tb;

  localparam int MAX_SETS = 32768;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_REGS = 256;
  localparam int MAX_PARAMS = 64;

  localparam bit [6:0] ID_ADDR = 7'h00;
  localparam bit [6:0] CONTROL_ADDR = 7'h01;
  localparam bit [6:0] STATUS_ADDR = 7'h02;
  localparam bit [6:0] IRQ_CTRL_ADDR = 7'h03;
  localparam bit [6:0] EQ_CTRL_ADDR = 7'h04;
  localparam bit [6:0] BURST_CTRL_ADDR = 7'h05;
  localparam bit [6:0] BEARING_CTRL_ADDR = 7'h06;
  localparam bit [6:0] FIFO_ADDR = 7'h07;
  localparam bit [6:0] FREQ_ADDR = 7'h08;
  localparam bit [6:0] PERF_ADDR = 7'h0F;
  localparam bit [6:0] SPACING_ADDR = 7'h10;

  localparam bit [31:0] EMPTY_WORD = 32'h7FFF_FFFF;
  localparam bit [31:0] FREQ_RESET [0:4] = '{32'h1C71_C71C, 32'h38E3_8E39, 32'h5555_5555, 32'h71C7_1C72, 32'h0E38_E38E};
  localparam bit [31:0] SPACING_RESET [0:4] = '{32'h20, 32'h40, 32'h60, 32'h80, 32'h10};
  localparam bit [31:0] STATUS_FIELDS = 32'h07FF_1F7F;
  localparam bit [31:0] CLEAR_BUSY = 32'h1;
  localparam bit [31:0] RUNNING = 32'h2;
  localparam bit [31:0] BIST_BUSY = 32'h4;
  localparam bit [31:0] BIST_DONE = 32'h8;
  localparam bit [31:0] BIST_FAIL = 32'h10;
  localparam bit [31:0] OVERFLOW = 32'h20;
  localparam bit [31:0] IRQ_BIT = 32'h40;

  localparam int FRAME_CYCLES = 256;
  localparam int SYMBOL_CYCLES = 4608;
  localparam int SYMBOL_FRAMES = 18;
  localparam int CLEAR_CYCLES = 512;
  localparam int SYMBOL_LIMIT = 1152;
  localparam int LOOP_LIMIT = 10;

  // Datapath reset released this many cycles before the start boundary, mid-symbol
  localparam int RELEASE_LEAD = 1800;

  // Pins
  logic clk;
  logic clk_stopped = 1'b0;
  logic tclk_running = 1'b0;
  logic rst_n;
  logic tclk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] adc_data;
  wire adc_bclk;
  wire adc_frame;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire irq;
  wire [7:0] scan_out;

  conversano_chip dut (
    .adc_data  (adc_data),
    .adc_bclk  (adc_bclk),
    .adc_frame (adc_frame),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .rst_n     (rst_n),
    .clk       (clk & ~clk_stopped),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  adc_source #(.MAX_SETS(MAX_SETS)) adc (
    .rst_n     (rst_n),
    .adc_bclk  (adc_bclk),
    .adc_frame (adc_frame),
    .adc_data  (adc_data)
  );

  spi_host host (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  result_board board ();

  // Run state
  string test_name;
  string case_name;
  string case_root;
  int seed;
  bit verbose;
  bit failed = 0;
  bit finished = 0;
  string fail_reason;
  process main_process;
  realtime deadline = 5.0e6;
  bit armed = 0;
  bit in_reset = 1;
  int lanes;
  real period_ns;
  real clk_period;

  // Register shadows that the checks need
  bit [31:0] irq_ctrl;
  bit overflow_allowed;
  bit fill_phase = 0;
  int reset_edge = 0;

  // Time of the last rising edge of irq
  realtime irq_rose_at = 0.0;

  always @(posedge irq)
    irq_rose_at = $realtime;

  // Case files
  bit [31:0] params [0:MAX_PARAMS-1];
  bit [39:0] reg_writes [0:MAX_REGS-1];
  bit [31:0] expected [0:MAX_WORDS-1];
  int reg_count;
  int case_start;
  int case_sets;
  int case_words;
  int case_restart;
  int case_reset_by;
  int case_lanes;
  int case_end;
  bit [31:0] case_enables;

  // Timed host actions of a case
  typedef enum int {WRITE, STATUS_CHECK} action_kind_t;
  typedef struct {
    realtime at;
    action_kind_t kind;
    bit [6:0] address;
    bit [31:0] data;
    bit [31:0] mask;
    bit [31:0] value;
    bit check_after;
    string label;
  } action_t;
  action_t actions [$];

  typedef enum int {IDLE, WATCH, READ} serve_mode_t;
  typedef enum int {PLAIN_CASE, BIST_CASE, OVERFLOW_CASE} case_mode_t;

  // FIFO read state
  bit partial_pending;
  int partial_bits;
  bit [31:0] partial_value;
  int words_read;
  int empty_reads;
  int aborted_reads;
  realtime poll_ns;

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1000.0 / 115.2;
    clk_period = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Test clock, 80 MHz, only while a test-mode run asks for it
  always begin
    wait (tclk_running);
    #6.25 tclk = ~tclk;
    if (!tclk_running)
      tclk = 1'b0;
  end

  // Measure the period that the simulator applies
  initial begin
    realtime first;
    @(posedge clk);
    first = $realtime;
    @(posedge clk);
    clk_period = $realtime - first;
  end

  // Pins at time 0; the test inputs stay low for the whole run, as the board ties them
  initial begin
    rst_n = 1'b1;
    tclk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  // Output rules that hold at all times after the first reset
  always @(posedge spi_miso) begin
    #0.001;
    if (armed && !in_reset && spi_cs_n === 1'b1 && spi_miso === 1'b1)
      fail("spi_miso high while spi_cs_n is high");
  end

  always @(posedge spi_cs_n) begin
    #0.001;
    if (armed && !in_reset && spi_miso !== 1'b0)
      fail("spi_miso not 0 after spi_cs_n rose");
  end

  // Drop the chip reset after a given edge of the next transfer, with chip select still low
  always @(negedge spi_cs_n)
    if (reset_edge > 0) begin
      #(host.edge_offset(reset_edge) + host.half_ns + 2.0);
      rst_n = 1'b0;
      in_reset = 1;
      reset_edge = 0;
    end

  // Run
  initial begin
    failed = 0;
    finished = 0;
    fail_reason = "";
    armed = 0;
    in_reset = 1;
    lanes = 4;
    irq_ctrl = 0;
    overflow_allowed = 0;
    partial_pending = 0;
    partial_bits = 0;
    partial_value = 0;
    words_read = 0;
    empty_reads = 0;
    aborted_reads = 0;
    poll_ns = 30000.0;
    reg_count = 0;
    deadline = 5.0e6;
    reset_edge = 0;
    fill_phase = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case(test_name);
    if (!$value$plusargs("cases=%s", case_root))
      case_root = case_folder(case_name);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    $display("conversano_tb: test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, period_ns);

    main_process = process::self();
    run_test();
    finished = 1;
  end

  // End the run on the first failure, the watchdog or the end of the test
  initial begin
    #1.0;
    while ($realtime < deadline && !failed && !finished)
      #(deadline - $realtime);
    if (!failed && !finished)
      fail($sformatf("watchdog: the %s run did not end by %0.1f us", test_name, deadline / 1000.0));
  end

  initial begin
    #1.0;
    wait (failed || finished);
    if (!finished) begin
      main_process.kill();
      if (worker_process != null)
        worker_process.kill();
    end
    wait (!host.request_pending);
    finish_run();
  end

  function automatic string default_case(input string name);
    case (name)
      "resets": return "workload";
      "spi": return "workload";
      "bist": return "dp_restart";
      "test_mode": return "workload";
      default: return name;
    endcase
  endfunction

  // The model's cases are in tests/cases, the bench's own in tests/cases/bench
  function automatic string case_folder(input string name);
    case (name)
      "limits": return "tests/cases/bench";
      "before_start": return "tests/cases/bench";
      default: return "tests/cases";
    endcase
  endfunction

  // Messages
  task automatic note(input string message);
    $display("[%11.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic fail(input string reason);
    if (!failed) begin
      fail_reason = reason;
      note({"error: ", reason});
      failed = 1;
    end
  endtask

  task automatic allow_time(input real ns);
    if ($realtime + ns > deadline)
      deadline = $realtime + ns;
  endtask

  task automatic finish_run();
    bit [31:0] perf;
    host.release_bus();
    if (test_name == "workload" && failed && rst_n === 1'b1) begin
      #(200.0);
      host.read_reg(PERF_ADDR, perf);
      print_figures(perf);
    end
    note($sformatf("%0d words read, %0d empty slots, %0d reads cut in mid-word", words_read, empty_reads, aborted_reads));
    if (failed)
      $display("BENCH FAIL %s", fail_reason);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic print_figures(input bit [31:0] perf);
    $display("FIGURE symbol_cycles %0d", perf[10:0]);
    $display("FIGURE loop_cycles %0d", perf[19:16]);
  endtask

  // Test selection
  task automatic run_test();
    case (test_name)
      "workload": test_case(1);
      "resets": test_resets();
      "dp_restart": test_case(0);
      "spi": test_spi();
      "bist": test_bist();
      "test_mode": test_test_mode();
      "limits": test_limits();
      default: test_case(0);
    endcase
    finished = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Time base: frames are counted from the first frame after the last chip reset

  function automatic realtime frame_time(input int frame);
    return adc.frame_time + real'(frame - adc.frame_count) * FRAME_CYCLES * clk_period;
  endfunction

  function automatic realtime cycle_time(input int cycle);
    return frame_time(0) + real'(cycle) * clk_period;
  endfunction

  function automatic int current_cycle();
    return adc.frame_count * FRAME_CYCLES + int'(($realtime - adc.frame_time) / clk_period);
  endfunction

  // Round a wait up to the 1 ps resolution, so that a loop never stands still
  task automatic wait_until(input realtime at);
    if (at > $realtime)
      #((at - $realtime) < 0.001 ? 0.001 : at - $realtime);
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = adc.frame_count + count;
    wait (adc.frame_count >= target);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic chip_reset(input real low_ns, input bit check_outputs);
    host.release_bus();
    in_reset = 1;
    rst_n = 1'b0;
    #(low_ns);
    if (check_outputs && armed) begin
      if (adc_bclk !== 1'b0 || adc_frame !== 1'b0)
        fail("adc_bclk or adc_frame not held low during chip reset");
      if (spi_miso !== 1'b0)
        fail("spi_miso not 0 during chip reset");
      if (irq !== 1'b0)
        fail("irq not low during chip reset");
    end
    rst_n = 1'b1;
    in_reset = 0;
    armed = 1;
    irq_ctrl = 0;
    partial_pending = 0;
    actions.delete();
  endtask

  // Let the two-flop reset synchronizer release the clk domain, then access at once
  task automatic after_release();
    @(posedge clk);
    @(posedge clk);
    #1.0;
  endtask

  // The first reset comes from an arbitrary start state: nothing before it is judged.
  // The simulator applies an asynchronous reset only on a falling edge of its net, so rst_n
  // starts high and falls 1 ns later, before the first clock edge (the design's assertions hold
  // only once it has been reset), and rises at a random clock phase. Chip select opens and closes
  // once without a clock before the first transfer: the SPI side has no clock during reset, and
  // its transaction reset then falls with chip select, as the level would clear it at power-up.
  task automatic power_on();
    #(1.0);
    chip_reset(100.0 + real'($urandom_range(0, 1000)) / 1000.0 * clk_period, 0);
    after_release();
    host.transfer(0);
    check_id();
  endtask

  // ---------------------------------------------------------------------------
  // Register access

  task automatic write(input bit [6:0] address, input bit [31:0] data, input int extra = 0);
    if (verbose)
      note($sformatf("write 0x%02h = %08h", address, data));
    host.write_reg(address, data, extra);
    if (address == IRQ_CTRL_ADDR)
      irq_ctrl = data & 32'h0000_031F;
  endtask

  task automatic read(input bit [6:0] address, output bit [31:0] data, input int extra = 0);
    host.read_reg(address, data, extra);
    if (verbose)
      note($sformatf("read 0x%02h = %08h", address, data));
  endtask

  task automatic read_status(output bit [31:0] status);
    read(STATUS_ADDR, status);
  endtask

  task automatic expect_reg(input bit [6:0] address, input bit [31:0] value, input string what);
    bit [31:0] data;
    read(address, data);
    if (data !== value)
      fail($sformatf("%s: 0x%02h reads %08h, expected %08h", what, address, data, value));
  endtask

  // Check the fields of one status snapshot against each other
  task automatic check_status(input bit [31:0] status);
    bit expected_irq;
    if ((status & ~STATUS_FIELDS) != 0)
      fail($sformatf("STATUS %08h has reserved bits set", status));
    if (status[12:8] > 16)
      fail($sformatf("STATUS %08h: fifo_level %0d above 16", status, status[12:8]));
    if (status[0] && status[1])
      fail($sformatf("STATUS %08h: clear_busy and running both set", status));
    if (status[2] && status[1])
      fail($sformatf("STATUS %08h: running during BIST", status));
    if (status[26:16] >> (2 * lanes + 1) != 0)
      fail($sformatf("STATUS %08h: bist_map bits beyond the %0d memories", status, 2 * lanes + 1));
    if (status[5] && !overflow_allowed)
      fail($sformatf("STATUS %08h: FIFO overflow", status));
    if (fill_phase && status[5] && status[12:8] != 16)
      fail($sformatf("STATUS %08h: overflow before the FIFO was full", status));
    if (fill_phase && status[12:8] < 16 && irq !== 1'b0)
      fail($sformatf("STATUS %08h: irq pin high before the FIFO was full", status));
    expected_irq = (irq_ctrl[4:0] != 0 && status[12:8] >= irq_ctrl[4:0]) ||
                   (irq_ctrl[8] && status[3]) || (irq_ctrl[9] && status[5]);
    if (status[6] != expected_irq)
      fail($sformatf("STATUS %08h: irq bit %0d, but the fields and IRQ_CTRL %08h give %0d",
                     status, status[6], irq_ctrl, expected_irq));
    // The host changes no irq source during the read, so the pin must be high by its end
    if (status[6] && irq !== 1'b1)
      fail($sformatf("STATUS %08h shows irq, but the irq pin is low", status));
  endtask

  task automatic check_id();
    bit [31:0] id;
    read(ID_ADDR, id);
    if (id[31:4] != 28'hC05A010 || id[3:0] < 3 || id[3:0] > 5)
      fail($sformatf("ID reads %08h, expected C05A010C with C in 3..5", id));
    lanes = id[3:0];
    board.clear(lanes);
    note($sformatf("ID %08h, %0d lanes", id, lanes));
  endtask

  task automatic check_perf(input bit print, input bit need_loop);
    bit [31:0] perf;
    read(PERF_ADDR, perf);
    if (print)
      print_figures(perf);
    note($sformatf("PERF symbol_cycles %0d, loop_cycles %0d", perf[10:0], perf[19:16]));
    if ((perf & ~32'h000F_07FF) != 0)
      fail($sformatf("PERF %08h has reserved bits set", perf));
    if (perf[10:0] > SYMBOL_LIMIT)
      fail($sformatf("symbol_cycles %0d exceeds %0d", perf[10:0], SYMBOL_LIMIT));
    if (perf[19:16] > LOOP_LIMIT)
      fail($sformatf("loop_cycles %0d exceeds %0d", perf[19:16], LOOP_LIMIT));
    if (perf[10:0] == 0)
      fail("symbol_cycles is 0 although lanes ran");
    if (need_loop && perf[19:16] == 0)
      fail("loop_cycles is 0 although bursts were trained");
  endtask

  // ---------------------------------------------------------------------------
  // FIFO reading

  function automatic real read_time(input int edges);
    return host.duration(edges) + host.gap_ns;
  endfunction

  // Read STATUS and then as many words as it shows and the time allows
  task automatic drain_once(input real available_ns, input bit allow_cut, output int level);
    bit [31:0] status;
    int count;
    int cut_word;
    int cut_edge;
    read_status(status);
    level = status[12:8];
    available_ns -= read_time(48);
    count = level;
    if (count > 0 && $urandom_range(0, 3) == 0)
      count += $urandom_range(1, 2);
    else if (count == 0 && $urandom_range(0, 7) == 0)
      count = 1;
    while (count > 0 && read_time(16 + 32 * count) > available_ns)
      count--;
    if (count == 0)
      return;
    if (allow_cut && level > 0 && (aborted_reads == 0 || $urandom_range(0, 5) == 0)) begin
      cut_word = $urandom_range(0, (count < level ? count : level) - 1);
      // Stop one edge short of the pop in a third of the cuts, the edge that tells a late pop from an early one
      cut_edge = 16 + 32 * cut_word + ($urandom_range(0, 2) == 0 ? 31 : $urandom_range(1, 31));
      host.stop_edge = cut_edge;
    end
    fifo_read_body(count, level);
  endtask

  // One burst read; words below the known level must be real words
  task automatic fifo_read_body(input int count, input int level);
    host.read_fifo(count);
    for (int w = 0; w < host.word_count; w++) begin
      bit [31:0] word;
      word = host.words[w];
      if (partial_pending) begin
        if ((word >> (32 - partial_bits)) != (partial_value >> (32 - partial_bits)))
          fail($sformatf("word %08h read after a cut read does not begin with the %0d bits %08h seen before",
                         word, partial_bits, partial_value));
        partial_pending = 0;
      end
      if (word == EMPTY_WORD) begin
        empty_reads++;
        if (w < level)
          fail($sformatf("empty word in slot %0d although fifo_level was %0d", w, level));
      end else begin
        words_read++;
        board.accept(word);
      end
    end
    if (host.partial_bits > 0) begin
      aborted_reads++;
      if (verbose)
        note($sformatf("read cut after %0d bits of word %0d", host.partial_bits, host.word_count));
      if (host.word_count < level) begin
        partial_pending = 1;
        partial_bits = host.partial_bits;
        partial_value = host.partial_value;
      end
    end
  endtask

  // Read until the FIFO is empty
  task automatic drain_all_body();
    int level;
    int rounds;
    level = 1;
    rounds = 0;
    while (level > 0 && rounds < 40) begin
      drain_once(1.0e9, 0, level);
      rounds++;
    end
    if (level > 0)
      fail("the FIFO did not empty");
    fifo_read_body(1, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Case files

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    for (int i = 0; i < MAX_PARAMS; i++)
      params[i] = 32'h0;
    for (int i = 0; i < MAX_REGS; i++)
      reg_writes[i] = 40'hFF_FFFF_FFFF;
    for (int i = 0; i < MAX_WORDS; i++)
      expected[i] = EMPTY_WORD;
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/regs.hex"}, reg_writes);
    $readmemh({folder, "/expected.hex"}, expected);
    case_start = params[0];
    case_sets = params[1];
    case_words = params[2];
    case_restart = params[3];
    case_reset_by = params[4];
    case_lanes = params[5];
    case_end = params[6];
    case_enables = params[7] << 8;
    reg_count = 0;
    while (reg_count < MAX_REGS && reg_writes[reg_count][39:32] != 8'hFF)
      reg_count++;
    if (case_end <= case_start || case_end < case_sets)
      fail($sformatf("case %s: end frame %0d", name, case_end));
    if (case_restart != 0 && (case_reset_by < case_start + SYMBOL_FRAMES || case_restart < case_reset_by + SYMBOL_FRAMES ||
                              case_restart % SYMBOL_FRAMES != 0))
      fail($sformatf("case %s: reset frame %0d and restart frame %0d", name, case_reset_by, case_restart));
    if (case_sets == 0 || case_sets > MAX_SETS)
      fail($sformatf("case %s: %0d ADC sets in params.hex", name, case_sets));
    if (case_words > MAX_WORDS)
      fail($sformatf("case %s: %0d expected words, more than the bench holds", name, case_words));
    if (case_start == 0 || case_start % SYMBOL_FRAMES != 0)
      fail($sformatf("case %s: start frame %0d is no symbol boundary", name, case_start));
    if (case_lanes != lanes)
      fail($sformatf("case %s is for %0d lanes, the chip has %0d", name, case_lanes, lanes));
    if (reg_count < 2 || reg_writes[0][39:32] != CONTROL_ADDR || reg_writes[0][1:0] != 2'b01)
      fail($sformatf("case %s: regs.hex does not begin by setting dp_reset", name));
    if (reg_writes[reg_count-1][39:32] != CONTROL_ADDR || reg_writes[reg_count-1][31:0] != case_enables)
      fail($sformatf("case %s: regs.hex does not end with the CONTROL write of the lane enables %08h",
                     name, case_enables));
    for (int i = 0; i < case_words; i++)
      if (expected[i] == EMPTY_WORD)
        fail($sformatf("case %s: expected.hex has %0d words, params.hex says %0d", name, i, case_words));
    adc.load({folder, "/adc.hex"}, case_sets);
    board.clear(lanes);
    for (int i = 0; i < case_words; i++)
      board.expect_word(expected[i]);
    note($sformatf("case %s: %0d sets, %0d words, start frame %0d, end frame %0d, %0d register writes",
                   name, case_sets, case_words, case_start, case_end, reg_count));
    if (case_restart != 0)
      note($sformatf("case %s: datapath reset by frame %0d, restart at frame %0d", name, case_reset_by, case_restart));
    allow_time(real'(case_end + 4 * SYMBOL_FRAMES) * FRAME_CYCLES * clk_period + 1.0e5);
  endtask

  // ---------------------------------------------------------------------------
  // Timed actions

  task automatic add_action(input action_t action);
    int at;
    at = actions.size();
    for (int i = 0; i < actions.size(); i++)
      if (actions[i].at > action.at && at == actions.size())
        at = i;
    actions.insert(at, action);
  endtask

  // A write whose edge 40 falls at a given cycle; it lands within 8 cycles after that
  task automatic add_write(input int edge_cycle, input bit [6:0] address, input bit [31:0] data,
                           input bit check_after, input bit [31:0] mask, input bit [31:0] value, input string label);
    action_t action;
    action.at = cycle_time(edge_cycle) - host.edge_offset(40);
    action.kind = WRITE;
    action.address = address;
    action.data = data;
    action.check_after = check_after;
    action.mask = mask;
    action.value = value;
    action.label = label;
    add_action(action);
  endtask

  // A status read whose snapshot is taken near a given cycle
  task automatic add_check(input int cycle, input bit [31:0] mask, input bit [31:0] value, input string label);
    action_t action;
    action.at = cycle_time(cycle);
    action.kind = STATUS_CHECK;
    action.address = STATUS_ADDR;
    action.data = 0;
    action.check_after = 0;
    action.mask = mask;
    action.value = value;
    action.label = label;
    add_action(action);
  endtask

  task automatic run_action(input action_t action);
    bit [31:0] status;
    if (host.ready_at() > action.at + 0.001)
      fail($sformatf("bench timing: %s due at %0.3f us, host free only at %0.3f us",
                     action.label, action.at / 1000.0, host.ready_at() / 1000.0));
    wait_until(action.at);
    if (action.kind == WRITE) begin
      note($sformatf("%s: write 0x%02h = %08h at cycle %0d", action.label, action.address, action.data,
                     current_cycle()));
      write(action.address, action.data);
      if (action.check_after) begin
        read_status(status);
        if ((status & action.mask) != action.value)
          fail($sformatf("%s: STATUS %08h right after, expected %08h under mask %08h",
                         action.label, status, action.value, action.mask));
      end
    end else begin
      read_status(status);
      if ((status & action.mask) != action.value)
        fail($sformatf("%s: STATUS %08h at cycle %0d, expected %08h under mask %08h",
                       action.label, status, current_cycle(), action.value, action.mask));
      else
        note($sformatf("%s: STATUS %08h", action.label, status));
    end
  endtask

  // Serve actions and, by mode, poll STATUS or read results like a host
  int serve_level;

  task automatic serve_body(input realtime stop_at, input serve_mode_t mode, input int level_goal, input bit stop_on_irq);
    realtime next_poll;
    realtime next_action;
    real margin;
    bit [31:0] status;
    next_poll = $realtime;
    margin = read_time(48) + host.gap_ns + 100.0;
    while (!failed && ($realtime < stop_at || actions.size() > 0 && actions[0].at < stop_at)) begin
      if (stop_on_irq && irq === 1'b1)
        return;
      next_action = actions.size() > 0 ? actions[0].at : stop_at + 1.0e9;
      if (next_action - $realtime < margin + 0.01) begin
        run_action(actions.pop_front());
        continue;
      end
      if (mode == READ && (irq === 1'b1 || $realtime >= next_poll)) begin
        drain_once(next_action - $realtime - host.gap_ns - 50.0, 1, serve_level);
        next_poll = $realtime + poll_ns;
        if (level_goal > 0 && board.received >= level_goal && actions.size() == 0)
          return;
        continue;
      end
      if (mode == WATCH && $realtime >= next_poll) begin
        read_status(status);
        serve_level = status[12:8];
        next_poll = $realtime + poll_ns;
        if (level_goal > 0 && serve_level >= level_goal)
          return;
        continue;
      end
      wait_until(min_time(min_time($realtime + 500.0, next_action - margin),
                          min_time(mode == IDLE ? stop_at : next_poll, stop_at)));
      if ($realtime >= stop_at && (actions.size() == 0 || actions[0].at >= stop_at))
        return;
    end
  endtask

  function automatic realtime min_time(input realtime a, input realtime b);
    return a < b ? a : b;
  endfunction

  // Pick a landing cycle inside a frame at which some lane is in the middle of its pass
  function automatic int mid_pass_cycle(input int frame);
    int slot;
    int best;
    int best_score;
    slot = SYMBOL_CYCLES / lanes;
    best = frame * FRAME_CYCLES + 128;
    best_score = -1;
    for (int offset = 16; offset < 240; offset += 8) begin
      int into;
      int score;
      into = (frame * FRAME_CYCLES + offset) % SYMBOL_CYCLES % slot;
      score = into < slot / 2 ? into : slot / 2 - (into - slot / 2);
      if (into > 900)
        score = 0;
      if (score > best_score) begin
        best_score = score;
        best = frame * FRAME_CYCLES + offset;
      end
    end
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // Long operations run in one worker process, so that each call site stays small

  typedef enum int {SERVE_JOB, DRAIN_JOB, FIFO_JOB, START_JOB, FINISH_JOB, PREFIX_JOB} job_t;
  job_t job;
  bit job_pending = 0;
  process worker_process;
  realtime job_until;
  serve_mode_t job_mode;
  int job_goal;
  bit job_flag;
  int job_count;
  int job_level;
  string job_case;
  case_mode_t job_case_mode;

  always begin
    worker_process = process::self();
    wait (job_pending);
    case (job)
      SERVE_JOB: serve_body(job_until, job_mode, job_goal, job_flag);
      DRAIN_JOB: drain_all_body();
      FIFO_JOB: fifo_read_body(job_count, job_level);
      START_JOB: start_case_body(job_case, job_case_mode);
      PREFIX_JOB: compare_prefix_body(job_count);
      default: finish_case_body(job_flag);
    endcase
    job_pending = 0;
  end

  task automatic run_job(input job_t kind);
    job = kind;
    job_pending = 1;
    wait (!job_pending);
  endtask

  task automatic serve(input realtime stop_at, input serve_mode_t mode, input int level_goal, input bit stop_on_irq);
    job_until = stop_at;
    job_mode = mode;
    job_goal = level_goal;
    job_flag = stop_on_irq;
    run_job(SERVE_JOB);
  endtask

  task automatic drain_all();
    run_job(DRAIN_JOB);
  endtask

  task automatic fifo_read(input int count, input int level);
    job_count = count;
    job_level = level;
    run_job(FIFO_JOB);
  endtask

  task automatic start_case(input string name, input case_mode_t mode);
    job_case = name;
    job_case_mode = mode;
    run_job(START_JOB);
  endtask

  task automatic compare_prefix(input int count);
    job_count = count;
    run_job(PREFIX_JOB);
  endtask

  task automatic finish_case(input bit print_figures_now);
    job_flag = print_figures_now;
    run_job(FINISH_JOB);
  endtask

  // ---------------------------------------------------------------------------
  // Model cases

  // Write the registers with the datapath held in reset and time the start at the case's frame
  task automatic start_case_body(input string name, input case_mode_t mode);
    bit [39:0] last;
    int start_cycle;
    load_case(name);
    if (failed)
      return;
    for (int i = 0; i < reg_count - 1; i++)
      write(reg_writes[i][38:32], reg_writes[i][31:0]);

    // Set the bench's own interrupt use, which the datapath does not see
    if (mode == OVERFLOW_CASE)
      write(IRQ_CTRL_ADDR, 32'h0000_0200);
    else
      write(IRQ_CTRL_ADDR, $urandom_range(1, 6));
    wait (adc.frame_count >= 1);
    last = reg_writes[reg_count-1];
    start_cycle = case_start * FRAME_CYCLES;
    if (cycle_time(start_cycle - RELEASE_LEAD) - host.edge_offset(40) < host.ready_at())
      fail($sformatf("case %s: start frame %0d comes before the bench can write %0d registers",
                     name, case_start, reg_count));
    add_write(start_cycle - RELEASE_LEAD, CONTROL_ADDR, last[31:0], 1, CLEAR_BUSY | RUNNING, CLEAR_BUSY,
              "datapath start");
    add_check(start_cycle - 340, CLEAR_BUSY | RUNNING, 0, "before the start boundary");
    add_check(start_cycle + 40, CLEAR_BUSY | RUNNING, RUNNING, "after the start boundary");
    if (case_restart != 0)
      add_restart(mode == BIST_CASE);
  endtask

  // Reset the datapath in mid-pass in the frames before R, where no word falls due, and
  // release it in the frames before G1
  task automatic add_restart(input bit by_bist);
    int frame;
    int land;
    int restart_cycle;
    int hold_cycle;
    restart_cycle = case_restart * FRAME_CYCLES;
    if (by_bist) begin
      // Start the BIST early in the window, so that it ends long before the release
      frame = case_reset_by - SYMBOL_FRAMES + $urandom_range(0, 1);
      land = mid_pass_cycle(frame);
      hold_cycle = land + int'(2.0 * read_time(48) / clk_period) + 16;
      add_write(land - 4, CONTROL_ADDR, 32'h2, 1, CLEAR_BUSY | RUNNING | BIST_BUSY, CLEAR_BUSY | BIST_BUSY,
                "BIST start in mid-pass");
      add_write(hold_cycle, CONTROL_ADDR, 32'h1, 0, 0, 0, "datapath held after the BIST");
      add_check(restart_cycle - RELEASE_LEAD - int'(2.0 * read_time(48) / clk_period),
                BIST_BUSY | BIST_DONE | BIST_FAIL, BIST_DONE, "BIST passed before the release");
    end else begin
      frame = $urandom_range(case_reset_by - SYMBOL_FRAMES, case_reset_by - 1);
      land = mid_pass_cycle(frame);
      add_write(land - 4, CONTROL_ADDR, 32'h1, 1, CLEAR_BUSY | RUNNING, CLEAR_BUSY, "datapath reset in mid-pass");
    end
    add_write(restart_cycle - RELEASE_LEAD, CONTROL_ADDR, case_enables, 1, CLEAR_BUSY | RUNNING, CLEAR_BUSY,
              "datapath release");
    add_check(restart_cycle - 340, CLEAR_BUSY | RUNNING, 0, "before the restart boundary");
    add_check(restart_cycle + 40, CLEAR_BUSY | RUNNING, RUNNING, "after the restart boundary");
  endtask

  // Read until the case's end frame, empty the FIFO and compare
  task automatic finish_case_body(input bit print_figures_now);
    serve_body(frame_time(case_end), READ, 0, 0);
    if (failed)
      return;
    drain_all_body();
    note($sformatf("case %s: %0d words read, %0d outstanding", case_name, board.received, board.outstanding()));
    board.finish(0);
    check_perf(print_figures_now, case_words > 0);
  endtask

  // Carriers that have words in the case, whose start words come first
  function automatic int first_words();
    int count;
    count = 0;
    for (int c = 0; c < 8; c++)
      if (board.pending[c].size() > 0)
        count++;
    return count;
  endfunction

  // Compare the first words of a case only, where a run needs no more to show its point
  task automatic compare_prefix_body(input int count);
    serve_body(frame_time(case_end), READ, count, 0);
    if (failed)
      return;
    if (board.received < count)
      fail($sformatf("case %s: %0d words read by the end frame, expected at least %0d", case_name,
                     board.received, count));
    else
      note($sformatf("case %s: the first %0d words match, the rest is left unread", case_name, board.received));
  endtask

  task automatic test_case(input bit workload);
    power_on();
    start_case(case_name, PLAIN_CASE);
    if (failed)
      return;
    finish_case(workload);
  endtask

  // The limits case, then the start word of a burst whose sync began before the datapath
  // started, which counts the step from the first dump after the start
  task automatic test_limits();
    test_case(0);
    if (failed)
      return;
    chip_reset(100.0, 1);
    after_release();
    check_id();
    case_name = "before_start";
    case_root = case_folder(case_name);
    start_case(case_name, PLAIN_CASE);
    if (failed)
      return;
    compare_prefix(first_words());
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic, at their minimum length

  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] status;
    int level;
    power_on();

    // Check the start at frame 18 after a chip reset
    read_status(status);
    if (status != CLEAR_BUSY)
      fail($sformatf("STATUS %08h right after the chip reset, expected 00000001", status));
    wait (adc.frame_count >= 1);
    add_check(18 * FRAME_CYCLES - 340, CLEAR_BUSY | RUNNING, 0, "before frame 18");
    add_check(18 * FRAME_CYCLES + 40, CLEAR_BUSY | RUNNING, RUNNING, "after frame 18");
    serve(frame_time(19), IDLE, 0, 0);

    // Run the case until a word waits, then reset the chip while it is popped
    chip_reset(100.0, 1);
    after_release();
    check_id();
    start_case(case_name, PLAIN_CASE);
    serve_level = 0;
    serve(frame_time(case_end), WATCH, 1, 0);
    if (serve_level == 0)
      fail("no result word came to reset the chip on");
    if (failed)
      return;
    note("chip reset during the pop of a word, in mid-stream");
    host.read_fifo(1);
    if (host.word_count != 1 || host.words[0] == EMPTY_WORD)
      fail("the word to pop did not arrive");
    else
      board.accept(host.words[0]);
    #(real'($urandom_range(0, 10000)) / 1000.0);
    chip_reset(100.0, 1);

    // A transaction already under way when the reset ends is ignored
    host.lead_ns = 25.0;
    #0.001;
    write(IRQ_CTRL_ADDR, 32'h0000_031F);
    irq_ctrl = 0;
    expect_reg(IRQ_CTRL_ADDR, 32'h0, "write begun before the reset ended");
    fifo_read(1, 0);
    if (host.words[0] != EMPTY_WORD)
      fail("FIFO not empty after the chip reset");
    read_status(status);
    if ((status & ~(CLEAR_BUSY | RUNNING)) != 0)
      fail($sformatf("STATUS %08h after the chip reset", status));

    // Reset in the middle of a read, then access at once
    note("chip reset in the middle of a read");
    host.tail_ns = 5.0;
    host.stop_edge = 30;
    reset_edge = 30;
    host.read_reg(ID_ADDR, data);
    host.tail_ns = 0.001;
    #(100.0 - 3.0);
    chip_reset(0.001, 1);
    after_release();
    check_id();
    read_status(status);
    if (status != CLEAR_BUSY)
      fail($sformatf("STATUS %08h right after the chip reset, expected 00000001", status));

    // Chip reset in each cycle of a write's crossing to clk, alone and with a datapath reset
    for (int step = 0; step < 11 && !failed; step++) begin
      bit [6:0] address;
      bit [31:0] value;
      bit [31:0] reset_value;
      address = step % 2 == 0 ? EQ_CTRL_ADDR : CONTROL_ADDR;
      value = step % 2 == 0 ? $urandom : 32'h1;
      reset_value = step % 2 == 0 ? 32'h8301_0060 : 32'h0;
      write(address, value);
      #(real'(step) * 4.3 + 0.5);
      chip_reset(100.0, 1);
      after_release();
      expect_reg(address, reset_value, $sformatf("chip reset %0.1f ns after a write's edge 40",
                                                 real'(step) * 4.3 + 0.5 + host.half_ns));
      value = step % 2 == 0 ? $urandom : 32'h0000_0001;
      write(address, value);
      expect_reg(address, value, "write after a chip reset");
      if (address == CONTROL_ADDR)
        write(CONTROL_ADDR, 32'h0);
    end
    note("chip resets across a write's crossing done");

    // Run the case again after a last reset, up to the first word of each carrier
    chip_reset(100.0, 1);
    after_release();
    check_id();
    start_case(case_name, PLAIN_CASE);
    if (failed)
      return;
    compare_prefix(first_words());
  endtask

  // ---------------------------------------------------------------------------
  // SPI port and registers

  task automatic test_spi();
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] value;
    int level;
    int edge_cycle;
    int boundary;
    power_on();

    // Reset values
    read_status(status);
    if (status != CLEAR_BUSY)
      fail($sformatf("STATUS %08h right after the chip reset, expected 00000001", status));
    for (int address = 0; address < 128; address++) begin
      bit [31:0] reset_value;
      if (address == STATUS_ADDR)
        continue;
      read(address, data);
      reset_value = reset_of(address);
      if (data !== reset_value)
        fail($sformatf("register 0x%02h resets to %08h, expected %08h", address, data, reset_value));
    end
    note("reset values read");

    // Reserved bits, read-only and unlisted addresses
    for (int address = 0; address < 128; address++) begin
      bit [31:0] previous;
      if (address == STATUS_ADDR || address == FIFO_ADDR)
        continue;
      if (address > SPACING_ADDR + 7 && address != 7'h40 && address != 7'h7F)
        continue;
      read(address, previous);
      value = address == CONTROL_ADDR ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
      write(address, value);
      expect_reg(address, writable(address) ? value & mask_of(address) : previous, "all ones written");
      write(address, 32'h0);
      expect_reg(address, writable(address) ? 32'h0 : previous, "zero written");
      if (writable(address)) begin
        value = $urandom;
        // Keep the datapath held, so that random lane enables and burst settings make no words
        if (address == CONTROL_ADDR)
          value = (value & ~32'h2) | 32'h1;
        write(address, value);
        expect_reg(address, value & mask_of(address), "random value written");
      end
    end
    write(CONTROL_ADDR, 32'h0);
    note("register masks checked");

    // FIFO_DATA ignores writes and an empty FIFO pops nothing
    write(FIFO_ADDR, $urandom);
    fifo_read(3, 0);
    for (int w = 0; w < 3; w++)
      if (host.words[w] != EMPTY_WORD)
        fail($sformatf("empty FIFO slot %0d reads %08h", w, host.words[w]));
    read_status(status);
    if (status[12:8] != 0)
      fail($sformatf("fifo_level %0d after reads of the empty FIFO", status[12:8]));

    // Back-to-back writes, chip select raised right after the last bit
    host.lead_ns = 20.0;
    write(EQ_CTRL_ADDR, 32'h1234_5678);
    write(BURST_CTRL_ADDR, 32'h0310_0814);
    write(BEARING_CTRL_ADDR, 32'h0000_0011, 8);
    write(SPACING_ADDR, 32'h0000_00C0, 24);
    expect_reg(EQ_CTRL_ADDR, 32'h1234_5678, "back-to-back write");
    expect_reg(BURST_CTRL_ADDR, 32'h0310_0814, "back-to-back write");
    expect_reg(BEARING_CTRL_ADDR, 32'h0000_0011, "write with trailing bits");
    expect_reg(SPACING_ADDR, 32'h0000_00C0, "write with trailing bits");

    // A write cut before edge 40 writes nothing
    for (int cut = 0; cut < 4; cut++) begin
      host.stop_edge = cut == 0 ? 39 : $urandom_range(1, 38);
      host.write_reg(EQ_CTRL_ADDR, $urandom);
      expect_reg(EQ_CTRL_ADDR, 32'h1234_5678, $sformatf("write cut after edge %0d", host.edges_done));
    end
    read(ID_ADDR, data, 16);
    host.lead_ns = 25.0;
    note("writes and cut transfers checked");

    // The snapshot holds across a slow read while the memory clear ends
    wait (adc.frame_count >= 1);
    boundary = ((current_cycle() + 2 * SYMBOL_CYCLES) / SYMBOL_CYCLES) * SYMBOL_CYCLES;
    write(CONTROL_ADDR, 32'h1);
    edge_cycle = boundary - SYMBOL_CYCLES / 2;
    wait_until(cycle_time(edge_cycle) - host.edge_offset(40));
    write(CONTROL_ADDR, 32'h0);
    host.stretch_edge = 8;
    host.stretch_ns = 1.5 * CLEAR_CYCLES * clk_period;
    read_status(status);
    if ((status & (CLEAR_BUSY | RUNNING)) != CLEAR_BUSY)
      fail($sformatf("slow STATUS read begun during the memory clear gives %08h", status));
    read_status(status);
    if ((status & (CLEAR_BUSY | RUNNING)) != 0)
      fail($sformatf("STATUS %08h after the memory clear, before the boundary", status));
    add_check(boundary - 340, CLEAR_BUSY | RUNNING, 0, "before the boundary after a one-write datapath reset");
    add_check(boundary + 40, CLEAR_BUSY | RUNNING, RUNNING, "after the boundary");
    serve(cycle_time(boundary + 100), IDLE, 0, 0);
    note("status snapshot and datapath restart checked");

    // Release the datapath half a memory clear before a boundary: the clear still runs there,
    // so the datapath must wait for the boundary after
    boundary += SYMBOL_CYCLES;
    write(CONTROL_ADDR, 32'h1);
    edge_cycle = boundary - CLEAR_CYCLES / 2;
    wait_until(cycle_time(edge_cycle) - host.edge_offset(40));
    write(CONTROL_ADDR, 32'h0);
    add_check(boundary + 40, CLEAR_BUSY | RUNNING, CLEAR_BUSY, "at a boundary during the memory clear");
    add_check(boundary + SYMBOL_CYCLES - 340, CLEAR_BUSY | RUNNING, 0, "before the boundary after the memory clear");
    add_check(boundary + SYMBOL_CYCLES + 40, CLEAR_BUSY | RUNNING, RUNNING, "after the boundary after the memory clear");
    serve(cycle_time(boundary + SYMBOL_CYCLES + 100), IDLE, 0, 0);
    note("late release starts the datapath one boundary later");

    // Overflow: read nothing until 16 words wait, then check the flag, irq and the order kept
    chip_reset(100.0, 1);
    after_release();
    check_id();
    overflow_allowed = 1;
    start_case(case_name, OVERFLOW_CASE);
    if (failed)
      return;
    if (case_words <= 16)
      fail($sformatf("case %s has only %0d words, too few to fill the FIFO", case_name, case_words));
    fill_phase = 1;
    serve_level = 0;
    serve(frame_time(case_end), WATCH, 16, 0);
    if (serve_level < 16)
      fail("the FIFO never filled");
    note("FIFO full, waiting for a word to be dropped");
    serve(frame_time(case_end), IDLE, 0, 1);
    fill_phase = 0;
    if (irq !== 1'b1)
      fail("no overflow interrupt");
    read_status(status);
    if (!status[5] || !status[6] || status[12:8] != 16)
      fail($sformatf("STATUS %08h after the overflow interrupt", status));
    write(STATUS_ADDR, OVERFLOW);
    fifo_read(1, 16);
    write(STATUS_ADDR, OVERFLOW);
    read_status(status);
    if (status[5] || irq !== 1'b0)
      fail($sformatf("STATUS %08h, irq %b after overflow was cleared", status, irq));
    fifo_read(15, 15);
    board.gaps_allowed = 1;
    note("FIFO emptied, reading on");
    serve(frame_time(case_end), READ, board.received + 2, 0);
    if (board.received < 18)
      fail("no word came after the FIFO had been emptied");
    note($sformatf("overflow: %0d words read of %0d, the rest is left unread", board.received, case_words));
  endtask

  function automatic bit writable(input int address);
    return address == CONTROL_ADDR || address == IRQ_CTRL_ADDR || address == EQ_CTRL_ADDR ||
           address == BURST_CTRL_ADDR || address == BEARING_CTRL_ADDR ||
           (address >= FREQ_ADDR && address < FREQ_ADDR + lanes) ||
           (address >= SPACING_ADDR && address < SPACING_ADDR + lanes);
  endfunction

  function automatic bit [31:0] mask_of(input int address);
    case (address)
      CONTROL_ADDR: return 32'h1 | (((32'h1 << lanes) - 1) << 8);
      IRQ_CTRL_ADDR: return 32'h0000_031F;
      EQ_CTRL_ADDR: return 32'hFFFF_FFFF;
      BURST_CTRL_ADDR: return 32'hFFFF_1F1F;
      BEARING_CTRL_ADDR: return 32'h0000_003F;
      default: return address >= SPACING_ADDR ? 32'h0000_00FF : 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit [31:0] reset_of(input int address);
    case (address)
      ID_ADDR: return 32'hC05A_0100 | lanes;
      EQ_CTRL_ADDR: return 32'h8301_0060;
      BURST_CTRL_ADDR: return 32'h045F_0C16;
      BEARING_CTRL_ADDR: return 32'h0000_0008;
      FIFO_ADDR: return EMPTY_WORD;
      default: begin
        if (address >= FREQ_ADDR && address < FREQ_ADDR + lanes)
          return FREQ_RESET[address - FREQ_ADDR];
        if (address >= SPACING_ADDR && address < SPACING_ADDR + lanes)
          return SPACING_RESET[address - SPACING_ADDR];
        return 32'h0;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Memory BIST

  // Count rising edges of adc_bclk over a time, sampling it every nanosecond
  task automatic count_bclk(input real ns, output int edges);
    logic previous;
    edges = 0;
    previous = adc_bclk;
    for (int step = 0; step < int'(ns); step++) begin
      #1.0;
      if (adc_bclk === 1'b1 && previous !== 1'b1)
        edges++;
      previous = adc_bclk;
    end
  endtask

  // Watch adc_bclk over a time and count its changes, and those that fall off a 50 ns grid
  // started by the first change
  task automatic watch_bclk(input real ns, output int changes, output int misplaced, output realtime last);
    realtime first;
    realtime offset;
    realtime latest;
    int seen;
    int off_grid;
    seen = 0;
    off_grid = 0;
    latest = 0.0;
    fork
      #(ns);
      forever begin
        @(adc_bclk);
        if (seen == 0)
          first = $realtime;
        offset = $realtime - first;
        offset = offset - 50.0 * $floor(offset / 50.0 + 0.5);
        if (offset > 1.0 || offset < -1.0)
          off_grid++;
        seen++;
        latest = $realtime;
      end
    join_any
    disable fork;
    changes = seen;
    misplaced = off_grid;
    last = latest;
  endtask

  // Count changes of the flop-driven outputs over a time
  task automatic watch_outputs(input real ns, output int changes);
    int seen;
    seen = 0;
    fork
      #(ns);
      forever begin
        @(adc_bclk or adc_frame or spi_miso or irq);
        seen++;
      end
    join_any
    disable fork;
    changes = seen;
  endtask

  // Test mode: with scan_en low every shift group runs from clk. While shifting, with clk held
  // low and tclk at 80 MHz, every group runs from its own 20 MHz shift clock, so adc_bclk may
  // carry the ADC counter or chain data but changes only on one shift clock, 50 ns apart.
  // Shifting ends after a whole round of the four shift clocks, and the outputs then hold.
  task automatic test_test_mode();
    int edges;
    int changes;
    int misplaced;
    realtime round_start;
    realtime last_change;
    realtime anchor;
    real spacing;
    realtime next_round;
    power_on();
    // The ADC model's clock checks hold for functional mode; they are armed again by the reset
    adc.armed = 0;
    // The retiming flop of scan_en is cleared while test_mode is low, but the simulator applies
    // an asynchronous clear only on a falling edge: from a random start the flop may still hold
    // a 1, so test_mode pulses once first, at a falling clk edge, as the low level would have
    // cleared it in silicon.
    @(negedge clk);
    test_mode = 1'b1;
    #(0.5);
    test_mode = 1'b0;
    #(0.5);
    test_mode = 1'b1;
    #(10.0 * clk_period);
    count_bclk(64.0 * clk_period, edges);
    if (edges < 7 || edges > 9)
      fail($sformatf("%0d adc_bclk edges in 64 clk cycles with test_mode high and scan_en low", edges));
    note($sformatf("test mode, scan_en low: %0d adc_bclk edges in 64 clk cycles", edges));

    @(negedge clk);
    clk_stopped = 1'b1;
    tclk_running = 1'b1;
    scan_en = 1'b1;
    @(posedge tclk);
    round_start = $realtime;
    #(1000.0);
    watch_bclk(3200.0, changes, misplaced, last_change);
    if (misplaced != 0)
      fail($sformatf("%0d of %0d adc_bclk changes in 3.2 us of shift fell off the 50 ns grid of one shift clock", misplaced, changes));
    else
      note($sformatf("shift: %0d adc_bclk changes in 3.2 us, all on one shift clock", changes));

    // Run clk while still shifting: every group mux must keep its shift clock, so adc_bclk
    // stays on the 50 ns grid; a group left on clk would move it every 34.7 ns
    @(negedge clk);
    clk_stopped = 1'b0;
    #(200.0);
    watch_bclk(800.0, changes, misplaced, last_change);
    if (misplaced != 0)
      fail($sformatf("%0d of %0d adc_bclk changes in 0.8 us of shift with clk running fell off the 50 ns grid of one shift clock", misplaced, changes));
    else
      note($sformatf("shift with clk running: %0d adc_bclk changes in 0.8 us, all on one shift clock", changes));
    @(negedge clk);
    clk_stopped = 1'b1;

    // Lower scan_en 1 ns after a pulse of shift_clk2. The first tclk edge was a pulse of
    // shift_clk0, so rounds start every 50 ns from it. The round is picked from the last change
    // of adc_bclk, four rounds on, where the RTL's ADC counter would change it once more.
    anchor = changes > 0 ? last_change : round_start;
    spacing = changes > 0 ? 200.0 : 50.0;
    next_round = anchor + spacing * $ceil(($realtime + 50.0 - anchor) / spacing);
    wait_until(next_round - 17.75);
    scan_en = 1'b0;
    wait_until(next_round - 6.0);
    watch_outputs(300.0, changes);
    if (changes != 0)
      fail($sformatf("adc_bclk, adc_frame, spi_miso or irq changed %0d times in 300 ns after the shift_clk3 pulse that took scan_en low",
                     changes));
    else
      note("shift ended with its round, outputs held");
    tclk_running = 1'b0;
    #(20.0);
    clk_stopped = 1'b0;
    test_mode = 1'b0;
    chip_reset(100.0, 1);
    after_release();
    check_id();
    note("functional mode again after a chip reset");
  endtask

  task automatic test_bist();
    bit [31:0] status;
    realtime started;
    realtime first_length;
    realtime second_length;
    realtime irq_delay;
    power_on();
    wait (adc.frame_count >= SYMBOL_FRAMES + 1);

    // BIST from idle, waited for by interrupt; the start is taken at a falling clk edge, so
    // that a later start at the same phase ends in the same cycle
    write(IRQ_CTRL_ADDR, 32'h0000_0100);
    wait_until(host.ready_at());
    @(negedge clk);
    started = $realtime;
    write(CONTROL_ADDR, 32'h2);
    expect_reg(CONTROL_ADDR, 32'h0, "bist_start reads 0");
    read_status(status);
    if ((status & (CLEAR_BUSY | RUNNING | BIST_BUSY)) != (CLEAR_BUSY | BIST_BUSY))
      fail($sformatf("STATUS %08h while the BIST runs, expected clear_busy and bist_busy", status));
    allow_time(2.0e6);
    wait_irq(started + 2.0e6, "BIST done");
    first_length = $realtime - started;
    irq_delay = irq_rose_at - started;

    // The memory clear follows the end of the BIST as it follows every datapath reset
    read_status(status);
    if ((status & (CLEAR_BUSY | RUNNING | BIST_BUSY | BIST_DONE | BIST_FAIL | IRQ_BIT)) !=
        (CLEAR_BUSY | BIST_DONE | IRQ_BIT) || status[26:16] != 0)
      fail($sformatf("STATUS %08h right after the BIST, expected bist_done, irq and the memory clear", status));
    note($sformatf("BIST done after %0.1f us, STATUS %08h", first_length / 1000.0, status));
    wait_frames(2 * SYMBOL_FRAMES + 3);
    read_status(status);
    if (!status[1])
      fail($sformatf("STATUS %08h: datapath not running after the BIST", status));

    // A new start clears bist_done, and a start while the BIST runs is ignored
    started = $realtime;
    write(CONTROL_ADDR, 32'h2);
    read_status(status);
    if (status[3] || !status[2] || status[6])
      fail($sformatf("STATUS %08h after a BIST start with bist_done set", status));
    wait_until(started + first_length / 2);
    write(CONTROL_ADDR, 32'h2);
    wait_irq(started + 2.0 * first_length, "second BIST done");
    second_length = $realtime - started;
    if (second_length > first_length + 2.0 * read_time(48))
      fail($sformatf("BIST took %0.1f us after a start while running, %0.1f us alone",
                     second_length / 1000.0, first_length / 1000.0));

    // bist_done is cleared by writing 1, and the interrupt falls with it
    write(STATUS_ADDR, BIST_DONE);
    #(10.0 * clk_period);
    if (irq !== 1'b0)
      fail("irq still high after bist_done was cleared");
    read_status(status);
    if (status[3])
      fail($sformatf("STATUS %08h: bist_done not cleared", status));
    write(IRQ_CTRL_ADDR, 32'h0);

    // BIST in mid-pass of a running case, which must go on bit for bit after its restart
    chip_reset(100.0, 1);
    after_release();
    check_id();
    start_case(case_name, BIST_CASE);
    if (failed)
      return;
    if (case_restart == 0)
      fail($sformatf("case %s has no restart frame", case_name));
    compare_prefix(first_words());
    read_status(status);
    if (!status[1])
      fail($sformatf("STATUS %08h: datapath not running after the BIST in mid-pass", status));
    if (!status[3])
      fail($sformatf("STATUS %08h: bist_done not set after the BIST in mid-pass", status));

    // A chip reset clears the BIST results with everything else
    chip_reset(100.0, 1);
    after_release();
    read_status(status);
    if (status[4:3] != 0 || status[26:16] != 0)
      fail($sformatf("STATUS %08h: BIST results not cleared by the chip reset", status));

    // A chip reset in each of the last cycles of a BIST, up to the interrupt's, clears its results
    for (int step = 0; step < 4 && !failed; step++) begin
      realtime reset_at;
      wait_until(host.ready_at());
      @(negedge clk);
      started = $realtime;
      write(CONTROL_ADDR, 32'h2);
      reset_at = started + irq_delay - (real'(step) + 0.5) * clk_period;
      wait_until(reset_at);
      chip_reset(100.0, 1);
      after_release();
      read_status(status);
      if (status != CLEAR_BUSY)
        fail($sformatf("STATUS %08h after a chip reset %0.1f clk cycles before the BIST's interrupt was due, expected 00000001",
                       status, real'(step) + 0.5));
    end
    note("chip resets in the last cycles of a BIST checked");
  endtask

  task automatic wait_irq(input realtime stop_at, input string what);
    while (irq !== 1'b1 && $realtime < stop_at)
      #(200.0);
    if (irq !== 1'b1)
      fail($sformatf("no interrupt for %s by %0.1f us", what, stop_at / 1000.0));
  endtask

endmodule
