module tau_rank #(
  parameter int NUM_STRIPS = 4
) (
  input  logic                         clk,
  input  logic [(NUM_STRIPS+7)*14-1:0] visible_pt,
  input  logic [NUM_STRIPS+6:0]        hypothesis_valid,
  input  logic [(NUM_STRIPS+7)*24-1:0] hypothesis_mask,
  output logic [NUM_STRIPS+6:0]        ranked_valid,
  output logic [(NUM_STRIPS+7)*24-1:0] ranked_mask,
  output logic [(NUM_STRIPS+7)*4-1:0]  ranked_index,
  output logic [(NUM_STRIPS+7)*3-1:0]  ranked_bin
);

  localparam int NUM_HYPOTHESES = NUM_STRIPS + 7;
  localparam int NUM_PAIRS = NUM_HYPOTHESES * (NUM_HYPOTHESES - 1) / 2;

  logic [NUM_PAIRS-1:0] ahead;
  logic [3:0]           rank [NUM_HYPOTHESES];
  logic [2:0]           bin [NUM_HYPOTHESES];

  function automatic int pair(input int x, input int y);
    return x * NUM_HYPOTHESES - x * (x + 1) / 2 + y - x - 1;
  endfunction

  // x ahead of y, ties to the lower index
  always_ff @(posedge clk) begin
    for (int x = 0; x < NUM_HYPOTHESES; x++) begin
      for (int y = 0; y < NUM_HYPOTHESES; y++) begin
        if (x < y)
          ahead[pair(x, y)] <= visible_pt[14*x +: 14] >= visible_pt[14*y +: 14];
      end
    end
  end

  // calibration bin of each hypothesis, min(pt >> 6, 7)
  always_ff @(posedge clk) begin
    for (int h = 0; h < NUM_HYPOTHESES; h++)
      bin[h] <= (visible_pt[14*h+9 +: 5] != '0) ? 3'd7 : visible_pt[14*h+6 +: 3];
  end

  // every hypothesis is ranked, valid or not, so the order does not wait for the mass tests
  always_comb begin
    for (int y = 0; y < NUM_HYPOTHESES; y++) begin
      rank[y] = '0;
      for (int x = 0; x < NUM_HYPOTHESES; x++) begin
        if (x < y)
          rank[y] = rank[y] + 4'(ahead[pair(x, y)]);
        else if (x > y)
          rank[y] = rank[y] + 4'(!ahead[pair(y, x)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    ranked_valid <= '0;
    ranked_mask  <= '0;
    ranked_index <= '0;
    ranked_bin   <= '0;
    for (int r = 0; r < NUM_HYPOTHESES; r++) begin
      for (int h = 0; h < NUM_HYPOTHESES; h++) begin
        if (rank[h] == 4'(r)) begin
          ranked_valid[r]         <= hypothesis_valid[h];
          ranked_mask[24*r +: 24] <= hypothesis_mask[24*h +: 24];
          ranked_index[4*r +: 4]  <= 4'(h);
          ranked_bin[3*r +: 3]    <= bin[h];
        end
      end
    end
  end

endmodule
