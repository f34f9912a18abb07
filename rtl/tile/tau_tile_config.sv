module tau_tile_config (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          cfg_valid,
  input  logic [5:0]    cfg_addr,
  input  logic [15:0]   cfg_data,
  output logic [13:0]   seed_min_pt,
  output logic [7:0]    strip_deta,
  output logic [7:0]    strip_dphi,
  output logic [15:0]   signal_cone2,
  output logic [15:0]   iso_cone2,
  output logic [15:0]   mass_strip_lo,
  output logic [15:0]   mass_strip_hi,
  output logic [15:0]   mass_three_lo,
  output logic [15:0]   mass_three_hi,
  output logic [239:0]  cal_factors
);

  localparam int CAL_ENTRIES = 24;
  localparam int CAL_BASE = 16;

  logic [8:0]             select;
  logic [CAL_ENTRIES-1:0] cal_select;

  always_comb begin
    for (int r = 0; r < 9; r++) begin
      select[r] = cfg_valid & (cfg_addr == 6'(r));
    end
    for (int e = 0; e < CAL_ENTRIES; e++) begin
      cal_select[e] = cfg_valid & (cfg_addr == 6'(CAL_BASE + e));
    end
  end

  logic [8:0] setting_clk;

  for (genvar r = 0; r < 9; r++) begin : g_gate
    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (select[r]),
      .scan_en (scan_en),
      .gclk    (setting_clk[r])
    );
  end

  // scalar registers
  always_ff @(posedge setting_clk[0]) begin
    if (!rst_n) begin
      seed_min_pt <= 14'd20;
    end else begin
      seed_min_pt <= cfg_data[13:0];
    end
  end

  always_ff @(posedge setting_clk[1]) begin
    if (!rst_n) begin
      strip_deta <= 8'd12;
    end else begin
      strip_deta <= cfg_data[7:0];
    end
  end

  always_ff @(posedge setting_clk[2]) begin
    if (!rst_n) begin
      strip_dphi <= 8'd46;
    end else begin
      strip_dphi <= cfg_data[7:0];
    end
  end

  always_ff @(posedge setting_clk[3]) begin
    if (!rst_n) begin
      signal_cone2 <= 16'd529;
    end else begin
      signal_cone2 <= cfg_data;
    end
  end

  always_ff @(posedge setting_clk[4]) begin
    if (!rst_n) begin
      iso_cone2 <= 16'd4761;
    end else begin
      iso_cone2 <= cfg_data;
    end
  end

  always_ff @(posedge setting_clk[5]) begin
    if (!rst_n) begin
      mass_strip_lo <= 16'd74;
    end else begin
      mass_strip_lo <= cfg_data;
    end
  end

  always_ff @(posedge setting_clk[6]) begin
    if (!rst_n) begin
      mass_strip_hi <= 16'd2458;
    end else begin
      mass_strip_hi <= cfg_data;
    end
  end

  always_ff @(posedge setting_clk[7]) begin
    if (!rst_n) begin
      mass_three_lo <= 16'd655;
    end else begin
      mass_three_lo <= cfg_data;
    end
  end

  always_ff @(posedge setting_clk[8]) begin
    if (!rst_n) begin
      mass_three_hi <= 16'd3277;
    end else begin
      mass_three_hi <= cfg_data;
    end
  end

  // calibration table, entry 8*mode + bin
  for (genvar e = 0; e < CAL_ENTRIES; e++) begin : g_cal
    logic       cal_clk;
    logic [9:0] factor_q;

    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (cal_select[e]),
      .scan_en (scan_en),
      .gclk    (cal_clk)
    );

    always_ff @(posedge cal_clk) begin
      if (!rst_n) begin
        factor_q <= 10'd256;
      end else begin
        factor_q <= cfg_data[9:0];
      end
    end

    assign cal_factors[10*e +: 10] = factor_q;
  end

endmodule
