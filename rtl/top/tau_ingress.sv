module tau_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rgn_valid,
  input  logic         rgn_last,
  input  logic [37:0]  rgn_data,

  input  logic         phase_start,
  output logic         event_ready,
  output logic         queue_high,

  output logic [127:0] read_data,
  output logic         read_word,
  output logic         read_valid,
  output logic         read_first,

  output logic         cut_event_pulse,
  output logic         cut_candidate_pulse
);

  // port registers
  logic        port_valid;
  logic        port_last;
  logic [37:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= rgn_valid;
    port_last  <= rgn_last;
    port_data  <= rgn_data;
  end

  // The word register lines the stream up with the pipelined reset, so that
  // a word is dropped exactly when rst_n was low in its cycle at the port.
  logic        word_valid;
  logic        word_last;
  logic        word_stored;
  logic        word_charged;
  logic [37:0] word_data;

  always_ff @(posedge clk) begin
    word_valid   <= port_valid;
    word_last    <= port_last;
    word_stored  <= port_data[13:0] != 14'd0;
    word_charged <= port_data[36:34] == 3'd1;
    word_data    <= port_data;
  end

  // event state
  logic        in_event;
  logic        event_cut;
  logic        event_lost;
  logic [3:0]  write_slot;
  logic [5:0]  stored_count;
  logic [4:0]  charged_words;
  logic [4:0]  other_words;
  logic        charged_half_valid;
  logic        other_half_valid;
  logic [37:0] charged_half;
  logic [37:0] other_half;

  logic slot_busy;
  logic slot_cut;

  logic accept;
  logic first;
  logic cut_now;
  logic drop;
  logic keep;
  logic store;
  logic overflow;
  logic store_charged;
  logic store_other;
  logic charged_pair;
  logic other_pair;
  logic event_end;
  logic stored_end;
  logic charged_odd;
  logic other_odd;
  logic shared;

  assign accept        = word_valid;
  assign first         = accept && !in_event;
  assign cut_now       = first ? slot_busy && !slot_cut : event_cut;
  assign drop          = first ? slot_busy : (event_cut || event_lost);
  assign keep          = accept && !drop && word_stored;
  assign store         = keep && !stored_count[5];
  assign overflow      = keep && stored_count[5];
  assign store_charged = store && word_charged;
  assign store_other   = store && !word_charged;
  assign charged_pair  = store_charged && charged_half_valid;
  assign other_pair    = store_other && other_half_valid;
  assign event_end     = accept && word_last;
  assign stored_end    = event_end && !drop;
  assign charged_odd   = charged_half_valid ^ store_charged;
  assign other_odd     = other_half_valid ^ store_other;
  assign shared        = stored_end && (charged_odd || other_odd);

  // words of this cycle
  logic [4:0]  charged_words_next;
  logic [4:0]  other_words_next;
  logic [4:0]  up_words;
  logic [4:0]  total_words;
  logic [37:0] pair_low;
  logic [7:0]  pair_address;
  logic [37:0] shared_low;
  logic [37:0] shared_high;
  logic [83:0] pair_entry;
  logic [83:0] shared_entry;
  logic        pair;

  assign pair               = charged_pair || other_pair;
  assign charged_words_next = charged_words + 5'(charged_pair);
  assign other_words_next   = other_words + 5'(other_pair);

  // The last word of an event adds at most two words to the counted ones. The
  // three sums come from registers and the late pair and odd flags only pick
  // one, because the sums reach the count table in the same cycle.
  logic [4:0] stored_words;
  logic [1:0] up_added;
  logic [1:0] total_added;

  assign stored_words = charged_words + other_words;
  assign up_added     = 2'(charged_pair) + 2'(charged_odd || other_odd);
  assign total_added  = 2'(pair) + 2'(charged_odd || other_odd);

  always_comb begin
    case (up_added)
      2'd0:    up_words = charged_words;
      2'd1:    up_words = charged_words + 5'd1;
      default: up_words = charged_words + 5'd2;
    endcase
    case (total_added)
      2'd0:    total_words = stored_words;
      2'd1:    total_words = stored_words + 5'd1;
      default: total_words = stored_words + 5'd2;
    endcase
  end

  assign pair_low     = charged_pair ? charged_half : other_half;
  assign pair_address = charged_pair ? {write_slot, charged_words[3:0]}
                                     : {write_slot, 4'd15 - other_words[3:0]};
  assign pair_entry   = {pair_address, word_data, pair_low};

  assign shared_low   = !charged_odd ? 38'd0 : charged_half_valid ? charged_half : word_data;
  assign shared_high  = !other_odd ? 38'd0 : other_half_valid ? other_half : word_data;
  assign shared_entry = {write_slot, charged_words_next[3:0], shared_high, shared_low};

  // write queue
  logic        queue_nonempty;
  logic        queue_settled;
  logic [83:0] head_entry;
  logic        head_end;
  logic        write_now;
  logic        read_now;
  logic        end_done;
  logic        mark_end;

  // An event that ends without a word in this cycle has its last word in the
  // queue already, unless the queue drains now, so that word is marked. The
  // test for an event without words reads the counters and not total_words,
  // to keep the adder out of the loop through the count table.
  assign end_done = !pair && !shared
                    && ((charged_words == 5'd0 && other_words == 5'd0) || queue_settled);
  assign mark_end = stored_end && !pair && !shared && !end_done;

  tau_write_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_entry   (pair_entry),
    .shared_entry (shared_entry),
    .first_pair   (pair),
    .push_first   (pair || shared),
    .first_end    (stored_end && !(pair && shared)),
    .push_second  (pair && shared),
    .second_end   (1'b1),
    .mark_end     (mark_end),
    .pop          (write_now),
    .nonempty     (queue_nonempty),
    .settled      (queue_settled),
    .high         (queue_high),
    .head_entry   (head_entry),
    .head_end     (head_end)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_event            <= 1'b0;
      event_cut           <= 1'b0;
      event_lost          <= 1'b0;
      write_slot          <= '0;
      stored_count        <= '0;
      charged_words       <= '0;
      other_words         <= '0;
      charged_half_valid  <= 1'b0;
      other_half_valid    <= 1'b0;
      cut_event_pulse     <= 1'b0;
      cut_candidate_pulse <= 1'b0;
    end else begin
      if (first) begin
        event_cut  <= slot_busy && !slot_cut;
        event_lost <= slot_busy && slot_cut;
      end

      if (event_end) begin
        in_event           <= 1'b0;
        write_slot         <= write_slot + 4'd1;
        stored_count       <= '0;
        charged_words      <= '0;
        other_words        <= '0;
        charged_half_valid <= 1'b0;
        other_half_valid   <= 1'b0;
      end else begin
        if (first) begin
          in_event <= 1'b1;
        end
        stored_count       <= stored_count + 6'(store);
        charged_words      <= charged_words_next;
        other_words        <= other_words_next;
        charged_half_valid <= charged_odd;
        other_half_valid   <= other_odd;
      end

      cut_event_pulse     <= first && slot_busy;
      cut_candidate_pulse <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (store_charged && !charged_half_valid) begin
      charged_half <= word_data;
    end
    if (store_other && !other_half_valid) begin
      other_half <= word_data;
    end
  end

  // read phase
  logic       phase_go;
  logic       phase_on;
  logic [4:0] phase_count;
  logic       phase_end;
  logic       read_cycle;
  logic [3:0] read_slot;
  logic [3:0] lookup_slot;
  logic [3:0] read_pointer;
  logic [4:0] up_left;
  logic [4:0] words_left;
  logic [4:0] next_up_words;
  logic [4:0] next_total_words;

  assign phase_end  = phase_on && phase_count == 5'd23;
  assign read_cycle = phase_go || (phase_on && !phase_count[0]);
  assign read_now   = read_cycle && words_left != 5'd0;
  assign write_now  = queue_nonempty && !read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_go    <= 1'b0;
      phase_on    <= 1'b0;
      phase_count <= '0;
      read_slot   <= '0;
      lookup_slot <= '0;
      read_word   <= 1'b0;
      read_valid  <= 1'b0;
      read_first  <= 1'b0;
    end else begin
      phase_go <= phase_start;
      if (phase_go) begin
        phase_on    <= 1'b1;
        phase_count <= 5'd1;
      end else if (phase_on) begin
        phase_on    <= !phase_end;
        phase_count <= phase_count + 5'd1;
      end
      if (phase_end) begin
        read_slot <= read_slot + 4'd1;
      end
      if (phase_go) begin
        lookup_slot <= lookup_slot + 4'd1;
      end
      read_word  <= read_cycle;
      read_valid <= read_now;
      read_first <= phase_go;
    end
  end

  // Word order of a slot: the charged words and the shared word upward from
  // word 0, then the other words downward from word 15. The pointers are
  // loaded from the count table between phases. The lookup for the next
  // phase moves on to the next slot once the phase has begun here, so that
  // phase_start, which comes from the scheduler half the strip away, only
  // feeds phase_go.
  always_ff @(posedge clk) begin
    if (read_now) begin
      words_left <= words_left - 5'd1;
      if (up_left > 5'd1) begin
        read_pointer <= read_pointer + 4'd1;
        up_left      <= up_left - 5'd1;
      end else if (up_left == 5'd1) begin
        read_pointer <= 4'd15;
        up_left      <= 5'd0;
      end else begin
        read_pointer <= read_pointer - 4'd1;
      end
    end else if (!phase_go && (!phase_on || phase_end)) begin
      words_left   <= next_total_words;
      up_left      <= next_up_words;
      read_pointer <= (next_up_words == 5'd0) ? 4'd15 : 4'd0;
    end
  end

  tau_count_table u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_slot       (write_slot),
    .write_advance    (event_end),
    .slot_busy        (slot_busy),
    .slot_cut         (slot_cut),
    .event_first      (first),
    .event_end        (stored_end),
    .end_up_words     (up_words),
    .end_total_words  (total_words),
    .end_done         (end_done),
    .cut_end          (event_end && cut_now),
    .word_end         (write_now && head_end),
    .word_end_slot    (head_entry[83:80]),
    .read_slot        (read_slot),
    .read_end         (phase_end),
    .next_slot        (lookup_slot),
    .next_done        (event_ready),
    .next_up_words    (next_up_words),
    .next_total_words (next_total_words)
  );

  // SRAM port: one access a cycle, reads first
  logic [7:0]   sram_address;
  logic [127:0] sram_wdata;

  assign sram_address = read_now ? {read_slot, read_pointer} : head_entry[83:76];
  assign sram_wdata   = {26'd0, head_entry[75:38], 26'd0, head_entry[37:0]};

  tau_sram_256x128 u_sram (
    .clk    (clk),
    .enable (read_now || write_now),
    .write  (write_now),
    .addr   (sram_address),
    .wdata  (sram_wdata),
    .rdata  (read_data)
  );

endmodule
