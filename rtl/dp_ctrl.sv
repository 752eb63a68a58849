// Datapath reset, memory clear and start

module dp_ctrl #(
  parameter int NUM_LANES = 4,
  parameter int RESET_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dp_rst_n,
  input  logic                    dp_reset,
  input  logic                    bist_busy,
  input  logic [12:0]             cycle,
  input  logic [NUM_LANES-1:0]    lane_en,
  output logic [RESET_COPIES-1:0] dp_rst_func_n,
  output logic                    clear_busy,
  output logic [8:0]              clear_addr,
  output logic [NUM_LANES-1:0]    lane_clear_busy,
  output logic [9*NUM_LANES-1:0]  lane_clear_addr,
  output logic                    clearing,
  output logic                    running,
  output logic [19:0]             symbol_number,
  output logic [NUM_LANES-1:0]    lane_active,
  input  logic                    scan_shift
);

  localparam logic [12:0] BEFORE_LAST_CYCLE = 13'd4606;

  logic                 clear_done;
  logic                 clear_last;
  logic                 clear_busy_next;
  logic                 clear_addr_enable;
  logic                 clear_addr_clk;
  logic                 lane_clear_addr_clk;
  logic                 boundary_next;
  logic                 running_next;
  logic                 symbol_number_enable;
  logic                 symbol_number_clk;

  // Hold the datapath while dp_reset is set or the BIST runs, with one copy of the reset for
  // each unit's tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_func_n <= '0;
    end else begin
      dp_rst_func_n <= {RESET_COPIES{~(dp_reset | bist_busy)}};
    end
  end

  // Clear all 512 words, starting one cycle after the release
  assign clear_last = clear_busy & (clear_addr == 9'd511);
  assign clear_busy_next = clear_busy ? ~clear_last : ~clear_done;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      clear_busy <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_busy <= clear_busy_next;
      clear_done <= clear_done | clear_last;
    end
  end

  // Step the address while the clear runs
  assign clear_addr_enable = clear_busy;

  clock_gate u_gate_clear_addr (
    .clk         (clk),
    .enable      (clear_addr_enable),
    .test_enable (scan_shift),
    .gated_clk   (clear_addr_clk)
  );

  always_ff @(posedge clear_addr_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 9'd1;
    end
  end

  // Give each lane its own copy of the clear, placed beside its memories, since one
  // register cannot drive all nine memories' address and enable registers in a cycle
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane_clear_busy <= '0;
    end else begin
      lane_clear_busy <= {NUM_LANES{clear_busy_next}};
    end
  end

  // Gate the copies apart from clear_addr, which sits far from them. They equal clear_addr in
  // every cycle, so they take its enable.
  clock_gate u_gate_lane_clear_addr (
    .clk         (clk),
    .enable      (clear_addr_enable),
    .test_enable (scan_shift),
    .gated_clk   (lane_clear_addr_clk)
  );

  always_ff @(posedge lane_clear_addr_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane_clear_addr <= '0;
    end else begin
      lane_clear_addr <= {NUM_LANES{clear_addr + 9'd1}};
    end
  end

  assign clearing = ~clear_done;

  // Start at the first symbol boundary with the clear done. The last cycle of a symbol is
  // decoded a cycle ahead.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      boundary_next <= 1'b0;
    end else begin
      boundary_next <= cycle == BEFORE_LAST_CYCLE;
    end
  end

  assign running_next = running | (boundary_next & (clear_done | clear_last));

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      running <= 1'b0;
      lane_active <= '0;
    end else begin
      running <= running_next;
      if (boundary_next) begin
        lane_active <= lane_en & {NUM_LANES{running_next}};
      end
    end
  end

  // Count symbols
  assign symbol_number_enable = running & boundary_next;

  clock_gate u_gate_symbol_number (
    .clk         (clk),
    .enable      (symbol_number_enable),
    .test_enable (scan_shift),
    .gated_clk   (symbol_number_clk)
  );

  always_ff @(posedge symbol_number_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      symbol_number <= '0;
    end else begin
      symbol_number <= symbol_number + 20'd1;
    end
  end

endmodule
