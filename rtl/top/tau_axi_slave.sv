module tau_axi_slave (
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,
  input  logic        scan_en,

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

  input  logic        rst_n,
  input  logic        apply_busy,
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_data,
  output logic [1:0]  request_strobe,
  input  logic        done_toggle,
  input  logic        response_id,
  input  logic [31:0] response_data
);

  localparam logic [15:0] BLOCK_ID_HIGH = 16'h5441;

  logic waiting;
  logic idle;
  logic take_write;
  logic take_read;
  logic done;
  logic write_done;
  logic read_done;
  logic request_clk;
  logic rdata_clk;
  logic read_id;
  logic [15:0] read_high;

  // Accept decision. A ready raised at an axi_clk edge completes the handshake
  // at the next one and cannot be withdrawn in between, so the decision reads
  // rst_n at the pin, as the clk register that starts the core reset samples
  // it at the same edge: no ready is raised at an edge that samples rst_n low.
  // A ready raised one clk edge before the first edge that samples rst_n low
  // still completes; the register file stays out of reset until it has
  // performed that transfer.
  assign idle = !(s_axi_awready || s_axi_arready || waiting || s_axi_bvalid || s_axi_rvalid);
  assign take_write = idle && rst_n && !apply_busy && s_axi_awvalid && s_axi_wvalid;
  assign take_read = idle && rst_n && s_axi_arvalid && !take_write;

  // The core copies request_toggle into done_toggle one clk cycle after it changes and acts
  // only while the two differ. Both clocks rise together and the crossing is timed as a
  // single-cycle path, so no synchronizer is needed and a request acts once whatever the phase.
  assign done = done_toggle == request_toggle;
  assign write_done = waiting && done && request_write;
  assign read_done = waiting && done && !request_write;

  // handshake state
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
      waiting <= 1'b0;
      request_toggle <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= take_write;
      s_axi_arready <= take_read;

      if (s_axi_awready || s_axi_arready) begin
        waiting <= 1'b1;
        request_toggle <= !request_toggle;
      end else if (waiting && done) begin
        waiting <= 1'b0;
      end

      if (write_done) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (read_done) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // request capture
  tau_clock_gate u_request_gate (
    .clk     (axi_clk),
    .rst_n   (s_axi_aresetn),
    .enable  (s_axi_awready || s_axi_arready),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= s_axi_awready;
    request_address <= s_axi_awready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    request_data <= s_axi_wdata[15:0];
    request_strobe <= s_axi_wstrb[1:0];
  end

  // read data
  tau_clock_gate u_rdata_gate (
    .clk     (axi_clk),
    .rst_n   (s_axi_aresetn),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!s_axi_aresetn) begin
      read_id <= 1'b0;
      read_high <= '0;
      s_axi_rdata[15:0] <= '0;
    end else begin
      read_id <= response_id;
      read_high <= response_data[31:16];
      s_axi_rdata[15:0] <= response_data[15:0];
    end
  end

  // the upper half of ID is added here, EVENT_COUNT's comes with the response
  assign s_axi_rdata[31:16] = read_id ? BLOCK_ID_HIGH : read_high;

  // every transfer taken is performed, so every response is OKAY
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_wready = s_axi_awready;

endmodule
