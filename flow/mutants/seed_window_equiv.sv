module seed_window_equiv (
  input  logic             clk,
  input  logic             rst_n_in,
  input  logic             seeds_ready_in,
  input  logic             strips_ready_in,
  input  logic [24*14-1:0] store_pt_in,
  input  logic [23:0]      store_charge_in,
  input  logic [3:0]       seed_count_in,
  input  logic [12*5-1:0]  seed_slot_in
);

  // The inputs come from registers, as in the tile, so that they change only
  // after a rising edge and the clock gates' latches see them settled.
  logic             rst_n;
  logic             seeds_ready;
  logic             strips_ready;
  logic [24*14-1:0] store_pt;
  logic [23:0]      store_charge;
  logic [3:0]       seed_count;
  logic [12*5-1:0]  seed_slot;

  logic             rst_n_last;
  logic             unit_rst_n;

  always_ff @(posedge clk) begin
    rst_n        <= rst_n_in;
    rst_n_last   <= rst_n;
    seeds_ready  <= seeds_ready_in;
    strips_ready <= strips_ready_in;
    store_pt     <= store_pt_in;
    store_charge <= store_charge_in;
    seed_count   <= seed_count_in;
    seed_slot    <= seed_slot_in;
  end

  // Every reset lasts at least two cycles, as the interface's minimum of 16
  // gives. In the second the fetch position is 0 and the open gates load every
  // table entry alike.
  assign unit_rst_n = rst_n & rst_n_last;

  // both copies; the inputs tied low do not reach the seed table or the step
  tau_classifier u_reference (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (1'b0),
    .seed_min_pt   ('0),
    .signal_cone2  ('0),
    .iso_cone2     ('0),
    .mass_strip_lo ('0),
    .mass_strip_hi ('0),
    .mass_three_lo ('0),
    .mass_three_hi ('0),
    .cal_factors   ('0),
    .seeds_ready   (seeds_ready),
    .store_valid   ('0),
    .store_pt      (store_pt),
    .store_eta     ('0),
    .store_phi     ('0),
    .store_charge  (store_charge),
    .store_own     ('0),
    .seed_count    (seed_count),
    .seed_slot     (seed_slot),
    .strips_ready  (strips_ready),
    .strip_present ('0),
    .strip_pt      ('0),
    .strip_eta     ('0),
    .strip_phi     ('0),
    .strip_mask    ('0),
    .tau_valid     (),
    .tau_last      (),
    .tau_data      ()
  );

  `MUTANT u_mutant (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (1'b0),
    .seed_min_pt   ('0),
    .signal_cone2  ('0),
    .iso_cone2     ('0),
    .mass_strip_lo ('0),
    .mass_strip_hi ('0),
    .mass_three_lo ('0),
    .mass_three_hi ('0),
    .cal_factors   ('0),
    .seeds_ready   (seeds_ready),
    .store_valid   ('0),
    .store_pt      (store_pt),
    .store_eta     ('0),
    .store_phi     ('0),
    .store_charge  (store_charge),
    .store_own     ('0),
    .seed_count    (seed_count),
    .seed_slot     (seed_slot),
    .strips_ready  (strips_ready),
    .strip_present ('0),
    .strip_pt      ('0),
    .strip_eta     ('0),
    .strip_phi     ('0),
    .strip_mask    ('0),
    .tau_valid     (),
    .tau_last      (),
    .tau_data      ()
  );

  // compared from the second edge of a reset on, not counting the first edge
  // after power-up
  logic powered = 1'b0;
  logic reset_began = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    powered     <= 1'b1;
    reset_began <= powered && !unit_rst_n;
    if (reset_began && !unit_rst_n)
      reset_seen <= 1'b1;
  end

  logic [11:0] entry_gates_differ;
  logic        entry_gates_alike;

  for (genvar e = 0; e < 12; e++) begin : g_entry_gate
    assign entry_gates_differ[e] = u_mutant.u_seed_table.g_entry[e].u_gate.u_icg.enable_latch
                                   != u_reference.u_seed_table.g_entry[e].u_gate.u_icg.enable_latch;
  end

  assign entry_gates_alike = entry_gates_differ == '0;

  logic [3:0] step;

  assign step = u_reference.seed_step;

  // the window and its tail agree in every step that evaluates a seed or
  // shifts, and may differ only in idle cycles and in step 1
  always_comb begin
    if (reset_began) begin
      assert (u_mutant.u_seed_table.fetch_position == 4'd0);
      assert (u_reference.u_seed_table.fetch_position == 4'd0);
    end
    if (reset_seen) begin
      assert (u_mutant.seed_step == u_reference.seed_step);
      assert (u_mutant.u_seed_table.fetch_position == u_reference.u_seed_table.fetch_position);
      for (int e = 0; e < 12; e++)
        assert (u_mutant.u_seed_table.entry[e] == u_reference.u_seed_table.entry[e]);
      assert (entry_gates_alike);
      if (step >= 4'd2) begin
        assert (u_mutant.u_seed_table.tail_position == u_reference.u_seed_table.tail_position);
        for (int i = 0; i < 5; i++)
          assert (u_mutant.u_seed_table.window[i] == u_reference.u_seed_table.window[i]);
      end
    end
  end

endmodule
