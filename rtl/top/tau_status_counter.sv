module tau_status_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pulse,
  output logic [15:0] count
);

  logic count_clk;

  tau_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (pulse && count != 16'hffff),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
