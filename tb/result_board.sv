// Result word scoreboard

`timescale 1ns/1ps

module result_board;

  localparam bit [31:0] EMPTY_WORD = 32'h7FFF_FFFF;

  int unsigned pending [0:7][$];
  int lanes;
  int received;
  int received_by_carrier [0:7];
  int skipped [0:7];

  // Overflow mode lets each carrier lose one run of words, the ones that met a full FIFO
  bit gaps_allowed;
  bit gap_used [0:7];

  initial
    clear(4);

  task automatic clear(input int lane_count);
    lanes = lane_count;
    received = 0;
    gaps_allowed = 0;
    for (int c = 0; c < 8; c++) begin
      pending[c].delete();
      received_by_carrier[c] = 0;
      skipped[c] = 0;
      gap_used[c] = 0;
    end
  endtask

  task automatic expect_word(input bit [31:0] word);
    pending[word[30:28]].push_back(word);
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int c = 0; c < 8; c++)
      total += pending[c].size();
    return total;
  endfunction

  function automatic string describe(input bit [31:0] word);
    if (word == EMPTY_WORD)
      return "empty";
    if (word[31])
      return $sformatf("%08h payload carrier %0d decisions %07h", word, word[30:28], word[27:0]);
    case (word[27:26])
      2'b00: return $sformatf("%08h start carrier %0d count %0d parity %0d symbol %0d",
                              word, word[30:28], word[25:21], word[20], word[19:0]);
      2'b01: return $sformatf("%08h bearing carrier %0d valid %0d azimuth %0d elevation %0d magnitude %0d",
                              word, word[30:28], word[25], word[24:15], word[14:7], word[6:0]);
      default: return $sformatf("%08h unknown kind %0d carrier %0d", word, word[27:26], word[30:28]);
    endcase
  endfunction

  // Match one word read from the FIFO against its carrier's next expected word
  task automatic accept(input bit [31:0] word);
    int c;
    int at;
    if (word == EMPTY_WORD)
      return;
    c = word[30:28];
    received++;
    if (c >= lanes) begin
      conversano_tb.fail($sformatf("word for carrier %0d, which does not exist: %s", c, describe(word)));
      return;
    end
    received_by_carrier[c]++;
    if (pending[c].size() == 0) begin
      conversano_tb.fail($sformatf("extra word %s", describe(word)));
      return;
    end
    if (pending[c][0] == word) begin
      void'(pending[c].pop_front());
      conversano_tb.note($sformatf("word %0d ok: %s", received, describe(word)));
      return;
    end
    if (gaps_allowed && !gap_used[c]) begin
      at = -1;
      for (int i = 1; i < pending[c].size() && at < 0; i++)
        if (pending[c][i] == word)
          at = i;
      if (at > 0) begin
        gap_used[c] = 1;
        skipped[c] = at;
        conversano_tb.note($sformatf("carrier %0d lost %0d words to the full FIFO", c, at));
        for (int i = 0; i <= at; i++)
          void'(pending[c].pop_front());
        conversano_tb.note($sformatf("word %0d ok: %s", received, describe(word)));
        return;
      end
    end
    conversano_tb.fail($sformatf("carrier %0d word %0d is %s, expected %s", c, received_by_carrier[c],
                                 describe(word), describe(pending[c][0])));
  endtask

  // Report what is still missing at the end of a case
  task automatic finish(input bit trailing_gap_allowed);
    for (int c = 0; c < lanes; c++) begin
      if (pending[c].size() > 0) begin
        if (trailing_gap_allowed && gaps_allowed && !gap_used[c]) begin
          conversano_tb.note($sformatf("carrier %0d lost its last %0d words to the full FIFO", c, pending[c].size()));
          pending[c].delete();
        end else begin
          conversano_tb.fail($sformatf("carrier %0d is missing %0d words, the next is %s", c,
                                       pending[c].size(), describe(pending[c][0])));
          return;
        end
      end
    end
  endtask

endmodule
