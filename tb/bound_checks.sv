// Memory clear and clock gate checks

`timescale 1ns/1ps

module chip_watch;

  localparam bit [6:0] CONTROL_ADDR = 7'h01;
  localparam bit [6:0] STATUS_ADDR = 7'h02;
  localparam bit [6:0] PERF_ADDR = 7'h0F;

  // Edges of clk from the fall of spi_cs_n to the peek. The status copy is taken on the third
  // edge and the last clear write lands a few edges after the clear ends, so the peek waits
  // until both are over.
  localparam int PEEK_EDGES = 8;

  bit after_reset = 0;
  bit pending = 0;
  int sweeps = 0;
  int perf_reads = 0;

  // Transaction seen on the pins
  int transaction = 0;
  int edge_count;
  bit [39:0] host_bits;
  bit [31:0] chip_word;
  bit reset_inside;

  // Memories' answers to one peek
  int peek_serial = 0;
  int peek_done = -1;
  int memories_seen;
  int words_seen;
  int words_set;
  int words_unknown;
  string first_bad;

  // Arm the clock gate checks from the first clk edge after the first chip reset
  initial begin
    wait (conversano_tb.rst_n === 1'b0);
    @(posedge conversano_tb.rst_n);
    @(posedge conversano_tb.clk);
    after_reset = 1;
  end

  always @(negedge conversano_tb.rst_n) begin
    pending = 1;
    reset_inside = 1;
  end

  // Time the shift from the pins. The retimed scan enable follows scan_en within one round of
  // the four shift clocks (50 ns), so every gate must be open 100 ns after scan_en rises.
  bit shift_pins = 0;
  realtime shift_since = -1.0;

  always @(conversano_tb.scan_en or conversano_tb.test_mode)
    if ((conversano_tb.scan_en === 1'b1 && conversano_tb.test_mode === 1'b1) != shift_pins) begin
      shift_pins = !shift_pins;
      shift_since = shift_pins ? $realtime : -1.0;
    end

  function automatic bit shifting();
    return shift_since >= 0.0 && $realtime - shift_since >= 100.0;
  endfunction

  // Follow every transaction of the host
  always @(negedge conversano_tb.spi_cs_n) begin
    transaction++;
    edge_count = 0;
    host_bits = '0;
    chip_word = '0;
    reset_inside = conversano_tb.rst_n !== 1'b1;
    if (pending)
      fork
        peek(transaction);
      join_none
  end

  always @(posedge conversano_tb.spi_sck)
    if (conversano_tb.spi_cs_n === 1'b0) begin
      edge_count++;
      if (edge_count <= 40)
        host_bits = {host_bits[38:0], conversano_tb.spi_mosi === 1'b1};
      if (edge_count == 8 && host_bits[7:0] == {1'b1, PERF_ADDR})
        perf_reads++;
    end

  // Take spi_miso in the middle of each bit, away from the edge that launches it
  always @(negedge conversano_tb.spi_sck)
    if (conversano_tb.spi_cs_n === 1'b0 && edge_count >= 16 && edge_count <= 47)
      chip_word = {chip_word[30:0], conversano_tb.spi_miso === 1'b1};

  always @(posedge conversano_tb.spi_cs_n)
    if (!reset_inside)
      judge();

  // Peek all memories after the status copy of this transaction has been taken
  task automatic peek(input int serial);
    repeat (PEEK_EDGES) @(posedge conversano_tb.clk);
    #1.0;
    if (transaction != serial || conversano_tb.spi_cs_n !== 1'b0)
      return;
    memories_seen = 0;
    words_seen = 0;
    words_set = 0;
    words_unknown = 0;
    first_bad = "";
    peek_serial++;
    #0.001;
    peek_done = serial;
  endtask

  function automatic void report(input int words, input int set, input int unknown, input string bad);
    memories_seen++;
    words_seen += words;
    words_set += set;
    words_unknown += unknown;
    if (first_bad == "" && bad != "")
      first_bad = bad;
  endfunction

  // A read of STATUS with the clear over and the datapath not yet started judges the last peek
  task automatic judge();
    bit is_read;
    bit [6:0] address;
    int expected;
    if (edge_count < 40)
      return;
    is_read = host_bits[39];
    address = host_bits[38:32];

    // Take a write of dp_reset or bist_start as a reset to come
    if (!is_read && address == CONTROL_ADDR && host_bits[1:0] != 2'b00) begin
      pending = 1;
      return;
    end
    if (!is_read || address != STATUS_ADDR || edge_count < 48)
      return;
    if (chip_word[0] || chip_word[2]) begin
      pending = 1;
      return;
    end
    if (!pending || chip_word[1] || peek_done != transaction)
      return;

    expected = 2 * conversano_tb.lanes + 1;
    sweeps++;
    pending = 0;
    if (memories_seen != expected)
      conversano_tb.fail($sformatf("memory clear check: %0d memories answered the peek, expected %0d",
                                   memories_seen, expected));
    else if (words_set != 0 || words_unknown != 0)
      conversano_tb.fail($sformatf("memory clear over (STATUS %08h), but %0d words nonzero and %0d unknown, first %s",
                                   chip_word, words_set, words_unknown, first_bad));
    else
      conversano_tb.note($sformatf("memory clear check %0d: all %0d words of %0d memories are 0 (STATUS %08h)",
                                   sweeps, words_seen, memories_seen, chip_word));
  endtask

endmodule

module memory_peek #(
  parameter int WORDS = 512
);

  string memory_path;

  initial
    memory_path = $sformatf("%m");

  // Count the words that are not 0 in the kit model's storage
  always @(conversano_tb.watch.peek_serial) begin
    int set;
    int unknown;
    string bad;
    set = 0;
    unknown = 0;
    bad = "";
    for (int address = 0; address < WORDS; address++) begin
      logic [31:0] value;
      value = i_SRAM_1P_behavioral_bm_bist.memory[address];
      if ($isunknown(value))
        unknown++;
      else if (value != 32'h0)
        set++;
      else
        continue;
      if (bad == "")
        bad = $sformatf("%s word %0d = %h", memory_path, address, value);
    end
    conversano_tb.watch.report(WORDS, set, unknown, bad);
  end

endmodule

module clock_gate_check (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);

  // Name the cell rather than this check inside it
  string cell_path;

  initial begin
    cell_path = $sformatf("%m");
    for (int i = cell_path.len() - 1; i > 0; i--)
      if (cell_path[i] == ".") begin
        cell_path = cell_path.substr(0, i - 1);
        break;
      end
  end

  // Report an unknown enable once the chip reset has acted, and a gate shut while the chains shift
  always @(posedge CLK)
    if (conversano_tb.watch.after_reset) begin
      if ($isunknown(GATE) || $isunknown(SCE))
        conversano_tb.fail($sformatf("clock gate %s: GATE %b, SCE %b at a rising CLK edge", cell_path, GATE, SCE));
      else if (SCE !== 1'b1 && conversano_tb.watch.shifting())
        conversano_tb.fail($sformatf("clock gate %s: SCE low while the chains shift", cell_path));
    end

  // Check that the gate passes every clock edge while the chains shift
  always @(posedge SCE)
    while (SCE === 1'b1) begin
      @(CLK);
      #0.001;
      if (SCE === 1'b1 && conversano_tb.watch.after_reset && GCLK !== CLK)
        conversano_tb.fail($sformatf("clock gate %s: GCLK %b, CLK %b with SCE high", cell_path, GCLK, CLK));
    end

  // Count the rising clk edges with GATE high, for +gate_duty only. The count ends when the host
  // begins its first read of PERF, which comes last in the workload run. The end of the run
  // itself is too late, because the bench prints its verdict in the same time step.
  int edges = 0;
  int high = 0;

  initial
    if ($test$plusargs("gate_duty")) begin
      wait (conversano_tb.watch.after_reset);
      fork
        forever @(posedge conversano_tb.clk) begin
          edges++;
          if (GATE === 1'b1)
            high++;
        end
      join_none
      @(conversano_tb.watch.perf_reads);
      $display("GATE_DUTY %s %0d %0d %0.3f", cell_path, high, edges,
               edges > 0 ? 100.0 * real'(high) / real'(edges) : 0.0);
    end

endmodule

bind conversano_tb chip_watch watch ();
bind RM_IHPSG13_1P_512x32_c2_bm_bist memory_peek #(.WORDS(512)) clear_peek ();
bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_peek #(.WORDS(256)) clear_peek ();
bind sg13g2_slgcp_1 clock_gate_check gate_check (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
