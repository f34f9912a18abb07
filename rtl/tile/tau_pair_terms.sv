module tau_pair_terms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_first,
  input  logic [13:0] stream_pt,
  input  logic [9:0]  stream_eta,
  input  logic [9:0]  stream_phi,
  input  logic        stream_charge,
  input  logic [3:0]  seed_count,
  input  logic [15:0] signal_cone2,
  input  logic [15:0] mass_three_lo,
  input  logic [15:0] mass_three_hi,
  input  logic [3:0]  read_position,
  output logic [5:0]  three_valid
);

  // prong pairs (i, j) of the three-prong hypotheses, in hypothesis order
  localparam logic [17:0] FIRST  = {3'd3, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1};
  localparam logic [17:0] SECOND = {3'd4, 3'd4, 3'd3, 3'd4, 3'd3, 3'd2};

  logic [13:0] back_pt [1:4];
  logic [9:0]  back_eta [1:4];
  logic [9:0]  back_phi [1:4];
  logic [8:1]  back_charge;

  logic [15:0] pair_mass [1:4];
  logic        pair_cone [1:4];
  logic [15:0] unit_mass [1:4];
  logic        unit_cone [1:4];
  logic [47:0] mass_line1;
  logic [31:0] mass_line2;
  logic [15:0] mass_line3;
  logic [2:0]  cone_line1;
  logic [1:0]  cone_line2;
  logic        cone_line3;
  logic [15:0] seed_mass [1:4];
  logic        seed_cone [1:4];
  logic [15:0] prong_mass [6];

  logic        running;
  logic [4:0]  step;
  logic        combining;
  logic [3:0]  position;
  logic [5:0]  result;
  logic [5:0]  table_valid [12];
  logic [11:0] table_clk;

  // list positions c-1 to c-4 behind the stream, charges to c-8
  always_ff @(posedge clk) begin
    back_pt[1]  <= stream_pt;
    back_eta[1] <= stream_eta;
    back_phi[1] <= stream_phi;
    for (int q = 2; q <= 4; q++) begin
      back_pt[q]  <= back_pt[q-1];
      back_eta[q] <= back_eta[q-1];
      back_phi[q] <= back_phi[q-1];
    end
    back_charge <= {back_charge[7:1], stream_charge};
  end

  // unit q forms pair (c-q, c) while position c is on the stream
  for (genvar q = 1; q <= 4; q++) begin : g_unit
    tau_mass_unit u_mass (
      .clk     (clk),
      .a_pt    (back_pt[q]),
      .a_eta   (back_eta[q]),
      .a_phi   (back_phi[q]),
      .b_pt    (stream_pt),
      .b_eta   (stream_eta),
      .b_phi   (stream_phi),
      .cone2   (signal_cone2),
      .mass    (pair_mass[q]),
      .in_cone (pair_cone[q])
    );

    always_ff @(posedge clk) begin
      unit_mass[q] <= pair_mass[q];
      unit_cone[q] <= pair_cone[q];
    end
  end

  // delay lines keep unit q's pairs for up to 4-q more columns
  always_ff @(posedge clk) begin
    mass_line1 <= {mass_line1[31:0], unit_mass[1]};
    mass_line2 <= {mass_line2[15:0], unit_mass[2]};
    mass_line3 <= unit_mass[3];
    cone_line1 <= {cone_line1[1:0], unit_cone[1]};
    cone_line2 <= {cone_line2[0], unit_cone[2]};
    cone_line3 <= unit_cone[3];
  end

  // pairs of seed p once column p+4 is out
  always_comb begin
    seed_mass[1] = mass_line1[47:32];
    seed_mass[2] = mass_line2[31:16];
    seed_mass[3] = mass_line3;
    seed_mass[4] = unit_mass[4];
    seed_cone[1] = cone_line1[2];
    seed_cone[2] = cone_line2[1];
    seed_cone[3] = cone_line3;
    seed_cone[4] = unit_cone[4];
    prong_mass[0] = mass_line1[31:16];
    prong_mass[1] = mass_line2[15:0];
    prong_mass[2] = unit_mass[3];
    prong_mass[3] = mass_line1[15:0];
    prong_mass[4] = unit_mass[2];
    prong_mass[5] = unit_mass[1];
  end

  // the column of position p+4 completes seed p, eight cycles after p+4 entered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 5'd0;
    end else if (stream_first) begin
      running <= 1'b1;
      step    <= 5'd1;
    end else if (running) begin
      running <= step != 5'd19;
      step    <= step + 5'd1;
    end
  end

  assign combining = running && step >= 5'd8;
  assign position  = 4'(step - 5'd8);

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      int i;
      int j;
      logic [17:0] sum;
      logic        live;
      logic        cones;
      logic        charges;
      i = int'(FIRST[3*c +: 3]);
      j = int'(SECOND[3*c +: 3]);
      sum = 18'(seed_mass[i]) + 18'(seed_mass[j]) + 18'(prong_mass[c]);
      live = (5'(position) + 5'(j)) < {1'b0, seed_count};
      cones = seed_cone[i] & seed_cone[j];
      charges = !(back_charge[8] == back_charge[8-i] && back_charge[8] == back_charge[8-j]);
      result[c] = live && cones && charges && sum >= {2'b0, mass_three_lo}
                  && (mass_three_hi == 16'hffff || sum <= {2'b0, mass_three_hi});
    end
  end

  for (genvar p = 0; p < 12; p++) begin : g_table
    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (combining && position == 4'(p)),
      .scan_en (scan_en),
      .gclk    (table_clk[p])
    );

    logic [5:0] row;

    always_ff @(posedge table_clk[p])
      row <= result;

    assign table_valid[p] = row;
  end

  always_comb begin
    three_valid = '0;
    for (int p = 0; p < 12; p++) begin
      if (read_position == 4'(p))
        three_valid = table_valid[p];
    end
  end

endmodule
