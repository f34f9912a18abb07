module tau_merge_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic [52:0] in_word,
  output logic        stored,
  output logic [52:0] head_word,
  output logic [13:0] head_pt
);

  // Every arriving word is written, also one that is taken straight from the
  // input, so that the writes do not wait for the compare. A word that finds
  // the buffer full can never be among the 12 and is dropped.
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic                  full;
  logic                  write;
  logic [52:0]           word [DEPTH];

  assign full  = count == COUNT_BITS'(DEPTH);
  assign write = push && !full;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | (word[i] & {53{head == INDEX_BITS'(i)}});
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [52:0] data;

    assign load = write && tail == INDEX_BITS'(i);

    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load),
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
  logic [INDEX_BITS-1:0] after_head;
  logic [13:0]           after_pt;

  assign after_head = (head == INDEX_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;

  always_comb begin
    after_pt = '0;
    for (int i = 0; i < DEPTH; i++) begin
      after_pt = after_pt | (word[i][13:0] & {14{after_head == INDEX_BITS'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count > COUNT_BITS'(1)) begin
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
      if (write) begin
        tail <= (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      count  <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
      stored <= count + COUNT_BITS'(write) != COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!pop || stored || write);
      assert (!stored || head_pt == head_word[13:0]);
    end
  end

endmodule
