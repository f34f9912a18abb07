module batanghari_tau (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,
  input  logic        rgn0_valid,
  input  logic        rgn0_last,
  input  logic [63:0] rgn0_data,
  input  logic        rgn1_valid,
  input  logic        rgn1_last,
  input  logic [63:0] rgn1_data,
  input  logic        rgn2_valid,
  input  logic        rgn2_last,
  input  logic [63:0] rgn2_data,
  input  logic        rgn3_valid,
  input  logic        rgn3_last,
  input  logic [63:0] rgn3_data,
  input  logic        rgn4_valid,
  input  logic        rgn4_last,
  input  logic [63:0] rgn4_data,
  input  logic        rgn5_valid,
  input  logic        rgn5_last,
  input  logic [63:0] rgn5_data,
  input  logic        rgn6_valid,
  input  logic        rgn6_last,
  input  logic [63:0] rgn6_data,
  input  logic        rgn7_valid,
  input  logic        rgn7_last,
  input  logic [63:0] rgn7_data,
  output logic        tau_valid,
  output logic        tau_last,
  output logic [63:0] tau_data,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // Reset pipeline from the west edge. The scheduler and the merge tree lie
  // away from the west column and take copies of core_rst_n of their own.
  logic       edge_rst_n;
  logic       core_rst_n;
  logic       scheduler_rst_n;
  logic       merge_rst_n;
  logic [7:0] region_rst_n;
  logic [7:0] tile_rst_n;

  always_ff @(posedge clk) begin
    edge_rst_n      <= rst_n;
    core_rst_n      <= edge_rst_n;
    scheduler_rst_n <= edge_rst_n;
    merge_rst_n     <= edge_rst_n;
    region_rst_n    <= {8{edge_rst_n}};
    tile_rst_n      <= region_rst_n;
  end

  // register block
  logic        regs_cfg_valid;
  logic [5:0]  regs_cfg_addr;
  logic [15:0] regs_cfg_data;
  logic [7:0]  border_window;
  logic        apply_hold;
  logic        pipe_empty;
  logic [7:0]  cut_event_pulse;
  logic [7:0]  cut_candidate_pulse;
  logic [31:0] event_count;

  tau_regs u_regs (
    .axi_clk             (axi_clk),
    .s_axi_aresetn       (s_axi_aresetn),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .cfg_valid           (regs_cfg_valid),
    .cfg_addr            (regs_cfg_addr),
    .cfg_data            (regs_cfg_data),
    .border_window       (border_window),
    .apply_hold          (apply_hold),
    .pipe_empty          (pipe_empty),
    .cut_event_pulse     (cut_event_pulse),
    .cut_candidate_pulse (cut_candidate_pulse),
    .event_count         (event_count)
  );

  // configuration bus along the north band, four stages to every tile
  logic             cfg_west_valid;
  logic [21:0]      cfg_west;
  logic             cfg_middle_valid;
  logic [21:0]      cfg_middle;
  logic [1:0]       cfg_half_valid;
  logic [1:0][21:0] cfg_half;
  logic [7:0]       cfg_tile_valid;
  logic [7:0][21:0] cfg_tile;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_west_valid   <= 1'b0;
      cfg_middle_valid <= 1'b0;
      cfg_half_valid   <= '0;
      cfg_tile_valid   <= '0;
    end else begin
      cfg_west_valid   <= regs_cfg_valid;
      cfg_middle_valid <= cfg_west_valid;
      cfg_half_valid   <= {2{cfg_middle_valid}};
      cfg_tile_valid   <= {{4{cfg_half_valid[1]}}, {4{cfg_half_valid[0]}}};
    end
    cfg_west   <= {regs_cfg_addr, regs_cfg_data};
    cfg_middle <= cfg_west;
    cfg_half   <= {2{cfg_middle}};
    cfg_tile   <= {{4{cfg_half[1]}}, {4{cfg_half[0]}}};
  end

  // The border window takes the same four stages to the feeders. It changes
  // only during an apply, which holds the scheduler for 8 more cycles.
  logic [7:0]      border_west;
  logic [7:0]      border_middle;
  logic [1:0][7:0] border_half;
  logic [7:0][7:0] border_region;

  always_ff @(posedge clk) begin
    border_west   <= border_window;
    border_middle <= border_west;
    border_half   <= {2{border_middle}};
    border_region <= {{4{border_half[1]}}, {4{border_half[0]}}};
  end

  // scheduler
  logic       phase_start;
  logic [7:0] event_ready;
  logic [7:0] queue_high;

  tau_scheduler u_scheduler (
    .clk         (clk),
    .rst_n       (scheduler_rst_n),
    .event_ready (event_ready),
    .queue_high  (queue_high),
    .apply_hold  (apply_hold),
    .phase_start (phase_start),
    .pipe_empty  (pipe_empty)
  );

  // regions
  logic [7:0]       rgn_valid;
  logic [7:0]       rgn_last;
  logic [7:0][37:0] rgn_data;

  assign rgn_valid = {rgn7_valid, rgn6_valid, rgn5_valid, rgn4_valid, rgn3_valid, rgn2_valid, rgn1_valid, rgn0_valid};
  assign rgn_last  = {rgn7_last, rgn6_last, rgn5_last, rgn4_last, rgn3_last, rgn2_last, rgn1_last, rgn0_last};
  assign rgn_data  = {rgn7_data[37:0],
                       rgn6_data[37:0],
                       rgn5_data[37:0],
                       rgn4_data[37:0],
                       rgn3_data[37:0],
                       rgn2_data[37:0],
                       rgn1_data[37:0],
                       rgn0_data[37:0]};

  logic [7:0]       lane_start;
  logic [7:0][37:0] lane_own;
  logic [7:0][37:0] lane_east;
  logic [7:0][37:0] lane_west;

  for (genvar r = 0; r < 8; r++) begin : g_region
    logic [127:0] read_data;
    logic         read_word;
    logic         read_valid;
    logic         read_first;

    tau_ingress u_ingress (
      .clk                 (clk),
      .rst_n               (region_rst_n[r]),
      .scan_en             (scan_en),
      .rgn_valid           (rgn_valid[r]),
      .rgn_last            (rgn_last[r]),
      .rgn_data            (rgn_data[r]),
      .phase_start         (phase_start),
      .event_ready         (event_ready[r]),
      .queue_high          (queue_high[r]),
      .read_data           (read_data),
      .read_word           (read_word),
      .read_valid          (read_valid),
      .read_first          (read_first),
      .cut_event_pulse     (cut_event_pulse[r]),
      .cut_candidate_pulse (cut_candidate_pulse[r])
    );

    tau_feeder u_feeder (
      .clk           (clk),
      .rst_n         (region_rst_n[r]),
      .border_window (border_region[r]),
      .read_data     (read_data),
      .read_word     (read_word),
      .read_valid    (read_valid),
      .read_first    (read_first),
      .lane_start    (lane_start[r]),
      .lane_own      (lane_own[r]),
      .lane_east     (lane_east[r]),
      .lane_west     (lane_west[r])
    );
  end

  // One lane stage ahead of every tile, because the lanes between regions 7
  // and 0 cross the strip. A tile's west lane comes from the region below it,
  // its east lane from the region above, with regions 7 and 0 adjacent.
  logic [7:0]       tile_start;
  logic [7:0][37:0] tile_own;
  logic [7:0][37:0] tile_west;
  logic [7:0][37:0] tile_east;

  for (genvar r = 0; r < 8; r++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!region_rst_n[r]) begin
        tile_start[r] <= 1'b0;
      end else begin
        tile_start[r] <= lane_start[r];
      end
      tile_own[r]  <= lane_own[r];
      tile_west[r] <= lane_east[(r + 7) % 8];
      tile_east[r] <= lane_west[(r + 1) % 8];
    end
  end

  logic [7:0]       tile_valid;
  logic [7:0]       tile_last;
  logic [7:0][50:0] tile_data;

  for (genvar r = 0; r < 8; r++) begin : g_tile
    logic [15:0] tile_scan_out;

    tau_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n[r]),
      .cand_start (tile_start[r]),
      .cand_own   (tile_own[r]),
      .cand_west  (tile_west[r]),
      .cand_east  (tile_east[r]),
      .tau_valid  (tile_valid[r]),
      .tau_last   (tile_last[r]),
      .tau_data   (tile_data[r]),
      .cfg_valid  (cfg_tile_valid[r]),
      .cfg_addr   (cfg_tile[r][21:16]),
      .cfg_data   (cfg_tile[r][15:0]),
      .scan_en    (scan_en),
      .scan_in    (16'd0),
      .scan_out   (tile_scan_out)
    );
  end

  // merge tree and tau output
  tau_merge u_merge (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_valid),
    .tile_data  (tile_data),
    .tau_valid   (tau_valid),
    .tau_last    (tau_last),
    .tau_data    (tau_data),
    .event_count (event_count)
  );

endmodule
