module tau_merge_node #(
  parameter int SIDE_WORDS = 4,
  parameter int WORDS      = 8,
  parameter bit ROOT       = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_done,
  output logic        flush,

  input  logic        lower_stored,
  input  logic [51:0] lower_word,
  input  logic [13:0] lower_word_pt,
  input  logic        lower_valid,
  input  logic [51:0] lower_data,
  output logic        lower_pop,
  input  logic        upper_stored,
  input  logic [51:0] upper_word,
  input  logic [13:0] upper_word_pt,
  input  logic        upper_valid,
  input  logic [51:0] upper_data,
  output logic        upper_pop,

  input  logic        out_pop,
  output logic        out_ready,
  output logic        out_valid,
  output logic        out_last,
  output logic [51:0] out_data
);

  // A side is a tile's buffer with its arriving word, or the output queue of
  // a child node. A word is taken only when both sides show one or are spent
  // and the node's own queue has room, and a node passes on WORDS words an
  // event. What is left is cleared in every node at once, two cycles after
  // the event's last word leaves the root, so that no node sees a stale word
  // from below.
  logic [3:0] lower_taken;
  logic [3:0] upper_taken;
  logic [3:0] written;
  logic       lower_spent;
  logic       upper_spent;
  logic       lower_ready;
  logic       upper_ready;
  logic       space;
  logic       pick;

  assign lower_spent = lower_taken == 4'(SIDE_WORDS);
  assign upper_spent = upper_taken == 4'(SIDE_WORDS);
  assign lower_ready = lower_stored || lower_valid;
  assign upper_ready = upper_stored || upper_valid;
  assign pick        = written != 4'(WORDS) && space
                       && (lower_ready || lower_spent) && (upper_ready || upper_spent)
                       && !(lower_spent && upper_spent);

  // Pick the larger pt, the lower tiles on a tie. The four compares of stored
  // and arriving heads run side by side, straight from registers.
  logic        lower_wins;
  logic [51:0] lower_head;
  logic [51:0] upper_head;
  logic [51:0] word;

  always_comb begin
    case ({lower_stored, upper_stored})
      2'b11:   lower_wins = lower_word_pt >= upper_word_pt;
      2'b10:   lower_wins = lower_word_pt >= upper_data[13:0];
      2'b01:   lower_wins = lower_data[13:0] >= upper_word_pt;
      default: lower_wins = lower_data[13:0] >= upper_data[13:0];
    endcase
  end

  assign lower_head = lower_stored ? lower_word : lower_data;
  assign upper_head = upper_stored ? upper_word : upper_data;
  assign lower_pop  = pick && !lower_spent && (upper_spent || lower_wins);
  assign upper_pop  = pick && !lower_pop;
  assign word       = lower_pop ? lower_head : upper_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= event_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lower_taken <= '0;
      upper_taken <= '0;
      written     <= '0;
    end else begin
      lower_taken <= lower_taken + 4'(lower_pop);
      upper_taken <= upper_taken + 4'(upper_pop);
      written     <= written + 4'(pick);
    end
  end

  if (ROOT) begin : g_root
    // the output registers drive the ports
    assign space     = 1'b1;
    assign out_ready = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_last  <= 1'b0;
      end else begin
        out_valid <= pick;
        out_last  <= pick && written == 4'(WORDS - 1);
      end
      out_data <= word;
    end
  end else begin : g_queue
    // Two entries let the parent take a word every cycle, although the node
    // sees the parent's takes only through the count, a cycle late.
    logic             head;
    logic             tail;
    logic [1:0]       count;
    logic [1:0][51:0] entry;

    assign space     = count != 2'd2;
    assign out_ready = count != 2'd0;
    assign out_valid = out_ready;
    assign out_last  = 1'b0;
    assign out_data  = entry[head];

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic        entry_clk;
      logic [51:0] data;

      tau_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (pick && tail == 1'(i)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= word;
      end

      assign entry[i] = data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        head  <= 1'b0;
        tail  <= 1'b0;
        count <= '0;
      end else begin
        head  <= head ^ out_pop;
        tail  <= tail ^ pick;
        count <= count + 2'(pick) - 2'(out_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && !flush) begin
        assert (!out_pop || out_ready);
      end
    end
  end

endmodule
