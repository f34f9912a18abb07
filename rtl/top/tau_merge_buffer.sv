module tau_merge_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic [51:0] in_word,
  output logic        stored,
  output logic [51:0] head_word,
  output logic [13:0] head_pt
);

  // Holds a tile's four words. Every arriving word is written, also one that
  // is taken straight from the input, so that the writes do not wait for the
  // compare.
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [51:0] word [4];

  always_comb begin
    head_word = '0;
    for (int i = 0; i < 4; i++) begin
      head_word = head_word | (word[i] & {52{head == 2'(i)}});
    end
  end

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [51:0] data;

    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (push && tail == 2'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_word;
    end

    assign word[i] = data;
  end

  // The pt of the head word is also kept in a register of its own, so that
  // the compare in the node does not wait for the read of the entries.
  logic [1:0]  after_head;
  logic [13:0] after_pt;

  assign after_head = head + 2'd1;

  always_comb begin
    after_pt = '0;
    for (int i = 0; i < 4; i++) begin
      after_pt = after_pt | (word[i][13:0] & {14{after_head == 2'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count > 3'd1) begin
      head_pt <= after_pt;
    end else if (pop || !stored) begin
      head_pt <= in_word[13:0];
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head   <= '0;
      tail   <= '0;
      count  <= '0;
      stored <= 1'b0;
    end else begin
      if (pop) begin
        head <= after_head;
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      count  <= count + 3'(push) - 3'(pop);
      stored <= count + 3'(push) != 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!pop || stored || push);
      assert (!push || count != 3'd4);
      assert (!stored || head_pt == head_word[13:0]);
    end
  end

endmodule
