module tau_isolation (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stream_first,
  input  logic [9:0]       stream_eta,
  input  logic [9:0]       stream_phi,
  input  logic [24*10-1:0] store_eta,
  input  logic [24*10-1:0] store_phi,
  input  logic [15:0]      iso_cone2,
  input  logic             strips_ready,
  input  logic [23:0]      store_valid,
  input  logic [24*14-1:0] store_pt,
  input  logic [3:0]       read_position,
  input  logic [23:0]      taken,
  output logic [13:0]      iso
);

  logic [6:0]  eta_distance [24];
  logic [6:0]  phi_distance [24];
  logic [6:0]  eta_step [24];
  logic [6:0]  phi_step [24];
  logic [23:0] cone;
  logic        writing;
  logic [3:0]  write_position;
  logic [23:0] cone_table [12];
  logic [23:0] seed_cone;
  logic        pt_clk;
  logic [13:0] pt [24];
  logic [16:0] part [3];

  // cone of each list position over every slot, as the positions pass on the stream
  for (genvar j = 0; j < 24; j++) begin : g_slot
    tau_distance u_eta (
      .a        (stream_eta),
      .b        (store_eta[10*j +: 10]),
      .distance (eta_distance[j])
    );

    tau_distance u_phi (
      .a        (stream_phi),
      .b        (store_phi[10*j +: 10]),
      .distance (phi_distance[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 24; j++) begin
      eta_step[j] <= eta_distance[j];
      phi_step[j] <= phi_distance[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      logic [15:0] dr2;
      dr2 = 16'(eta_step[j] * eta_step[j]) + 16'(phi_step[j] * phi_step[j]);
      cone[j] = dr2 <= iso_cone2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing        <= 1'b0;
      write_position <= 4'd0;
    end else if (stream_first) begin
      writing        <= 1'b1;
      write_position <= 4'd0;
    end else if (writing) begin
      writing        <= write_position != 4'd11;
      write_position <= write_position + 4'd1;
    end
  end

  for (genvar p = 0; p < 12; p++) begin : g_table
    always_ff @(posedge clk) begin
      if (writing && write_position == 4'(p))
        cone_table[p] <= cone;
    end
  end

  always_ff @(posedge clk) begin
    seed_cone <= '0;
    for (int p = 0; p < 12; p++) begin
      if (read_position == 4'(p))
        seed_cone <= cone_table[p];
    end
  end

  // the store changes before the last seed is summed, so its pt is held from strips_ready
  // empty slots are held as 0 and need no cone test
  tau_clock_gate u_pt_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (strips_ready),
    .scan_en (scan_en),
    .gclk    (pt_clk)
  );

  always_ff @(posedge pt_clk) begin
    for (int j = 0; j < 24; j++)
      pt[j] <= store_valid[j] ? store_pt[14*j +: 14] : 14'd0;
  end

  // sum over the cone less the constituents, in two steps
  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      logic [16:0] sum;
      sum = '0;
      for (int j = 8*g; j < 8*g + 8; j++)
        sum = sum + ((seed_cone[j] && !taken[j]) ? 17'(pt[j]) : 17'd0);
      part[g] <= sum;
    end
  end

  always_ff @(posedge clk) begin
    logic [18:0] total;
    total = 19'(part[0]) + 19'(part[1]) + 19'(part[2]);
    iso <= (total[18:14] != '0) ? 14'h3fff : total[13:0];
  end

endmodule
