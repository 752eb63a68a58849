// Datapath restart checks

`timescale 1ns/1ps

module restart_watch;

  bit armed = 0;
  int perf_starts = 0;
  int perf_restarts = 0;
  int perf_samples = 0;

  initial begin
    wait (conversano_tb.rst_n === 1'b0);
    @(posedge conversano_tb.rst_n);
    @(posedge conversano_tb.clk);
    armed = 1;
  end

  task automatic perf_window(input bit restart, input int cycles, input realtime started);
    perf_starts++;
    if (restart) begin
      perf_restarts++;
      conversano_tb.note($sformatf("PERF restart check %0d: maxima 0 for the %0d cycles from the start at %0.3f us to the first symbol end",
                                   perf_restarts, cycles, started / 1000.0));
    end
  endtask

endmodule

// Observe symbol_max and loop_max, the bank behind PERF, at falling clk edges from each start to
// the first symbol end
module perf_restart_check (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_shift,
  input wire        running,
  input wire        lane_done,
  input wire        loop_done,
  input wire [10:0] symbol_max,
  input wire [3:0]  loop_max
);

  bit was_running = 0;
  bit window = 0;
  bit restart;
  bit bank_used = 0;
  int cycles;
  realtime started;

  // Forget the bank's history at a chip reset, which clears it
  always @(negedge rst_n) begin
    window = 0;
    bank_used = 0;
    was_running = 0;
  end

  // Drop a window that a shift cuts, but follow running through it, so that its end is no start
  always @(negedge clk)
    if (!conversano_tb.restart.armed || rst_n !== 1'b1) begin
      window = 0;
      was_running = 0;
    end else if (scan_shift === 1'b1) begin
      window = 0;
      was_running = running === 1'b1;
    end else begin
      if (running !== 1'b1) begin
        window = 0;
      end else if (!was_running) begin
        window = 1;
        restart = bank_used;
        cycles = 0;
        started = $realtime;
      end

      if (window) begin
        conversano_tb.restart.perf_samples++;
        if (symbol_max !== 11'd0 || loop_max !== 4'd0) begin
          conversano_tb.fail($sformatf("PERF maxima not cleared at a datapath %s: symbol_max %0d, loop_max %0d at %0.3f us, cycle %0d after the start at %0.3f us, before any lane ended a symbol",
                                       restart ? "restart" : "start", symbol_max, loop_max, $realtime / 1000.0,
                                       cycles, started / 1000.0));
          window = 0;
        end else if (lane_done === 1'b1 || loop_done === 1'b1) begin
          conversano_tb.restart.perf_window(restart, cycles + 1, started);
          window = 0;
        end
        cycles++;
      end

      if (symbol_max !== 11'd0 || loop_max !== 4'd0)
        bank_used = 1;
      was_running = running === 1'b1;
    end

endmodule

// The regs module exists only in the RTL's hierarchy, so netlists and flattened RTL go without this check
bind conversano_tb restart_watch restart ();
bind regs perf_restart_check perf_restart (.clk(clk), .rst_n(rst_n), .scan_shift(scan_shift), .running(running),
                                           .lane_done(lane_done), .loop_done(loop_done), .symbol_max(symbol_max),
                                           .loop_max(loop_max));
