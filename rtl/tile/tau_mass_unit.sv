module tau_mass_unit (
  input  logic        clk,
  input  logic [13:0] a_pt,
  input  logic [9:0]  a_eta,
  input  logic [9:0]  a_phi,
  input  logic [13:0] b_pt,
  input  logic [9:0]  b_eta,
  input  logic [9:0]  b_phi,
  input  logic [15:0] cone2,
  output logic [15:0] mass,
  output logic        in_cone
);

  logic [6:0]  eta_distance;
  logic [6:0]  phi_distance;
  logic [14:0] pt_low;
  logic [20:0] pt_high;
  logic [6:0]  eta_step;
  logic [6:0]  phi_step;
  logic [14:0] pt_low_step;
  logic [20:0] pt_high_step;
  logic [16:0] pt_sum;
  logic [15:0] pt_term;
  logic [14:0] dr2;
  logic [19:0] mass_low;
  logic [22:0] mass_high;
  logic [19:0] mass_low_step;
  logic [22:0] mass_high_step;
  logic        cone_step;
  logic [16:0] mass_sum;

  // distances and the pt product in two halves of b
  tau_distance u_eta (
    .a        (a_eta),
    .b        (b_eta),
    .distance (eta_distance)
  );

  tau_distance u_phi (
    .a        (a_phi),
    .b        (b_phi),
    .distance (phi_distance)
  );

  assign pt_low  = 15'((21'(a_pt) * 21'(b_pt[6:0])) >> 6);
  assign pt_high = a_pt * b_pt[13:7];

  always_ff @(posedge clk) begin
    eta_step     <= eta_distance;
    phi_step     <= phi_distance;
    pt_low_step  <= pt_low;
    pt_high_step <= pt_high;
  end

  // (low + high * 128) >> 6 is low >> 6 plus twice high, which saturates once high reaches 2**15
  assign pt_sum = {2'b0, pt_low_step} + {1'b0, pt_high_step[14:0], 1'b0};

  always_ff @(posedge clk) begin
    pt_term <= (pt_high_step[20:15] != '0 || pt_sum[16]) ? 16'hffff : pt_sum[15:0];
    dr2     <= 15'(eta_step * eta_step) + 15'(phi_step * phi_step);
  end

  // mass product in two halves of dr2
  assign mass_low  = 20'((24'(pt_term) * 24'(dr2[7:0])) >> 4);
  assign mass_high = pt_term * dr2[14:8];

  always_ff @(posedge clk) begin
    mass_low_step  <= mass_low;
    mass_high_step <= mass_high;
    cone_step      <= {1'b0, dr2} <= cone2;
  end

  // (low + high * 256) >> 4 is low >> 4 plus 16 times high
  assign mass_sum = {1'b0, mass_low_step[15:0]} + {1'b0, mass_high_step[11:0], 4'b0};

  // the last register of the four cycles is the user's
  assign mass    = (mass_low_step[19:16] != '0 || mass_high_step[22:12] != '0 || mass_sum[16])
                   ? 16'hffff : mass_sum[15:0];
  assign in_cone = cone_step;

endmodule
