// SPI host, mode 0

`timescale 1ns/1ps

module spi_host #(
  parameter int MAX_EDGES = 1024
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  real half_ns;
  real lead_ns;
  real gap_ns;
  real tail_ns;
  realtime released_at;
  realtime selected_at;
  realtime last_edge_at;

  // Per-transfer options, cleared after each transfer
  int stretch_edge;
  real stretch_ns;
  int stop_edge;

  bit tx [0:MAX_EDGES-1];
  bit rx [0:MAX_EDGES-1];
  int edges_done;
  int transfers;

  // Result of the last FIFO read
  bit [31:0] words [0:63];
  int word_count;
  int partial_bits;
  bit [31:0] partial_value;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    half_ns = 25.0;
    lead_ns = 25.0;
    gap_ns = 100.0;
    tail_ns = 0.001;
    released_at = 0;
    selected_at = 0;
    last_edge_at = 0;
    stretch_edge = 0;
    stretch_ns = 0;
    stop_edge = 0;
    edges_done = 0;
    transfers = 0;
    word_count = 0;
    partial_bits = 0;
    partial_value = 0;
  end

  // Duration of a transfer from chip select low to chip select high
  function automatic real duration(input int edges);
    return lead_ns + (2 * edges - 1) * half_ns + tail_ns;
  endfunction

  // Time from chip select low to the rising edge of a given edge
  function automatic real edge_offset(input int edge_number);
    return lead_ns + 2 * (edge_number - 1) * half_ns;
  endfunction

  // Earliest time the next chip select may fall
  function automatic realtime ready_at();
    return released_at + gap_ns;
  endfunction

  // Release the bus at once, for resets and the end of a run
  task automatic release_bus();
    sck = 1'b0;
    mosi = 1'b0;
    if (cs_n !== 1'b1) begin
      cs_n = 1'b1;
      released_at = $realtime;
    end
  endtask

  // Clock one transfer of tx and sample rx before each rising edge
  task automatic transfer(input int edges);
    int last;
    last = (stop_edge > 0 && stop_edge < edges) ? stop_edge : edges;
    if ($realtime < ready_at())
      #(ready_at() - $realtime);
    for (int k = 0; k < MAX_EDGES; k++)
      rx[k] = 1'b0;
    transfers++;
    cs_n = 1'b0;
    selected_at = $realtime;
    mosi = tx[0];
    #(lead_ns);
    for (int k = 1; k <= last; k++) begin
      rx[k-1] = (miso === 1'b1);
      if (miso !== 1'b0 && miso !== 1'b1)
        conversano_tb.fail("spi_miso unknown at a rising spi_sck edge");
      sck = 1'b1;
      last_edge_at = $realtime;
      #(half_ns);
      sck = 1'b0;
      if (k == stretch_edge)
        #(stretch_ns);
      if (k < last) begin
        mosi = tx[k];
        #(half_ns);
      end
    end
    #(tail_ns);
    cs_n = 1'b1;
    mosi = 1'b0;
    released_at = $realtime;
    edges_done = last;
    stretch_edge = 0;
    stop_edge = 0;
  endtask

  task automatic put_byte(input int first, input bit [7:0] value);
    for (int i = 0; i < 8; i++)
      tx[first + i] = value[7 - i];
  endtask

  task automatic put_word(input int first, input bit [31:0] value);
    for (int i = 0; i < 32; i++)
      tx[first + i] = value[31 - i];
  endtask

  function automatic bit [31:0] get_word(input int first);
    bit [31:0] value;
    for (int i = 0; i < 32; i++)
      value[31 - i] = rx[first + i];
    return value;
  endfunction

  // Check that spi_miso stayed low over a range of sampled edges
  task automatic expect_quiet(input int first_edge, input int last_edge, input string what);
    for (int k = first_edge; k <= last_edge && k <= edges_done; k++)
      if (rx[k-1])
        conversano_tb.fail($sformatf("spi_miso high at edge %0d of %s", k, what));
  endtask

  // Write: command on edges 1 to 8, data on 9 to 40, extra edges carry random bits
  task automatic do_write(input bit [6:0] address, input bit [31:0] data, input int extra);
    for (int k = 0; k < MAX_EDGES; k++)
      tx[k] = 1'b0;
    put_byte(0, {1'b0, address});
    put_word(8, data);
    for (int k = 40; k < 40 + extra; k++)
      tx[k] = 1'($urandom);
    transfer(40 + extra);
    expect_quiet(1, 40 + extra, $sformatf("a write to 0x%02h", address));
  endtask

  // Read: command, ignored turnaround byte, 32 data bits, then optional trailing edges
  task automatic do_read(input bit [6:0] address, output bit [31:0] data, input int extra);
    for (int k = 0; k < MAX_EDGES; k++)
      tx[k] = 1'b0;
    put_byte(0, {1'b1, address});
    put_byte(8, 8'($urandom));
    transfer(48 + extra);
    expect_quiet(1, 16, $sformatf("a read of 0x%02h", address));
    if (edges_done >= 48)
      data = get_word(16);
    else
      data = 32'h0;
    if (address != 7'h07)
      expect_quiet(49, 48 + extra, $sformatf("a read of 0x%02h", address));
  endtask

  // Burst read of FIFO_DATA; word w is sampled on edges 17+32w to 48+32w and popped on the last
  task automatic do_fifo(input int count);
    for (int k = 0; k < MAX_EDGES; k++)
      tx[k] = 1'b0;
    put_byte(0, 8'h87);
    put_byte(8, 8'($urandom));
    transfer(16 + 32 * count);
    expect_quiet(1, 16, "a FIFO read");
    word_count = 0;
    partial_bits = 0;
    partial_value = 0;
    for (int w = 0; w < count; w++) begin
      if (edges_done >= 48 + 32 * w) begin
        words[w] = get_word(16 + 32 * w);
        word_count++;
      end else if (edges_done > 16 + 32 * w) begin
        partial_bits = edges_done - 16 - 32 * w;
        partial_value = get_word(16 + 32 * w);
      end
    end
  endtask

  // Requests are carried out by one server process, so that each call site stays small
  typedef enum int {WRITE_REQUEST, READ_REQUEST, FIFO_REQUEST} request_t;
  request_t request;
  bit request_pending = 0;
  bit [6:0] request_address;
  bit [31:0] request_data;
  int request_extra;
  bit [31:0] result;

  always begin
    wait (request_pending);
    case (request)
      WRITE_REQUEST: do_write(request_address, request_data, request_extra);
      READ_REQUEST: begin
        do_read(request_address, result, request_extra);
        if (request_address == 7'h02)
          conversano_tb.check_status(result);
      end
      default: do_fifo(request_extra);
    endcase
    request_pending = 0;
  end

  task automatic post(input request_t kind, input bit [6:0] address, input bit [31:0] data, input int extra);
    request = kind;
    request_address = address;
    request_data = data;
    request_extra = extra;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic write_reg(input bit [6:0] address, input bit [31:0] data, input int extra = 0);
    post(WRITE_REQUEST, address, data, extra);
  endtask

  task automatic read_reg(input bit [6:0] address, output bit [31:0] data, input int extra = 0);
    post(READ_REQUEST, address, 0, extra);
    data = result;
  endtask

  task automatic read_fifo(input int count);
    post(FIFO_REQUEST, 7'h07, 0, count);
  endtask

endmodule
