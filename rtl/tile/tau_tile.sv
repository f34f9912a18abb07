module tau_tile #(
  parameter int NUM_STRIPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cand_start,
  input  logic [37:0] cand_own,
  input  logic [37:0] cand_west,
  input  logic [37:0] cand_east,
  output logic        tau_valid,
  output logic        tau_last,
  output logic [50:0] tau_data,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STRIP_DELAY = NUM_STRIPS;

  assign scan_out = '0;

  // port registers
  logic        tile_rst_n;
  logic        start_q;
  logic [37:0] own_q;
  logic [37:0] west_q;
  logic [37:0] east_q;
  logic        cfg_valid_q;
  logic [5:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // The port registers have no reset, so that a frame or write that starts
  // in the first cycle after rst_n rises is not lost to the reset delay.
  always_ff @(posedge clk) begin
    start_q <= cand_start;
    cfg_valid_q <= cfg_valid;
    own_q <= cand_own;
    west_q <= cand_west;
    east_q <= cand_east;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // configuration copy
  logic [13:0]  seed_min_pt;
  logic [7:0]   strip_deta;
  logic [7:0]   strip_dphi;
  logic [15:0]  signal_cone2;
  logic [15:0]  iso_cone2;
  logic [15:0]  mass_strip_lo;
  logic [15:0]  mass_strip_hi;
  logic [15:0]  mass_three_lo;
  logic [15:0]  mass_three_hi;
  logic [239:0] cal_factors;

  tau_tile_config u_config (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_data      (cfg_data_q),
    .seed_min_pt   (seed_min_pt),
    .strip_deta    (strip_deta),
    .strip_dphi    (strip_dphi),
    .signal_cone2  (signal_cone2),
    .iso_cone2     (iso_cone2),
    .mass_strip_lo (mass_strip_lo),
    .mass_strip_hi (mass_strip_hi),
    .mass_three_lo (mass_three_lo),
    .mass_three_hi (mass_three_hi),
    .cal_factors   (cal_factors)
  );

  // input store and order
  logic             work_load;
  logic [23:0]      pool;
  logic [23:0]      work_valid;
  logic [23:0]      work_charged;
  logic [24*14-1:0] work_pt;
  logic [24*10-1:0] work_eta;
  logic [24*10-1:0] work_phi;
  logic [23:0]      work_charge;
  logic [23:0]      work_own;
  logic [24*24-1:0] work_order;
  logic [3:0]       work_seed_count;

  tau_tile_store u_store (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .start           (start_q),
    .cand_own        (own_q),
    .cand_west       (west_q),
    .cand_east       (east_q),
    .work_load       (work_load),
    .pool            (pool),
    .work_valid      (work_valid),
    .work_charged    (work_charged),
    .work_pt         (work_pt),
    .work_eta        (work_eta),
    .work_phi        (work_phi),
    .work_charge     (work_charge),
    .work_own        (work_own),
    .work_order      (work_order),
    .work_seed_count (work_seed_count)
  );

  // seed list
  logic             seeds_ready;
  logic [23:0]      store_valid;
  logic [24*14-1:0] store_pt;
  logic [24*10-1:0] store_eta;
  logic [24*10-1:0] store_phi;
  logic [23:0]      store_charge;
  logic [23:0]      store_own;
  logic [3:0]       seed_count;
  logic [12*5-1:0]  seed_slot;

  tau_seed_list u_seed_list (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .work_load       (work_load),
    .work_valid      (work_valid),
    .work_charged    (work_charged),
    .work_pt         (work_pt),
    .work_eta        (work_eta),
    .work_phi        (work_phi),
    .work_charge     (work_charge),
    .work_own        (work_own),
    .work_order      (work_order),
    .work_seed_count (work_seed_count),
    .seeds_ready     (seeds_ready),
    .store_valid     (store_valid),
    .store_pt        (store_pt),
    .store_eta       (store_eta),
    .store_phi       (store_phi),
    .store_charge    (store_charge),
    .store_own       (store_own),
    .seed_count      (seed_count),
    .seed_slot       (seed_slot)
  );

  // strips
  logic                     strips_ready;
  logic [NUM_STRIPS-1:0]    strip_present;
  logic [NUM_STRIPS*14-1:0] strip_pt;
  logic [NUM_STRIPS*10-1:0] strip_eta;
  logic [NUM_STRIPS*10-1:0] strip_phi;
  logic [NUM_STRIPS*24-1:0] strip_mask;

  tau_strip_builder #(
    .NUM_STRIPS (NUM_STRIPS)
  ) u_strip_builder (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .work_load     (work_load),
    .pool          (pool),
    .work_pt       (work_pt),
    .work_eta      (work_eta),
    .work_phi      (work_phi),
    .work_order    (work_order),
    .strip_deta    (strip_deta),
    .strip_dphi    (strip_dphi),
    .strips_ready  (strips_ready),
    .strip_present (strip_present),
    .strip_pt      (strip_pt),
    .strip_eta     (strip_eta),
    .strip_phi     (strip_phi),
    .strip_mask    (strip_mask)
  );

  strip_timing : assert property (
    @(posedge clk) disable iff (!rst_n || !tile_rst_n) strips_ready |-> $past(seeds_ready, STRIP_DELAY)
  );

  // pairing, claims, isolation, calibration and output list
  tau_classifier #(
    .NUM_STRIPS (NUM_STRIPS)
  ) u_classifier (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .seed_min_pt   (seed_min_pt),
    .signal_cone2  (signal_cone2),
    .iso_cone2     (iso_cone2),
    .mass_strip_lo (mass_strip_lo),
    .mass_strip_hi (mass_strip_hi),
    .mass_three_lo (mass_three_lo),
    .mass_three_hi (mass_three_hi),
    .cal_factors   (cal_factors),
    .seeds_ready   (seeds_ready),
    .store_valid   (store_valid),
    .store_pt      (store_pt),
    .store_eta     (store_eta),
    .store_phi     (store_phi),
    .store_charge  (store_charge),
    .store_own     (store_own),
    .seed_count    (seed_count),
    .seed_slot     (seed_slot),
    .strips_ready  (strips_ready),
    .strip_present (strip_present),
    .strip_pt      (strip_pt),
    .strip_eta     (strip_eta),
    .strip_phi     (strip_phi),
    .strip_mask    (strip_mask),
    .tau_valid     (tau_valid),
    .tau_last      (tau_last),
    .tau_data      (tau_data)
  );

endmodule
