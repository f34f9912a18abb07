module tau_regs (
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,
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
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        cfg_valid,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic [7:0]  border_window,
  output logic        apply_hold,
  input  logic        pipe_empty,
  input  logic [7:0]  cut_event_pulse,
  input  logic [7:0]  cut_candidate_pulse,
  input  logic [31:0] event_count
);

  logic request_toggle;
  logic request_write;
  logic [9:0] request_address;
  logic [15:0] request_data;
  logic [1:0] request_strobe;
  logic done_toggle;
  logic response_id;
  logic [31:0] response_data;
  logic apply_start;
  logic [63:0][15:0] tile_value;
  logic [7:0] border_value;
  logic [7:0][15:0] cut_events;
  logic [7:0][15:0] cut_candidates;
  logic axi_reset_n_q;
  logic file_rst_n;

  // the core side sees the AXI reset through an axi_clk flop, because the
  // port's 1000 ps input budget leaves no room for a path into clk
  always_ff @(posedge axi_clk) begin
    axi_reset_n_q <= s_axi_aresetn;
  end

  // The register file enters reset a clk edge after the rest of the core
  // domain, three edges after the first edge that samples rst_n low, so that
  // it performs the last transfer that the AXI slave takes: one taken at the
  // axi_clk edge that follows a reset edge midway between two axi_clk edges,
  // performed at the next clk edge.
  always_ff @(posedge clk) begin
    file_rst_n <= core_rst_n;
  end

  tau_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .s_axi_aresetn   (s_axi_aresetn),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .rst_n           (rst_n),
    .apply_busy      (apply_hold),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .done_toggle     (done_toggle),
    .response_id     (response_id),
    .response_data   (response_data)
  );

  tau_register_file u_register_file (
    .clk             (clk),
    .rst_n           (file_rst_n),
    .s_axi_aresetn   (axi_reset_n_q),
    .scan_en         (scan_en),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .done_toggle     (done_toggle),
    .response_id     (response_id),
    .response_data   (response_data),
    .apply_busy      (apply_hold),
    .apply_start     (apply_start),
    .tile_value      (tile_value),
    .border_value    (border_value),
    .cut_events      (cut_events),
    .cut_candidates  (cut_candidates),
    .event_count     (event_count)
  );

  tau_apply_control u_apply_control (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .apply_start   (apply_start),
    .pipe_empty    (pipe_empty),
    .tile_value    (tile_value),
    .border_value  (border_value),
    .applying      (apply_hold),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .border_window (border_window)
  );

  // status counters
  for (genvar region = 0; region < 8; region++) begin : g_region
    tau_status_counter u_cut_events (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .pulse   (cut_event_pulse[region]),
      .count   (cut_events[region])
    );

    tau_status_counter u_cut_candidates (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .pulse   (cut_candidate_pulse[region]),
      .count   (cut_candidates[region])
    );
  end

endmodule
