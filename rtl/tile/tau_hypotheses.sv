module tau_hypotheses #(
  parameter int NUM_STRIPS = 4
) (
  input  logic                         clk,
  input  logic                         active,
  input  logic [5*14-1:0]              window_pt,
  input  logic [5*5-1:0]               window_slot,
  input  logic [9:0]                   lead_eta,
  input  logic [9:0]                   lead_phi,
  input  logic [NUM_STRIPS-1:0]        strip_present,
  input  logic [NUM_STRIPS*14-1:0]     strip_pt,
  input  logic [NUM_STRIPS*10-1:0]     strip_eta,
  input  logic [NUM_STRIPS*10-1:0]     strip_phi,
  input  logic [15:0]                  signal_cone2,
  input  logic [15:0]                  mass_strip_lo,
  input  logic [15:0]                  mass_strip_hi,
  input  logic [5:0]                   three_valid,
  output logic [(NUM_STRIPS+7)*14-1:0] visible_pt,
  output logic [5:0]                   prong_order,
  output logic [NUM_STRIPS+6:0]        hypothesis_valid,
  output logic [5*24-1:0]              slot_mask
);

  localparam int THREE = NUM_STRIPS + 1;
  localparam logic [17:0] FIRST  = {3'd3, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1};
  localparam logic [17:0] SECOND = {3'd4, 3'd4, 3'd3, 3'd4, 3'd3, 3'd2};

  logic [13:0]           seed_pt;
  logic [NUM_STRIPS-1:0] strip_valid;
  logic                  active_1;
  logic                  active_2;
  logic [5*5-1:0]        slot_1;
  logic [5*5-1:0]        slot_2;

  assign seed_pt = window_pt[13:0];

  // visible pt, registered for the ranking
  always_ff @(posedge clk) begin
    visible_pt[13:0] <= seed_pt;
    for (int k = 0; k < NUM_STRIPS; k++) begin
      logic [14:0] sum;
      sum = 15'(seed_pt) + 15'(strip_pt[14*k +: 14]);
      visible_pt[14*(1+k) +: 14] <= sum[14] ? 14'h3fff : sum[13:0];
    end
    for (int c = 0; c < 6; c++) begin
      logic [15:0] sum;
      sum = 16'(seed_pt) + 16'(window_pt[14*FIRST[3*c +: 3] +: 14])
            + 16'(window_pt[14*SECOND[3*c +: 3] +: 14]);
      visible_pt[14*(THREE+c) +: 14] <= (sum[15:14] != 2'b0) ? 14'h3fff : sum[13:0];
      prong_order[c] <= window_pt[14*FIRST[3*c +: 3] +: 14] >= window_pt[14*SECOND[3*c +: 3] +: 14];
    end
  end

  // seed with each strip, from window entry 2 so that the masses arrive with the seed
  for (genvar k = 0; k < NUM_STRIPS; k++) begin : g_strip
    tau_seed_strip u_seed_strip (
      .clk           (clk),
      .seed_pt       (window_pt[2*14 +: 14]),
      .seed_eta      (lead_eta),
      .seed_phi      (lead_phi),
      .strip_present (strip_present[k]),
      .strip_pt      (strip_pt[14*k +: 14]),
      .strip_eta     (strip_eta[10*k +: 10]),
      .strip_phi     (strip_phi[10*k +: 10]),
      .signal_cone2  (signal_cone2),
      .mass_strip_lo (mass_strip_lo),
      .mass_strip_hi (mass_strip_hi),
      .valid         (strip_valid[k])
    );
  end

  always_ff @(posedge clk) begin
    active_1 <= active;
    active_2 <= active_1;
    slot_1   <= window_slot;
    slot_2   <= slot_1;
  end

  // validity and window slots, two cycles after the seed
  always_comb begin
    for (int i = 0; i < 5; i++)
      slot_mask[24*i +: 24] = 24'd1 << slot_2[5*i +: 5];
  end

  always_comb begin
    hypothesis_valid[0] = active_2;
    for (int k = 0; k < NUM_STRIPS; k++)
      hypothesis_valid[1+k] = active_2 & strip_valid[k];
    for (int c = 0; c < 6; c++)
      hypothesis_valid[THREE+c] = active_2 & three_valid[c];
  end

endmodule
