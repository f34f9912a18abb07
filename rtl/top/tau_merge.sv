module tau_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       tile_valid,
  input  logic [7:0]       tile_last,
  input  logic [7:0][50:0] tile_data,

  output logic             tau_valid,
  output logic             tau_last,
  output logic [63:0]      tau_data
);

  // capture registers at the tiles' pins, then global phi
  logic [7:0]       capture_valid;
  logic [7:0]       capture_last;
  logic [7:0][50:0] capture_data;
  logic [7:0][51:0] global_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= tile_valid;
    end
    capture_last <= tile_last;
    capture_data <= tile_data;
  end

  for (genvar r = 0; r < 8; r++) begin : g_phi
    tau_phi_global u_phi (
      .phi_offset (11'(180 * r + 90)),
      .tile_tau   (capture_data[r]),
      .tau        (global_data[r])
    );
  end

  // level 1 on tile pairs
  logic [3:0]       pair_valid;
  logic [3:0]       pair_last;
  logic [3:0][51:0] pair_data;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    tau_merge_node #(
      .DEPTH (4)
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .lower_valid (capture_valid[2 * p]),
      .lower_last  (capture_last[2 * p]),
      .lower_data  (global_data[2 * p]),
      .upper_valid (capture_valid[2 * p + 1]),
      .upper_last  (capture_last[2 * p + 1]),
      .upper_data  (global_data[2 * p + 1]),
      .out_valid   (pair_valid[p]),
      .out_last    (pair_last[p]),
      .out_data    (pair_data[p])
    );
  end

  // level 2 on the halves
  logic [1:0]       half_valid;
  logic [1:0]       half_last;
  logic [1:0][51:0] half_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    tau_merge_node #(
      .DEPTH (8)
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .lower_valid (pair_valid[2 * h]),
      .lower_last  (pair_last[2 * h]),
      .lower_data  (pair_data[2 * h]),
      .upper_valid (pair_valid[2 * h + 1]),
      .upper_last  (pair_last[2 * h + 1]),
      .upper_data  (pair_data[2 * h + 1]),
      .out_valid   (half_valid[h]),
      .out_last    (half_last[h]),
      .out_data    (half_data[h])
    );
  end

  // The root's output registers drive the ports. A side can hold at most 11
  // words that may still be needed, and the buffers drop a 12th.
  logic [51:0] root_data;

  tau_merge_node #(
    .DEPTH (11)
  ) u_root (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lower_valid (half_valid[0]),
    .lower_last  (half_last[0]),
    .lower_data  (half_data[0]),
    .upper_valid (half_valid[1]),
    .upper_last  (half_last[1]),
    .upper_data  (half_data[1]),
    .out_valid   (tau_valid),
    .out_last    (tau_last),
    .out_data    (root_data)
  );

  assign tau_data = {12'd0, root_data};

endmodule
