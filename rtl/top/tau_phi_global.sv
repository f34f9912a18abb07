module tau_phi_global (
  input  logic [10:0] phi_offset,
  input  logic [50:0] tile_tau,
  output logic [51:0] tau
);

  // phi + offset lies in -422 to 1861, so one correction by 1440 either way
  // brings it into 0 to 1439
  logic signed [11:0] sum;
  logic signed [11:0] sum_high;
  logic        [10:0] sum_low;
  logic        [10:0] phi;
  logic               empty;

  assign sum      = $signed({{2{tile_tau[33]}}, tile_tau[33:24]}) + $signed({1'b0, phi_offset});
  assign sum_high = sum - 12'sd1440;
  assign sum_low  = sum[10:0] + 11'd1440;
  assign empty    = tile_tau[13:0] == 14'd0;

  always_comb begin
    if (empty) begin
      phi = 11'd0;
    end else if (sum < 0) begin
      phi = sum_low;
    end else if (sum_high >= 0) begin
      phi = sum_high[10:0];
    end else begin
      phi = sum[10:0];
    end
  end

  assign tau = {tile_tau[50:37], tile_tau[36], tile_tau[35:34], phi, tile_tau[23:0]};

endmodule
