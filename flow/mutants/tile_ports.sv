module tile_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cand_start,
  input  logic [37:0] cand_own,
  input  logic [37:0] cand_west,
  input  logic [37:0] cand_east,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        scan_en,
  output logic        tau_valid,
  output logic        tau_last,
  output logic [50:0] tau_data
);

  // every reset lasts at least two cycles, as the interface's minimum of 16
  // gives, so that the seed count is 0 when the three-prong table is cleared
  logic rst_n_last;

  always_ff @(posedge clk)
    rst_n_last <= rst_n;

  tau_tile u_tile (
    .clk        (clk),
    .rst_n      (rst_n & rst_n_last),
    .cand_start (cand_start),
    .cand_own   (cand_own),
    .cand_west  (cand_west),
    .cand_east  (cand_east),
    .tau_valid  (tau_valid),
    .tau_last   (tau_last),
    .tau_data   (tau_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .scan_in    (16'd0),
    .scan_out   ()
  );

endmodule
