module tau_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_done,
  output logic [31:0] count
);

  logic count_clk;

  tau_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (event_done),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  // wraps to 0 after 2^32 - 1
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
