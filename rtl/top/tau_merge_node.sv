module tau_merge_node #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lower_valid,
  input  logic        lower_last,
  input  logic [51:0] lower_data,
  input  logic        upper_valid,
  input  logic        upper_last,
  input  logic [51:0] upper_data,

  output logic        out_valid,
  output logic        out_last,
  output logic [51:0] out_data
);

  // Both streams start in the same cycle and bring one word a cycle, so the
  // word at the head of either stream has always arrived, through the input
  // itself when its buffer is empty. An event gives at most 12 words, and
  // whatever is left in the buffers after the 12th is dropped.
  logic        lower_done;
  logic        upper_done;
  logic [3:0]  out_count;
  logic        lower_stored;
  logic        upper_stored;
  logic [52:0] lower_word;
  logic [52:0] upper_word;
  logic [13:0] lower_word_pt;
  logic [13:0] upper_word_pt;

  // heads
  logic [52:0] lower_head;
  logic [52:0] upper_head;
  logic        lower_ready;
  logic        upper_ready;

  assign lower_head  = lower_stored ? lower_word : {lower_last, lower_data};
  assign upper_head  = upper_stored ? upper_word : {upper_last, upper_data};
  assign lower_ready = !lower_done && (lower_stored || lower_valid);
  assign upper_ready = !upper_done && (upper_stored || upper_valid);

  // Pick the larger pt, the lower tiles on a tie. The four compares of stored
  // and arriving heads run side by side, straight from registers.
  logic lower_wins;
  logic take_lower;
  logic take_upper;
  logic emit;
  logic lower_ends;
  logic upper_ends;
  logic finish;

  always_comb begin
    case ({lower_stored, upper_stored})
      2'b11:   lower_wins = lower_word_pt >= upper_word_pt;
      2'b10:   lower_wins = lower_word_pt >= upper_data[13:0];
      2'b01:   lower_wins = lower_data[13:0] >= upper_word_pt;
      default: lower_wins = lower_data[13:0] >= upper_data[13:0];
    endcase
  end

  assign take_lower = lower_ready && (!upper_ready || lower_wins);
  assign take_upper = upper_ready && !take_lower;
  assign emit       = lower_ready || upper_ready;
  assign lower_ends = lower_done || (take_lower && lower_head[52]);
  assign upper_ends = upper_done || (take_upper && upper_head[52]);
  assign finish     = emit && (out_count == 4'd11 || (lower_ends && upper_ends));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= emit;
      out_last  <= finish;
    end
    out_data <= take_lower ? lower_head[51:0] : upper_head[51:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      lower_done <= 1'b0;
      upper_done <= 1'b0;
      out_count  <= '0;
    end else begin
      lower_done <= lower_ends;
      upper_done <= upper_ends;
      out_count  <= out_count + 4'(emit);
    end
  end

  tau_merge_buffer #(
    .DEPTH (DEPTH)
  ) u_lower (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (finish),
    .push      (lower_valid),
    .pop       (take_lower),
    .in_word   ({lower_last, lower_data}),
    .stored    (lower_stored),
    .head_word (lower_word),
    .head_pt   (lower_word_pt)
  );

  tau_merge_buffer #(
    .DEPTH (DEPTH)
  ) u_upper (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (finish),
    .push      (upper_valid),
    .pop       (take_upper),
    .in_word   ({upper_last, upper_data}),
    .stored    (upper_stored),
    .head_word (upper_word),
    .head_pt   (upper_word_pt)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!emit || ((lower_ready || lower_done) && (upper_ready || upper_done)));
    end
  end

endmodule
