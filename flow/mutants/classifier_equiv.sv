module classifier_equiv (
  input  logic             clk,
  input  logic             rst_n_in,
  input  logic [13:0]      seed_min_pt_in,
  input  logic [15:0]      signal_cone2_in,
  input  logic [15:0]      iso_cone2_in,
  input  logic [15:0]      mass_strip_lo_in,
  input  logic [15:0]      mass_strip_hi_in,
  input  logic [15:0]      mass_three_lo_in,
  input  logic [15:0]      mass_three_hi_in,
  input  logic [239:0]     cal_factors_in,
  input  logic             seeds_ready_in,
  input  logic [23:0]      store_valid_in,
  input  logic [24*14-1:0] store_pt_in,
  input  logic [24*10-1:0] store_eta_in,
  input  logic [24*10-1:0] store_phi_in,
  input  logic [23:0]      store_charge_in,
  input  logic [23:0]      store_own_in,
  input  logic [3:0]       seed_count_in,
  input  logic [12*5-1:0]  seed_slot_in,
  input  logic             strips_ready_in,
  input  logic [4-1:0]     strip_present_in,
  input  logic [4*14-1:0]  strip_pt_in,
  input  logic [4*10-1:0]  strip_eta_in,
  input  logic [4*10-1:0]  strip_phi_in,
  input  logic [4*24-1:0]  strip_mask_in
);

  // The inputs come from registers, as in the tile, so that they change only
  // after a rising edge and the clock gates' latches see them settled.
  logic             rst_n;
  logic             rst_n_last;
  logic             unit_rst_n;
  logic [13:0]      seed_min_pt;
  logic [15:0]      signal_cone2;
  logic [15:0]      iso_cone2;
  logic [15:0]      mass_strip_lo;
  logic [15:0]      mass_strip_hi;
  logic [15:0]      mass_three_lo;
  logic [15:0]      mass_three_hi;
  logic [239:0]     cal_factors;
  logic             seeds_ready;
  logic [23:0]      store_valid;
  logic [24*14-1:0] store_pt;
  logic [24*10-1:0] store_eta;
  logic [24*10-1:0] store_phi;
  logic [23:0]      store_charge;
  logic [23:0]      store_own;
  logic [3:0]       seed_count;
  logic [12*5-1:0]  seed_slot;
  logic             strips_ready;
  logic [4-1:0]     strip_present;
  logic [4*14-1:0]  strip_pt;
  logic [4*10-1:0]  strip_eta;
  logic [4*10-1:0]  strip_phi;
  logic [4*24-1:0]  strip_mask;

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_in;
    rst_n_last    <= rst_n;
    seed_min_pt   <= seed_min_pt_in;
    signal_cone2  <= signal_cone2_in;
    iso_cone2     <= iso_cone2_in;
    mass_strip_lo <= mass_strip_lo_in;
    mass_strip_hi <= mass_strip_hi_in;
    mass_three_lo <= mass_three_lo_in;
    mass_three_hi <= mass_three_hi_in;
    cal_factors   <= cal_factors_in;
    seeds_ready   <= seeds_ready_in;
    store_valid   <= store_valid_in;
    store_pt      <= store_pt_in;
    store_eta     <= store_eta_in;
    store_phi     <= store_phi_in;
    store_charge  <= store_charge_in;
    store_own     <= store_own_in;
    seed_slot     <= seed_slot_in;
    strips_ready  <= strips_ready_in;
    strip_present <= strip_present_in;
    strip_pt      <= strip_pt_in;
    strip_eta     <= strip_eta_in;
    strip_phi     <= strip_phi_in;
    strip_mask    <= strip_mask_in;
  end

  // Every reset lasts at least two cycles, as the interface's minimum of 16
  // gives. The seed count behaves as the seed list's register: at most 12, from
  // the store's clamp, and 0 after a reset edge.
  assign unit_rst_n = rst_n & rst_n_last;

  always_ff @(posedge clk)
    if (!unit_rst_n)
      seed_count <= 4'd0;
    else
      seed_count <= (seed_count_in > 4'd12) ? 4'd12 : seed_count_in;

  logic             reference_tau_valid;
  logic             mutant_tau_valid;
  logic             reference_tau_last;
  logic             mutant_tau_last;
  logic [50:0]      reference_tau_data;
  logic [50:0]      mutant_tau_data;

  tau_classifier u_reference (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_n         (unit_rst_n),
    .seed_min_pt   (seed_min_pt),
    .signal_cone2  (signal_cone2),
    .iso_cone2     (iso_cone2),
    .mass_strip_lo (mass_strip_lo),
    .mass_strip_hi (mass_strip_hi),
    .mass_three_lo (mass_three_lo),
    .mass_three_hi (mass_three_hi),
    .cal_factors   (cal_factors),
    .seeds_ready   (seeds_ready),
    .store_valid   (store_valid),
    .store_pt      (store_pt),
    .store_eta     (store_eta),
    .store_phi     (store_phi),
    .store_charge  (store_charge),
    .store_own     (store_own),
    .seed_count    (seed_count),
    .seed_slot     (seed_slot),
    .strips_ready  (strips_ready),
    .strip_present (strip_present),
    .strip_pt      (strip_pt),
    .strip_eta     (strip_eta),
    .strip_phi     (strip_phi),
    .strip_mask    (strip_mask),
    .tau_valid     (reference_tau_valid),
    .tau_last      (reference_tau_last),
    .tau_data      (reference_tau_data)
  );

  `MUTANT u_mutant (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_n         (unit_rst_n),
    .seed_min_pt   (seed_min_pt),
    .signal_cone2  (signal_cone2),
    .iso_cone2     (iso_cone2),
    .mass_strip_lo (mass_strip_lo),
    .mass_strip_hi (mass_strip_hi),
    .mass_three_lo (mass_three_lo),
    .mass_three_hi (mass_three_hi),
    .cal_factors   (cal_factors),
    .seeds_ready   (seeds_ready),
    .store_valid   (store_valid),
    .store_pt      (store_pt),
    .store_eta     (store_eta),
    .store_phi     (store_phi),
    .store_charge  (store_charge),
    .store_own     (store_own),
    .seed_count    (seed_count),
    .seed_slot     (seed_slot),
    .strips_ready  (strips_ready),
    .strip_present (strip_present),
    .strip_pt      (strip_pt),
    .strip_eta     (strip_eta),
    .strip_phi     (strip_phi),
    .strip_mask    (strip_mask),
    .tau_valid     (mutant_tau_valid),
    .tau_last      (mutant_tau_last),
    .tau_data      (mutant_tau_data)
  );

  // outputs
  always_comb begin
    assert (mutant_tau_valid == reference_tau_valid);
    assert (mutant_tau_last == reference_tau_last);
    assert (mutant_tau_data == reference_tau_data);
  end

  // Strengthening invariants, proven with the outputs. Registers outside the
  // window's reach, and those that hold a value over many cycles, are equal.
  // The window and its tail are equal from step 2 to 15. The pipelines between
  // them are left free and flush within the induction depth.
  always_comb begin
    assert (u_mutant.seed_step == u_reference.seed_step);
    assert (u_mutant.stage_valid == u_reference.stage_valid);
    assert (u_mutant.position == u_reference.position);
    assert (u_mutant.last_stage == u_reference.last_stage);
    assert (u_mutant.u_seed_table.fetch_position == u_reference.u_seed_table.fetch_position);
    assert (u_mutant.u_seed_table.stream_first == u_reference.u_seed_table.stream_first);
    assert (u_mutant.u_seed_table.stream_pt == u_reference.u_seed_table.stream_pt);
    assert (u_mutant.u_seed_table.stream_eta == u_reference.u_seed_table.stream_eta);
    assert (u_mutant.u_seed_table.stream_phi == u_reference.u_seed_table.stream_phi);
    assert (u_mutant.u_seed_table.stream_charge == u_reference.u_seed_table.stream_charge);
    assert (u_mutant.u_hypotheses.active_1 == u_reference.u_hypotheses.active_1);
    assert (u_mutant.u_hypotheses.active_2 == u_reference.u_hypotheses.active_2);
    assert (u_mutant.u_pair_terms.back_pt == u_reference.u_pair_terms.back_pt);
    assert (u_mutant.u_pair_terms.back_eta == u_reference.u_pair_terms.back_eta);
    assert (u_mutant.u_pair_terms.back_phi == u_reference.u_pair_terms.back_phi);
    assert (u_mutant.u_pair_terms.back_charge == u_reference.u_pair_terms.back_charge);
    assert (u_mutant.u_pair_terms.unit_mass == u_reference.u_pair_terms.unit_mass);
    assert (u_mutant.u_pair_terms.unit_cone == u_reference.u_pair_terms.unit_cone);
    assert (u_mutant.u_pair_terms.mass_line1 == u_reference.u_pair_terms.mass_line1);
    assert (u_mutant.u_pair_terms.mass_line2 == u_reference.u_pair_terms.mass_line2);
    assert (u_mutant.u_pair_terms.mass_line3 == u_reference.u_pair_terms.mass_line3);
    assert (u_mutant.u_pair_terms.cone_line1 == u_reference.u_pair_terms.cone_line1);
    assert (u_mutant.u_pair_terms.cone_line2 == u_reference.u_pair_terms.cone_line2);
    assert (u_mutant.u_pair_terms.cone_line3 == u_reference.u_pair_terms.cone_line3);
    assert (u_mutant.u_pair_terms.running == u_reference.u_pair_terms.running);
    assert (u_mutant.u_pair_terms.step == u_reference.u_pair_terms.step);
    assert (u_mutant.u_isolation.eta_step == u_reference.u_isolation.eta_step);
    assert (u_mutant.u_isolation.phi_step == u_reference.u_isolation.phi_step);
    assert (u_mutant.u_isolation.writing == u_reference.u_isolation.writing);
    assert (u_mutant.u_isolation.write_position == u_reference.u_isolation.write_position);
    assert (u_mutant.u_isolation.seed_cone == u_reference.u_isolation.seed_cone);
    assert (u_mutant.u_isolation.pt == u_reference.u_isolation.pt);
    assert (u_mutant.u_claim_arbiter.claimed == u_reference.u_claim_arbiter.claimed);
    assert (u_mutant.u_output_list.entry == u_reference.u_output_list.entry);
    assert (u_mutant.u_output_list.send_count == u_reference.u_output_list.send_count);
    assert (u_mutant.u_output_list.tau_valid == u_reference.u_output_list.tau_valid);
    assert (u_mutant.u_output_list.tau_last == u_reference.u_output_list.tau_last);
    assert (u_mutant.u_output_list.tau_data == u_reference.u_output_list.tau_data);
    if (u_reference.seed_step >= 4'd2) begin
      assert (u_mutant.u_seed_table.tail_position == u_reference.u_seed_table.tail_position);
      assert (u_mutant.u_seed_table.window == u_reference.u_seed_table.window);
    end
  end

  // tables and mass units
  for (genvar p = 0; p < 12; p++) begin : g_table
    always_comb begin
      assert (u_mutant.u_seed_table.g_entry[p].value == u_reference.u_seed_table.g_entry[p].value);
      assert (u_mutant.u_pair_terms.g_table[p].row == u_reference.u_pair_terms.g_table[p].row);
      assert (u_mutant.u_isolation.g_table[p].row == u_reference.u_isolation.g_table[p].row);
    end
  end

  for (genvar q = 1; q <= 4; q++) begin : g_unit
    always_comb begin
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.eta_step == u_reference.u_pair_terms.g_unit[q].u_mass.eta_step);
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.phi_step == u_reference.u_pair_terms.g_unit[q].u_mass.phi_step);
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.pt_low_step == u_reference.u_pair_terms.g_unit[q].u_mass.pt_low_step);
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.pt_high_step == u_reference.u_pair_terms.g_unit[q].u_mass.pt_high_step);
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.pt_term == u_reference.u_pair_terms.g_unit[q].u_mass.pt_term);
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.dr2 == u_reference.u_pair_terms.g_unit[q].u_mass.dr2);
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.cone_step == u_reference.u_pair_terms.g_unit[q].u_mass.cone_step);
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.mass_low_step == u_reference.u_pair_terms.g_unit[q].u_mass.mass_low_step);
      assert (u_mutant.u_pair_terms.g_unit[q].u_mass.mass_high_step == u_reference.u_pair_terms.g_unit[q].u_mass.mass_high_step);
    end
  end

  // A row of the three-prong table names no hypothesis past list position 11,
  // but after the first edge of a reset, which the second clears.
  localparam logic [17:0] SECOND = {3'd4, 3'd4, 3'd3, 3'd4, 3'd3, 3'd2};

  logic first_reset_edge;

  always_ff @(posedge clk)
    first_reset_edge <= !unit_rst_n && rst_n_last;

  logic [11:0] row_reaches_past;

  for (genvar p = 0; p < 12; p++) begin : g_row
    always_comb begin
      row_reaches_past[p] = 1'b0;
      for (int c = 0; c < 6; c++)
        if (u_reference.u_pair_terms.g_table[p].row[c] && p + int'(SECOND[3*c +: 3]) > 11)
          row_reaches_past[p] = 1'b1;
    end
  end

  always_comb
    if (!first_reset_edge)
      assert (row_reaches_past == '0);

endmodule
