module tau_count_table (
  input  logic       clk,
  input  logic       rst_n,

  // write side
  input  logic [3:0] write_slot,
  output logic       slot_busy,
  output logic       slot_cut,
  input  logic       event_first,
  input  logic       event_end,
  input  logic [4:0] end_up_words,
  input  logic [4:0] end_total_words,
  input  logic       end_done,
  input  logic       cut_end,
  input  logic       word_end,
  input  logic [3:0] word_end_slot,

  // read side
  input  logic [3:0] read_slot,
  input  logic       read_end,
  input  logic [3:0] next_slot,
  output logic       next_done,
  output logic [4:0] next_up_words,
  output logic [4:0] next_total_words
);

  // slot state
  logic [15:0] busy;
  logic [15:0] done;
  logic [15:0] cut;
  logic [15:0] cut_done;
  logic [4:0]  up_words [16];
  logic [4:0]  total_words [16];

  logic [15:0] busy_next;
  logic [15:0] done_next;
  logic [15:0] cut_next;
  logic [15:0] cut_done_next;
  logic [4:0]  up_next [16];
  logic [4:0]  total_next [16];

  // a slot whose read phase ends in this cycle is already free for a new event
  logic freed;
  assign freed     = read_end && read_slot == write_slot;
  assign slot_busy = busy[write_slot] && !(freed && !cut[write_slot]);
  assign slot_cut  = cut[write_slot] && !freed;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      busy_next[i]     = busy[i];
      done_next[i]     = done[i];
      cut_next[i]      = cut[i];
      cut_done_next[i] = cut_done[i];
      up_next[i]       = up_words[i];
      total_next[i]    = total_words[i];

      // read phase ends: free the slot, or let the cut event take it as empty
      if (read_end && read_slot == 4'(i)) begin
        if (cut[i]) begin
          done_next[i]     = cut_done[i];
          cut_next[i]      = 1'b0;
          cut_done_next[i] = 1'b0;
          up_next[i]       = '0;
          total_next[i]    = '0;
        end else begin
          busy_next[i] = 1'b0;
          done_next[i] = 1'b0;
        end
      end

      // first word: take the slot or queue a cut event behind it
      if (event_first && write_slot == 4'(i)) begin
        if (!busy_next[i]) begin
          busy_next[i] = 1'b1;
          done_next[i] = 1'b0;
        end else if (!cut_next[i]) begin
          cut_next[i]      = 1'b1;
          cut_done_next[i] = 1'b0;
        end
      end

      // last word
      if (event_end && write_slot == 4'(i)) begin
        up_next[i]    = end_up_words;
        total_next[i] = end_total_words;
        done_next[i]  = end_done;
      end
      if (cut_end && write_slot == 4'(i)) begin
        if (cut_next[i]) begin
          cut_done_next[i] = 1'b1;
        end else begin
          done_next[i] = 1'b1;
        end
      end

      // the event's last word has left the write queue
      if (word_end && word_end_slot == 4'(i)) begin
        done_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= '0;
      done     <= '0;
      cut      <= '0;
      cut_done <= '0;
    end else begin
      busy     <= busy_next;
      done     <= done_next;
      cut      <= cut_next;
      cut_done <= cut_done_next;
    end
  end

  always_ff @(posedge clk) begin
    up_words    <= up_next;
    total_words <= total_next;
  end

  // lookahead for the next read phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_done <= 1'b0;
    end else begin
      next_done <= done_next[next_slot];
    end
    next_up_words    <= up_next[next_slot];
    next_total_words <= total_next[next_slot];
  end

endmodule
