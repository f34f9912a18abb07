module tau_event_counter_saturating (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_done,
  output logic [31:0] count
);

  logic gated_clk;

  tau_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (event_done),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk)
    if (!rst_n)
      count <= '0;
    else if (count != '1)
      count <= count + 32'd1;

endmodule
