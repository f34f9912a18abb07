module event_counter_wrap (
  input  logic clk,
  input  logic rst_n_in,
  input  logic event_done_in
);

  // The inputs come from registers, as in the merge, so that they change
  // only after a rising edge and the clock gate's latch sees them settled.
  logic rst_n;
  logic event_done;

  always_ff @(posedge clk) begin
    rst_n      <= rst_n_in;
    event_done <= event_done_in;
  end

  logic [31:0] count;

  `COUNTER u_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .event_done (event_done),
    .count      (count)
  );

  // The count starts from any value. The first edge after power-up does not
  // count, because the clock gate's latch may power up closed.
  logic        powered = 1'b0;
  logic        checked = 1'b0;
  logic [31:0] previous_count;
  logic        previous_rst_n;
  logic        previous_done;

  always_ff @(posedge clk) begin
    powered        <= 1'b1;
    checked        <= powered;
    previous_count <= count;
    previous_rst_n <= rst_n;
    previous_done  <= event_done;
  end

  always_comb begin
    if (checked) begin
      if (!previous_rst_n)
        assert (count == 32'd0);
      else if (previous_done)
        assert (count == previous_count + 32'd1);
      else
        assert (count == previous_count);

      // the wrap
      if (previous_rst_n && previous_done && previous_count == 32'hffff_ffff)
        assert (count == 32'd0);
    end
  end

endmodule
