module tau_count_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // write side
  input  logic [3:0] write_slot,
  input  logic       write_advance,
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
  logic [15:0] empty;
  logic [4:0]  up_words [16];
  logic [4:0]  total_words [16];

  logic [15:0] busy_next;
  logic [15:0] done_next;
  logic [15:0] cut_next;
  logic [15:0] cut_done_next;
  logic [15:0] empty_next;
  logic [15:0] counts_load;

  // The state of the slot being written is kept a cycle ahead, since the
  // first word of an event depends on it and feeds back into the table. A
  // slot whose read phase ends in this cycle is already free for a new event.
  logic       write_busy;
  logic       write_cut;
  logic [3:0] write_slot_next;
  logic       freed;

  assign write_slot_next = write_slot + 4'(write_advance);
  assign freed           = read_end && read_slot == write_slot;
  assign slot_busy       = write_busy && !(freed && !write_cut);
  assign slot_cut        = write_cut && !freed;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      busy_next[i]     = busy[i];
      done_next[i]     = done[i];
      cut_next[i]      = cut[i];
      cut_done_next[i] = cut_done[i];
      empty_next[i]    = empty[i];
      counts_load[i]   = 1'b0;

      // read phase ends: free the slot, or let the cut event take it as empty
      if (read_end && read_slot == 4'(i)) begin
        if (cut[i]) begin
          done_next[i]     = cut_done[i];
          cut_next[i]      = 1'b0;
          cut_done_next[i] = 1'b0;
          empty_next[i]    = 1'b1;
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
        empty_next[i]  = 1'b0;
        counts_load[i] = 1'b1;
        done_next[i]   = end_done;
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
      busy       <= '0;
      done       <= '0;
      cut        <= '0;
      cut_done   <= '0;
      empty      <= '0;
      write_busy <= 1'b0;
      write_cut  <= 1'b0;
    end else begin
      busy       <= busy_next;
      done       <= done_next;
      cut        <= cut_next;
      cut_done   <= cut_done_next;
      empty      <= empty_next;
      write_busy <= busy_next[write_slot_next];
      write_cut  <= cut_next[write_slot_next];
    end
  end

  // Word counts are written only at an event's end, through one gate a slot.
  // A cut event that takes over a slot reads as empty through its flag
  // instead of clearing the counts.
  for (genvar i = 0; i < 16; i++) begin : g_counts
    logic       counts_clk;
    logic [4:0] up;
    logic [4:0] total;

    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (counts_load[i]),
      .scan_en (scan_en),
      .gclk    (counts_clk)
    );

    always_ff @(posedge counts_clk) begin
      up    <= end_up_words;
      total <= end_total_words;
    end

    assign up_words[i]    = up;
    assign total_words[i] = total;
  end

  // lookahead for the next read phase
  logic next_load;
  logic next_empty;

  assign next_load  = event_end && write_slot == next_slot;
  assign next_empty = empty_next[next_slot];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (write_busy == busy[write_slot] && write_cut == cut[write_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_done <= 1'b0;
    end else begin
      next_done <= done_next[next_slot];
    end
    if (next_load) begin
      next_up_words    <= end_up_words;
      next_total_words <= end_total_words;
    end else if (next_empty) begin
      next_up_words    <= '0;
      next_total_words <= '0;
    end else begin
      next_up_words    <= up_words[next_slot];
      next_total_words <= total_words[next_slot];
    end
  end

endmodule
