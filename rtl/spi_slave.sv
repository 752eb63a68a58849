// SPI slave

module spi_slave (
  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        rst_n,
  input  logic        armed,
  output logic        session_rst_func_n,
  input  logic        session_rst_n,
  output logic [6:0]  read_addr,
  input  logic [31:0] read_data,
  output logic [6:0]  hold_addr,
  output logic [31:0] hold_data,
  output logic        hold_toggle,
  output logic        fifo_pop,
  output logic        fifo_ahead,
  input  logic [31:0] fifo_rdata,
  input  logic        fifo_empty
);

  localparam logic [6:0] FIFO_ADDR = 7'h07;
  localparam logic [31:0] EMPTY_WORD = 32'h7FFF_FFFF;

  logic [5:0]  count;
  logic [7:0]  command;
  logic [31:0] shifter;
  logic        pending;
  logic        is_read;
  logic        is_fifo;
  logic        burst;
  logic        load;
  logic        commit;
  logic [31:0] word;

  // Leave the transaction reset when spi_cs_n falls, once the main domain has armed the port
  assign session_rst_func_n = armed & ~cs_n;

  // Decode the command
  assign is_read = command[7];
  assign is_fifo = command[6:0] == FIFO_ADDR;
  assign burst = is_read & is_fifo;
  assign read_addr = command[6:0];

  // Launch bit 31 on edge 16, and for a burst the next word on every 32nd edge after
  assign load = is_read & ((count == 6'd15) | (is_fifo & (count == 6'd47)));
  assign commit = ~is_read & (count == 6'd39);
  assign fifo_pop = burst & (count == 6'd47) & pending;
  assign fifo_ahead = pending;

  always_comb begin
    if (!is_fifo) begin
      word = read_data;
    end else if (fifo_empty) begin
      word = EMPTY_WORD;
    end else begin
      word = fifo_rdata;
    end
  end

  // Count edges
  always_ff @(posedge sck or negedge session_rst_n) begin
    if (!session_rst_n) begin
      count <= '0;
    end else if (count != 6'd47) begin
      count <= count + 6'd1;
    end else if (burst) begin
      count <= 6'd16;
    end
  end

  // Shift in the command
  always_ff @(posedge sck or negedge session_rst_n) begin
    if (!session_rst_n) begin
      command <= '0;
    end else if (count < 6'd8) begin
      command <= {command[6:0], mosi};
    end
  end

  // Shift write data in and read data out
  always_ff @(posedge sck or negedge session_rst_n) begin
    if (!session_rst_n) begin
      shifter <= '0;
      miso <= 1'b0;
    end else if (load) begin
      shifter <= {word[30:0], 1'b0};
      miso <= word[31];
    end else if (is_read) begin
      shifter <= {shifter[30:0], 1'b0};
      miso <= shifter[31];
    end else if (count >= 6'd8 && count < 6'd39) begin
      shifter <= {shifter[30:0], mosi};
    end
  end

  // Track a FIFO word sent but not yet popped
  always_ff @(posedge sck or negedge session_rst_n) begin
    if (!session_rst_n) begin
      pending <= 1'b0;
    end else if (load) begin
      pending <= is_fifo & ~fifo_empty;
    end
  end

  // Hold the write for the main clock domain; only the chip reset clears it
  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      hold_addr <= '0;
      hold_data <= '0;
      hold_toggle <= 1'b0;
    end else if (commit) begin
      hold_addr <= command[6:0];
      hold_data <= {shifter[30:0], mosi};
      hold_toggle <= ~hold_toggle;
    end
  end

endmodule
