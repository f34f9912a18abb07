module tau_scheduler (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] event_ready,
  input  logic [7:0] queue_high,
  input  logic       apply_hold,

  output logic       phase_start,
  output logic       pipe_empty
);

  // The last output word of an event leaves 76 cycles after its start at the
  // latest: 4 to the tiles' ports, at most 57 to a tile's first tau (its
  // last comes at most 60 after cand_start), 4 through capture, pairs,
  // halves and root, and 11 for the remaining output words.
  localparam int DRAIN_CYCLES = 77;

  // Region status is registered here, a cycle after the ingress, because the
  // outer regions lie half the strip away. apply_hold is not delayed: an apply
  // and a start must never meet.
  logic [7:0] ready_seen;
  logic [7:0] high_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      high_seen  <= '0;
    end else begin
      ready_seen <= event_ready;
      high_seen  <= queue_high;
    end
  end

  logic [4:0] wait_count;
  logic [6:0] drain_count;
  logic       start_now;

  assign start_now = wait_count == 5'd0 && &ready_seen && !(|high_seen) && !apply_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_start <= 1'b0;
      wait_count  <= '0;
      drain_count <= 7'(DRAIN_CYCLES);
      pipe_empty  <= 1'b1;
    end else begin
      phase_start <= start_now;

      // one phase every 24 cycles
      if (start_now) begin
        wait_count <= 5'd23;
      end else if (wait_count != 5'd0) begin
        wait_count <= wait_count - 5'd1;
      end

      if (start_now) begin
        drain_count <= '0;
      end else if (drain_count != 7'(DRAIN_CYCLES)) begin
        drain_count <= drain_count + 7'd1;
      end
      pipe_empty <= !start_now && drain_count >= 7'(DRAIN_CYCLES - 1);
    end
  end

endmodule
