module tau_rank #(
  parameter int NUM_STRIPS = 4
) (
  input  logic                         clk,
  input  logic [(NUM_STRIPS+7)*14-1:0] visible_pt,
  input  logic [5:0]                   prong_order,
  input  logic [NUM_STRIPS+6:0]        hypothesis_valid,
  input  logic [5*24-1:0]              slot_mask,
  input  logic [NUM_STRIPS*24-1:0]     strip_mask,
  output logic [NUM_STRIPS+6:0]        ranked_valid,
  output logic [(NUM_STRIPS+7)*24-1:0] ranked_mask,
  output logic [(NUM_STRIPS+7)*4-1:0]  ranked_index
);

  localparam int NUM_HYPOTHESES = NUM_STRIPS + 7;
  localparam int NUM_PAIRS = NUM_HYPOTHESES * (NUM_HYPOTHESES - 1) / 2;
  localparam int THREE = NUM_STRIPS + 1;
  localparam logic [17:0] FIRST  = {3'd3, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1};
  localparam logic [17:0] SECOND = {3'd4, 3'd4, 3'd3, 3'd4, 3'd3, 3'd2};

  logic [NUM_PAIRS-1:0] ahead;
  logic [3:0]           rank [NUM_HYPOTHESES];

  function automatic int pair(input int x, input int y);
    return x * NUM_HYPOTHESES - x * (x + 1) / 2 + y - x - 1;
  endfunction

  // three-prong hypotheses a < b that share a prong are ordered by their other prongs (u, v),
  // given as the prong pair c with u < v, or -1
  function automatic int shared_order(input int a, input int b);
    int first_a;
    int second_a;
    int first_b;
    int second_b;
    int u;
    int v;
    first_a  = int'(FIRST[3*a +: 3]);
    second_a = int'(SECOND[3*a +: 3]);
    first_b  = int'(FIRST[3*b +: 3]);
    second_b = int'(SECOND[3*b +: 3]);
    if (first_a == first_b) begin
      u = second_a;
      v = second_b;
    end else if (second_a == second_b) begin
      u = first_a;
      v = first_b;
    end else if (second_a == first_b) begin
      u = first_a;
      v = second_b;
    end else if (first_a == second_b) begin
      u = second_a;
      v = first_b;
    end else begin
      return -1;
    end
    for (int c = 0; c < 6; c++) begin
      if (u < v && int'(FIRST[3*c +: 3]) == u && int'(SECOND[3*c +: 3]) == v)
        return c;
    end
    return -1;
  endfunction

  // x ahead of y, ties to the lower index
  // the seed alone never has more visible pt than a hypothesis that contains it, so equality decides
  // with a shared prong, the other prongs decide unless the sum of x saturates
  always_ff @(posedge clk) begin
    for (int x = 0; x < NUM_HYPOTHESES; x++) begin
      for (int y = 0; y < NUM_HYPOTHESES; y++) begin
        if (x == 0 && y > 0)
          ahead[pair(x, y)] <= visible_pt[13:0] == visible_pt[14*y +: 14];
        else if (x >= THREE && x < y && shared_order(x - THREE, y - THREE) >= 0)
          ahead[pair(x, y)] <= prong_order[shared_order(x - THREE, y - THREE)]
                               || visible_pt[14*x +: 14] == 14'h3fff;
        else if (x < y)
          ahead[pair(x, y)] <= visible_pt[14*x +: 14] >= visible_pt[14*y +: 14];
      end
    end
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
    ranked_index <= '0;
    for (int r = 0; r < NUM_HYPOTHESES; r++) begin
      for (int h = 0; h < NUM_HYPOTHESES; h++) begin
        if (rank[h] == 4'(r)) begin
          ranked_valid[r]        <= hypothesis_valid[h];
          ranked_index[4*r +: 4] <= 4'(h);
        end
      end
    end
  end

  // masks in rank order
  // the seed's slot is in every mask, so only the strip or the two prongs are selected
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_HYPOTHESES; r++) begin
      logic [23:0] mask;
      mask = slot_mask[23:0];
      for (int k = 0; k < NUM_STRIPS; k++) begin
        if (rank[1+k] == 4'(r))
          mask = mask | strip_mask[24*k +: 24];
      end
      for (int i = 1; i < 5; i++) begin
        logic prong;
        prong = 1'b0;
        for (int c = 0; c < 6; c++) begin
          if ((int'(FIRST[3*c +: 3]) == i || int'(SECOND[3*c +: 3]) == i) && rank[THREE+c] == 4'(r))
            prong = 1'b1;
        end
        if (prong)
          mask = mask | slot_mask[24*i +: 24];
      end
      ranked_mask[24*r +: 24] <= mask;
    end
  end

endmodule
