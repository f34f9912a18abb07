module write_queue_equiv (
  input  logic        clk,
  input  logic        rst_n_in,
  input  logic [83:0] pair_entry_in,
  input  logic [83:0] shared_entry_in,
  input  logic        pair_in,
  input  logic        shared_in,
  input  logic        stored_end_in,
  input  logic        mark_end_in,
  input  logic        read_now_in
);

  // The inputs come from registers, as in the ingress, so that they change
  // only after a rising edge and the clock gates' latches see them settled.
  logic        rst_n;
  logic [83:0] pair_entry;
  logic [83:0] shared_entry;
  logic        pair;
  logic        shared;
  logic        stored_end;
  logic        mark_end;
  logic        read_now;

  always_ff @(posedge clk) begin
    rst_n        <= rst_n_in;
    pair_entry   <= pair_entry_in;
    shared_entry <= shared_entry_in;
    pair         <= pair_in;
    shared       <= shared_in;
    stored_end   <= stored_end_in;
    mark_end     <= mark_end_in;
    read_now     <= read_now_in;
  end

  logic        reference_nonempty;
  logic        reference_settled;
  logic        reference_high;
  logic [83:0] reference_head_entry;
  logic        reference_head_end;
  logic        mutant_nonempty;
  logic        mutant_settled;
  logic        mutant_high;
  logic [83:0] mutant_head_entry;
  logic        mutant_head_end;

  // both copies wired as in the ingress
  tau_write_queue u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pair_entry   (pair_entry),
    .shared_entry (shared_entry),
    .first_pair   (pair),
    .push_first   (pair || shared),
    .first_end    (stored_end && !(pair && shared)),
    .push_second  (pair && shared),
    .second_end   (1'b1),
    .mark_end     (mark_end),
    .pop          (reference_nonempty && !read_now),
    .nonempty     (reference_nonempty),
    .settled      (reference_settled),
    .high         (reference_high),
    .head_entry   (reference_head_entry),
    .head_end     (reference_head_end)
  );

  `MUTANT u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pair_entry   (pair_entry),
    .shared_entry (shared_entry),
    .first_pair   (pair),
    .push_first   (pair || shared),
    .first_end    (stored_end && !(pair && shared)),
    .push_second  (pair && shared),
    .second_end   (1'b1),
    .mark_end     (mark_end),
    .pop          (mutant_nonempty && !read_now),
    .nonempty     (mutant_nonempty),
    .settled      (mutant_settled),
    .high         (mutant_high),
    .head_entry   (mutant_head_entry),
    .head_end     (mutant_head_end)
  );

  // Compared from a reset edge on. The first edge after power-up does not
  // count, because the clock gates' latches may power up closed.
  logic powered = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
    if (powered && !rst_n)
      reset_seen <= 1'b1;
  end

  // the head word counts only while the queue holds one, since the
  // ingress reads it only with write_now
  always_comb begin
    if (reset_seen) begin
      assert (mutant_nonempty == reference_nonempty);
      assert (mutant_settled == reference_settled);
      assert (mutant_high == reference_high);
      if (reference_nonempty) begin
        assert (mutant_head_entry == reference_head_entry);
        assert (mutant_head_end == reference_head_end);
      end
    end
  end

`ifndef OUTPUTS_ONLY
  // Strengthening invariants, proven with the outputs. An entry whose word or
  // end flag differs has not been written since the reset: the power-up reset
  // loads every entry from a bus picked by unreset registers, and the mutant
  // keeps entry 6 through every reset.
  function automatic logic [3:0] position(input logic [8:0] one_hot);
    position = '0;
    for (int i = 0; i < 9; i++)
      if (one_hot[i])
        position = 4'(i);
  endfunction

  logic [3:0] head_position;
  logic [8:0] entry_differs;

  assign head_position = position(u_reference.head);

  for (genvar i = 0; i < 9; i++) begin : g_entry
    assign entry_differs[i] = u_mutant.g_entry[i].data != u_reference.g_entry[i].data;
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_mutant.head == u_reference.head);
      assert (u_mutant.tail == u_reference.tail);
      assert (u_mutant.tail_bus == u_reference.tail_bus);
      assert (u_mutant.count == u_reference.count);
      assert (u_mutant.high == u_reference.high);
      // head one-hot
      assert (u_reference.head != 9'd0 && (u_reference.head & (u_reference.head - 9'd1)) == 9'd0);
      for (int i = 0; i < 9; i++) begin
        if (entry_differs[i] || u_mutant.end_flag[i] != u_reference.end_flag[i]) begin
          assert (4'(i) >= u_reference.tail);
          assert (head_position <= u_reference.tail);
          assert (u_reference.count == u_reference.tail - head_position);
        end
      end
    end
  end
`endif

endmodule
