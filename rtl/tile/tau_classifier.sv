module tau_classifier #(
  parameter int NUM_STRIPS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [13:0]              seed_min_pt,
  input  logic [15:0]              signal_cone2,
  input  logic [15:0]              iso_cone2,
  input  logic [15:0]              mass_strip_lo,
  input  logic [15:0]              mass_strip_hi,
  input  logic [15:0]              mass_three_lo,
  input  logic [15:0]              mass_three_hi,
  input  logic [239:0]             cal_factors,
  input  logic                     seeds_ready,
  input  logic [23:0]              store_valid,
  input  logic [24*14-1:0]         store_pt,
  input  logic [24*10-1:0]         store_eta,
  input  logic [24*10-1:0]         store_phi,
  input  logic [23:0]              store_charge,
  input  logic [23:0]              store_own,
  input  logic [3:0]               seed_count,
  input  logic [12*5-1:0]          seed_slot,
  input  logic                     strips_ready,
  input  logic [NUM_STRIPS-1:0]    strip_present,
  input  logic [NUM_STRIPS*14-1:0] strip_pt,
  input  logic [NUM_STRIPS*10-1:0] strip_eta,
  input  logic [NUM_STRIPS*10-1:0] strip_phi,
  input  logic [NUM_STRIPS*24-1:0] strip_mask,
  output logic                     tau_valid,
  output logic                     tau_last,
  output logic [50:0]              tau_data
);

  localparam int NUM_HYPOTHESES = NUM_STRIPS + 7;

  logic                       stream_first;
  logic [13:0]                stream_pt;
  logic [9:0]                 stream_eta;
  logic [9:0]                 stream_phi;
  logic                       stream_charge;

  logic [3:0]                 seed_step;
  logic                       window_load;
  logic                       window_shift;
  logic [5*14-1:0]            window_pt;
  logic [5*5-1:0]             window_slot;
  logic                       seed_charge;
  logic [9:0]                 seed_eta;
  logic [9:0]                 seed_phi;
  logic                       seed_own;
  logic                       seed_live;
  logic [9:0]                 lead_eta;
  logic [9:0]                 lead_phi;

  logic                       seed_valid;
  logic [3:0]                 seed_position;
  logic [6:1]                 stage_valid;
  logic [3:0]                 position [1:3];
  logic                       active;
  logic [9:0]                 eta_stage [1:6];
  logic [9:0]                 phi_stage [1:6];
  logic [6:1]                 own_stage;
  logic [13:0]                pt_history [4];
  logic [3:0]                 charge_history;
  logic [5*14-1:0]            constituent_pt;
  logic [4:0]                 constituent_charge;
  logic [6:4]                 last_stage;

  logic [5:0]                 three_valid;
  logic [NUM_HYPOTHESES*14-1:0]      visible_pt;
  logic [5:0]                        prong_order;
  logic [NUM_HYPOTHESES-1:0]         hypothesis_valid;
  logic [5*24-1:0]                   slot_mask;
  logic [NUM_HYPOTHESES-1:0]         ranked_valid;
  logic [NUM_HYPOTHESES*24-1:0]      ranked_mask;
  logic [NUM_HYPOTHESES*4-1:0]       ranked_index;
  logic [NUM_HYPOTHESES-1:0]         choice;
  logic [23:0]                taken;
  logic [3:0]                 chosen_index;
  logic [3:0]                 hypothesis_4;
  logic [23:0]                taken_4;
  logic [6:4]                 accepted_stage;

  logic [13:0]                iso;
  logic [1:0]                 mode;
  logic                       charge;
  logic [13:0]                calibrated_pt;
  logic [50:0]                tau_word;

  // seed list by position
  tau_seed_table u_seed_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .seeds_ready   (seeds_ready),
    .store_pt      (store_pt),
    .store_eta     (store_eta),
    .store_phi     (store_phi),
    .store_charge  (store_charge),
    .store_own     (store_own),
    .seed_count    (seed_count),
    .seed_slot     (seed_slot),
    .stream_first  (stream_first),
    .stream_pt     (stream_pt),
    .stream_eta    (stream_eta),
    .stream_phi    (stream_phi),
    .stream_charge (stream_charge),
    .window_load   (window_load),
    .window_shift  (window_shift),
    .window_pt     (window_pt),
    .window_slot   (window_slot),
    .seed_charge   (seed_charge),
    .seed_eta      (seed_eta),
    .seed_phi      (seed_phi),
    .seed_own      (seed_own),
    .seed_live     (seed_live),
    .lead_eta      (lead_eta),
    .lead_phi      (lead_phi)
  );

  // three-prong terms, timed from seeds_ready
  tau_pair_terms u_pair_terms (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stream_first  (stream_first),
    .stream_pt     (stream_pt),
    .stream_eta    (stream_eta),
    .stream_phi    (stream_phi),
    .stream_charge (stream_charge),
    .seed_count    (seed_count),
    .signal_cone2  (signal_cone2),
    .mass_three_lo (mass_three_lo),
    .mass_three_hi (mass_three_hi),
    .read_position (position[2]),
    .three_valid   (three_valid)
  );

  // seed pipeline, timed from strips_ready
  // the window loads at step 1 and holds seed p at entry 0 in step p+4
  always_ff @(posedge clk) begin
    if (!rst_n)
      seed_step <= 4'd0;
    else if (strips_ready)
      seed_step <= 4'd1;
    else if (seed_step != 4'd0)
      seed_step <= seed_step + 4'd1;
  end

  assign window_load    = seed_step == 4'd1;
  assign window_shift   = seed_step >= 4'd2 && seed_step <= 4'd14;
  assign seed_valid    = seed_step >= 4'd4;
  assign seed_position = seed_step - 4'd4;
  assign active = seed_valid && seed_live && window_pt[13:0] >= seed_min_pt;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[5:1], seed_valid};
  end

  always_ff @(posedge clk) begin
    position[1]     <= seed_position;
    position[2]     <= position[1];
    position[3]     <= position[2];
    last_stage[4]   <= position[3] == 4'd11;
    last_stage[6:5] <= last_stage[5:4];
    eta_stage[1]    <= seed_eta;
    phi_stage[1]    <= seed_phi;
    own_stage[1]    <= seed_own;
    for (int s = 2; s <= 6; s++) begin
      eta_stage[s] <= eta_stage[s-1];
      phi_stage[s] <= phi_stage[s-1];
      own_stage[s] <= own_stage[s-1];
    end
  end

  // the window has moved on by four positions when the accepted hypothesis is calibrated, so its
  // first entry is kept for four cycles. Once the window stops, the copies repeat position 11,
  // which only hypotheses past the end of the list would read.
  always_ff @(posedge clk) begin
    pt_history[0]  <= window_pt[13:0];
    charge_history <= {seed_charge, charge_history[3:1]};
    for (int s = 1; s < 4; s++)
      pt_history[s] <= pt_history[s-1];
  end

  assign constituent_pt     = {window_pt[13:0], pt_history[0], pt_history[1], pt_history[2], pt_history[3]};
  assign constituent_charge = {seed_charge, charge_history};

  // hypotheses and ranking
  tau_hypotheses #(
    .NUM_STRIPS (NUM_STRIPS)
  ) u_hypotheses (
    .clk              (clk),
    .active           (active),
    .window_pt        (window_pt),
    .window_slot      (window_slot),
    .lead_eta         (lead_eta),
    .lead_phi         (lead_phi),
    .strip_present    (strip_present),
    .strip_pt         (strip_pt),
    .strip_eta        (strip_eta),
    .strip_phi        (strip_phi),
    .signal_cone2     (signal_cone2),
    .mass_strip_lo    (mass_strip_lo),
    .mass_strip_hi    (mass_strip_hi),
    .three_valid      (three_valid),
    .visible_pt       (visible_pt),
    .prong_order      (prong_order),
    .hypothesis_valid (hypothesis_valid),
    .slot_mask        (slot_mask)
  );

  tau_rank #(
    .NUM_STRIPS (NUM_STRIPS)
  ) u_rank (
    .clk              (clk),
    .visible_pt       (visible_pt),
    .prong_order      (prong_order),
    .hypothesis_valid (hypothesis_valid),
    .slot_mask        (slot_mask),
    .strip_mask       (strip_mask),
    .ranked_valid     (ranked_valid),
    .ranked_mask      (ranked_mask),
    .ranked_index     (ranked_index)
  );

  // claim
  tau_claim_arbiter #(
    .NUM_STRIPS (NUM_STRIPS)
  ) u_claim_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .seed_present (stage_valid[3]),
    .ranked_valid (ranked_valid),
    .ranked_mask  (ranked_mask),
    .choice       (choice),
    .taken        (taken)
  );

  always_comb begin
    chosen_index = '0;
    for (int r = 0; r < NUM_HYPOTHESES; r++)
      chosen_index = chosen_index | (ranked_index[4*r +: 4] & {4{choice[r]}});
  end

  always_ff @(posedge clk) begin
    hypothesis_4        <= chosen_index;
    taken_4             <= taken;
    accepted_stage[4]   <= choice != '0;
    accepted_stage[6:5] <= accepted_stage[5:4];
  end

  // isolation and calibration of the accepted hypothesis
  tau_isolation u_isolation (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stream_first  (stream_first),
    .stream_eta    (stream_eta),
    .stream_phi    (stream_phi),
    .store_eta     (store_eta),
    .store_phi     (store_phi),
    .iso_cone2     (iso_cone2),
    .strips_ready  (strips_ready),
    .store_valid   (store_valid),
    .store_pt      (store_pt),
    .read_position (position[3]),
    .taken         (taken_4),
    .iso           (iso)
  );

  tau_calibration #(
    .NUM_STRIPS (NUM_STRIPS)
  ) u_calibration (
    .clk           (clk),
    .hypothesis    (hypothesis_4),
    .window_pt     (constituent_pt),
    .window_charge (constituent_charge),
    .strip_pt      (strip_pt),
    .cal_factors   (cal_factors),
    .mode          (mode),
    .charge        (charge),
    .calibrated_pt (calibrated_pt)
  );

  // output list
  assign tau_word = {iso, charge, mode, phi_stage[6], eta_stage[6], calibrated_pt};

  tau_output_list u_output_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .insert    (stage_valid[6] && accepted_stage[6] && own_stage[6] && calibrated_pt != '0),
    .tau_word  (tau_word),
    .flush     (stage_valid[6] && last_stage[6]),
    .tau_valid (tau_valid),
    .tau_last  (tau_last),
    .tau_data  (tau_data)
  );

endmodule
