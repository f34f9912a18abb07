module tau_calibration #(
  parameter int NUM_STRIPS = 4
) (
  input  logic                     clk,
  input  logic [3:0]               hypothesis,
  input  logic [5*14-1:0]          window_pt,
  input  logic [4:0]               window_charge,
  input  logic [NUM_STRIPS*14-1:0] strip_pt,
  input  logic [239:0]             cal_factors,
  output logic [1:0]               mode,
  output logic                     charge,
  output logic [13:0]              calibrated_pt
);

  localparam int THREE = NUM_STRIPS + 1;
  localparam logic [17:0] FIRST  = {3'd3, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1};
  localparam logic [17:0] SECOND = {3'd4, 3'd4, 3'd3, 3'd4, 3'd3, 3'd2};

  logic [13:0] first_pt;
  logic [13:0] second_pt;
  logic [1:0]  mode_now;
  logic        charge_now;
  logic [15:0] visible_sum;
  logic [13:0] visible_5;
  logic [2:0]  bin_5;
  logic [9:0]  factor_5;
  logic [1:0]  mode_5;
  logic        charge_5;
  logic [18:0] low_6;
  logic [18:0] high_6;
  logic [15:0] scaled;

  // constituents of the accepted hypothesis
  always_comb begin
    first_pt   = '0;
    second_pt  = '0;
    mode_now   = 2'd0;
    charge_now = window_charge[0];
    for (int k = 0; k < NUM_STRIPS; k++) begin
      if (hypothesis == 4'(1 + k)) begin
        first_pt = strip_pt[14*k +: 14];
        mode_now = 2'd1;
      end
    end
    for (int c = 0; c < 6; c++) begin
      if (hypothesis == 4'(THREE + c)) begin
        first_pt   = window_pt[14*FIRST[3*c +: 3] +: 14];
        second_pt  = window_pt[14*SECOND[3*c +: 3] +: 14];
        mode_now   = 2'd2;
        charge_now = (window_charge[0] & window_charge[FIRST[3*c +: 3]])
                     | (window_charge[0] & window_charge[SECOND[3*c +: 3]])
                     | (window_charge[FIRST[3*c +: 3]] & window_charge[SECOND[3*c +: 3]]);
      end
    end
  end

  assign visible_sum = 16'(window_pt[13:0]) + 16'(first_pt) + 16'(second_pt);

  always_ff @(posedge clk) begin
    visible_5 <= (visible_sum[15:14] != 2'b0) ? 14'h3fff : visible_sum[13:0];
    mode_5    <= mode_now;
    charge_5  <= charge_now;
  end

  // factor by mode and bin
  assign bin_5 = (visible_5[13:9] != '0) ? 3'd7 : visible_5[8:6];

  always_comb begin
    factor_5 = '0;
    for (int m = 0; m < 3; m++) begin
      if (mode_5 == 2'(m))
        factor_5 = cal_factors[10*(8*m + int'(bin_5)) +: 10];
    end
  end

  // product in two halves of the factor, then rounding half up
  always_ff @(posedge clk) begin
    low_6  <= visible_5 * factor_5[4:0];
    high_6 <= visible_5 * factor_5[9:5];
    mode   <= mode_5;
    charge <= charge_5;
  end

  assign scaled = 16'((24'(low_6) + {high_6, 5'b0} + 24'd128) >> 8);
  assign calibrated_pt = (scaled[15:14] != 2'b0) ? 14'h3fff : scaled[13:0];

endmodule
