// Result FIFO

module result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] wdata,
  output logic        full,
  output logic [4:0]  level,
  input  logic        sck,
  input  logic        rd_rst_n,
  input  logic        pop,
  input  logic        ahead,
  output logic [31:0] rdata,
  output logic        empty,
  input  logic        scan_shift
);

  logic [31:0] words [16];
  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_bin_sync;
  logic [4:0]  write_bin_next;
  logic        accept;
  logic        write_pointer_enable;
  logic        write_pointer_clk;
  logic [4:0]  read_bin;
  logic [4:0]  read_gray;
  logic [4:0]  read_bin_next;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_bin_sync;
  logic [4:0]  read_address;

  // Write side

  // Compare full on the Gray pointers, where a pointer 16 words ahead differs in the two top
  // bits only. This needs no conversion and keeps the enables of the word gates shallow.
  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign accept = push & ~full;
  assign write_bin_next = write_bin + 5'd1;

  // Give each word a register of its own, so that the words form no memory with sixteen
  // write clocks
  for (genvar index = 0; index < 16; index++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word;

    assign word_enable = accept & (write_bin[3:0] == 4'(index));

    clock_gate u_gate_word (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_shift),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wdata;
    end

    assign words[index] = word;
  end

  // Open the pointer's gate in reset too, since the simulator applies the reset only on an
  // edge and the synchronized reset can start low without one.
  assign write_pointer_enable = ~rst_n | accept;

  clock_gate u_gate_write_pointer (
    .clk         (clk),
    .enable      (write_pointer_enable),
    .test_enable (scan_shift),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Bring the read pointer over and count the unread words
  sync_2ff #(
    .WIDTH (5)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_bin
    assign read_bin_sync[bit_index] = ^read_gray_sync[4:bit_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= write_bin - read_bin_sync;
    end
  end

  // Read side
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge sck or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Bring the write pointer over
  sync_2ff #(
    .WIDTH (5)
  ) u_write_sync (
    .clk   (sck),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_bin
    assign write_bin_sync[bit_index] = ^write_gray_sync[4:bit_index];
  end

  // Address the loaded word's successor while a burst read holds one
  assign read_address = read_bin + {4'd0, ahead};
  assign empty = read_address == write_bin_sync;
  assign rdata = words[read_address[3:0]];

endmodule
