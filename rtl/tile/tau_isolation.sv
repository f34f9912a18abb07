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
  logic [11:0] table_clk;
  logic [23:0] seed_cone;
  logic        pt_clk;
  logic [13:0] pt [24];
  logic [13:0] part [3];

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

  // each cross term of a square is taken once, doubled
  function automatic logic [14:0] square_sum(input logic [6:0] x, input logic [6:0] y);
    logic [14:0] sum;
    sum = '0;
    for (int i = 0; i < 7; i++) begin
      sum = sum + (x[i] ? 15'({x >> (i + 1), 2'b01} << (2 * i)) : 15'd0)
                + (y[i] ? 15'({y >> (i + 1), 2'b01} << (2 * i)) : 15'd0);
    end
    return sum;
  endfunction

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      logic [15:0] dr2;
      dr2 = 16'(square_sum(eta_step[j], phi_step[j]));
      cone[j] = store_valid[j] && dr2 <= iso_cone2;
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

  // one gated row a list position
  for (genvar p = 0; p < 12; p++) begin : g_table
    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (writing && write_position == 4'(p)),
      .scan_en (scan_en),
      .gclk    (table_clk[p])
    );

    logic [23:0] row;

    always_ff @(posedge table_clk[p])
      row <= cone;

    assign cone_table[p] = row;
  end

  always_ff @(posedge clk) begin
    seed_cone <= '0;
    for (int p = 0; p < 12; p++) begin
      if (read_position == 4'(p))
        seed_cone <= cone_table[p];
    end
  end

  // the store changes before the last seed is summed, so its pt is held from strips_ready
  tau_clock_gate u_pt_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (strips_ready),
    .scan_en (scan_en),
    .gclk    (pt_clk)
  );

  always_ff @(posedge pt_clk) begin
    for (int j = 0; j < 24; j++)
      pt[j] <= store_pt[14*j +: 14];
  end

  // sum over the cone less the constituents, in two steps
  // no term is negative, so the partial sums can saturate like the total
  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      logic [16:0] sum;
      sum = '0;
      for (int j = 8*g; j < 8*g + 8; j++)
        sum = sum + ((seed_cone[j] && !taken[j]) ? 17'(pt[j]) : 17'd0);
      part[g] <= (sum[16:14] != '0) ? 14'h3fff : sum[13:0];
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] total;
    total = 16'(part[0]) + 16'(part[1]) + 16'(part[2]);
    iso <= (total[15:14] != '0) ? 14'h3fff : total[13:0];
  end

endmodule
