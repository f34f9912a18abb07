module tau_seed_strip (
  input  logic        clk,
  input  logic [13:0] seed_pt,
  input  logic [9:0]  seed_eta,
  input  logic [9:0]  seed_phi,
  input  logic        strip_present,
  input  logic [13:0] strip_pt,
  input  logic [9:0]  strip_eta,
  input  logic [9:0]  strip_phi,
  input  logic [15:0] signal_cone2,
  input  logic [15:0] mass_strip_lo,
  input  logic [15:0] mass_strip_hi,
  output logic        valid
);

  logic [15:0] mass;
  logic        in_cone;

  tau_mass_unit u_mass (
    .clk     (clk),
    .a_pt    (seed_pt),
    .a_eta   (seed_eta),
    .a_phi   (seed_phi),
    .b_pt    (strip_pt),
    .b_eta   (strip_eta),
    .b_phi   (strip_phi),
    .cone2   (signal_cone2),
    .mass    (mass),
    .in_cone (in_cone)
  );

  always_ff @(posedge clk)
    valid <= strip_present && in_cone && mass >= mass_strip_lo && mass <= mass_strip_hi;

endmodule
