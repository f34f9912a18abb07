module tau_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       tile_valid,
  input  logic [7:0][50:0] tile_data,

  output logic             tau_valid,
  output logic             tau_last,
  output logic [63:0]      tau_data,
  output logic [31:0]      event_count
);

  // capture registers at the tiles' pins, then global phi
  logic [7:0]       capture_valid;
  logic [7:0][50:0] capture_data;
  logic [7:0][51:0] global_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= tile_valid;
    end
    capture_data <= tile_data;
  end

  for (genvar r = 0; r < 8; r++) begin : g_phi
    tau_phi_global u_phi (
      .phi_offset (11'(180 * r + 90)),
      .tile_tau   (capture_data[r]),
      .tau        (global_data[r])
    );
  end

  // a parent takes a node's words from its output queue
  logic             event_done;
  logic [3:0]       pair_flush;
  logic [3:0]       pair_ready;
  logic [3:0]       pair_pop;
  logic [3:0][51:0] pair_data;

  assign event_done = tau_last;

  // level 1 on tile pairs, each holding its tiles' four words
  logic [7:0]       tile_stored;
  logic [7:0][51:0] tile_word;
  logic [7:0][13:0] tile_word_pt;
  logic [7:0]       tile_pop;

  for (genvar r = 0; r < 8; r++) begin : g_tile
    tau_merge_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (pair_flush[r / 2]),
      .push      (capture_valid[r]),
      .pop       (tile_pop[r]),
      .in_word   (global_data[r]),
      .stored    (tile_stored[r]),
      .head_word (tile_word[r]),
      .head_pt   (tile_word_pt[r])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    tau_merge_node #(
      .SIDE_WORDS (4),
      .WORDS      (8)
    ) u_node (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .event_done    (event_done),
      .flush         (pair_flush[p]),
      .lower_stored  (tile_stored[2 * p]),
      .lower_word    (tile_word[2 * p]),
      .lower_word_pt (tile_word_pt[2 * p]),
      .lower_valid   (capture_valid[2 * p]),
      .lower_data    (global_data[2 * p]),
      .lower_pop     (tile_pop[2 * p]),
      .upper_stored  (tile_stored[2 * p + 1]),
      .upper_word    (tile_word[2 * p + 1]),
      .upper_word_pt (tile_word_pt[2 * p + 1]),
      .upper_valid   (capture_valid[2 * p + 1]),
      .upper_data    (global_data[2 * p + 1]),
      .upper_pop     (tile_pop[2 * p + 1]),
      .out_pop       (pair_pop[p]),
      .out_ready     (pair_ready[p]),
      .out_valid     (),
      .out_last      (),
      .out_data      (pair_data[p])
    );
  end

  // level 2 on the halves
  logic [1:0]       half_ready;
  logic [1:0]       half_pop;
  logic [1:0][51:0] half_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    tau_merge_node #(
      .SIDE_WORDS (8),
      .WORDS      (12)
    ) u_node (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .event_done    (event_done),
      .flush         (),
      .lower_stored  (pair_ready[2 * h]),
      .lower_word    (pair_data[2 * h]),
      .lower_word_pt (pair_data[2 * h][13:0]),
      .lower_valid   (1'b0),
      .lower_data    ('0),
      .lower_pop     (pair_pop[2 * h]),
      .upper_stored  (pair_ready[2 * h + 1]),
      .upper_word    (pair_data[2 * h + 1]),
      .upper_word_pt (pair_data[2 * h + 1][13:0]),
      .upper_valid   (1'b0),
      .upper_data    ('0),
      .upper_pop     (pair_pop[2 * h + 1]),
      .out_pop       (half_pop[h]),
      .out_ready     (half_ready[h]),
      .out_valid     (),
      .out_last      (),
      .out_data      (half_data[h])
    );
  end

  // root
  logic [51:0] root_data;

  tau_merge_node #(
    .SIDE_WORDS (12),
    .WORDS      (12),
    .ROOT       (1'b1)
  ) u_root (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .event_done    (event_done),
    .flush         (),
    .lower_stored  (half_ready[0]),
    .lower_word    (half_data[0]),
    .lower_word_pt (half_data[0][13:0]),
    .lower_valid   (1'b0),
    .lower_data    ('0),
    .lower_pop     (half_pop[0]),
    .upper_stored  (half_ready[1]),
    .upper_word    (half_data[1]),
    .upper_word_pt (half_data[1][13:0]),
    .upper_valid   (1'b0),
    .upper_data    ('0),
    .upper_pop     (half_pop[1]),
    .out_pop       (1'b0),
    .out_ready     (),
    .out_valid     (tau_valid),
    .out_last      (tau_last),
    .out_data      (root_data)
  );

  // events sent, whose low bits number the event on the port
  tau_event_counter u_event_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .event_done (tau_last),
    .count      (event_count)
  );

  assign tau_data = {8'd0, event_count[3:0], root_data};

endmodule
