module tau_claim_arbiter #(
  parameter int NUM_STRIPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         seed_present,
  input  logic [NUM_STRIPS+6:0]        ranked_valid,
  input  logic [(NUM_STRIPS+7)*24-1:0] ranked_mask,
  output logic [NUM_STRIPS+6:0]        choice,
  output logic [23:0]                  taken
);

  localparam int NUM_HYPOTHESES = NUM_STRIPS + 7;

  logic [23:0]        claimed;
  logic [NUM_HYPOTHESES-1:0] free;

  always_comb begin
    for (int r = 0; r < NUM_HYPOTHESES; r++)
      free[r] = ranked_valid[r] && (ranked_mask[24*r +: 24] & claimed) == 24'd0;
  end

  // first free hypothesis in rank order
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int r = 0; r < NUM_HYPOTHESES; r++) begin
      choice[r] = free[r] & ~seen;
      seen = seen | free[r];
    end
  end

  always_comb begin
    taken = '0;
    for (int r = 0; r < NUM_HYPOTHESES; r++)
      taken = taken | (ranked_mask[24*r +: 24] & {24{choice[r]}});
  end

  // the gap between events clears the mask
  always_ff @(posedge clk) begin
    if (!rst_n || !seed_present)
      claimed <= '0;
    else
      claimed <= claimed | taken;
  end

endmodule
