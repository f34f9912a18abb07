module tau_seed_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              seeds_ready,
  input  logic [24*14-1:0]  store_pt,
  input  logic [24*10-1:0]  store_eta,
  input  logic [24*10-1:0]  store_phi,
  input  logic [23:0]       store_charge,
  input  logic [23:0]       store_own,
  input  logic [3:0]        seed_count,
  input  logic [12*5-1:0]   seed_slot,
  output logic              stream_first,
  output logic [13:0]       stream_pt,
  output logic [9:0]        stream_eta,
  output logic [9:0]        stream_phi,
  output logic              stream_charge,
  input  logic              window_load,
  input  logic              window_shift,
  output logic [5*14-1:0]   window_pt,
  output logic [5*5-1:0]    window_slot,
  output logic              seed_charge,
  output logic [9:0]        seed_eta,
  output logic [9:0]        seed_phi,
  output logic              seed_own,
  output logic              seed_live,
  output logic [9:0]        lead_eta,
  output logic [9:0]        lead_phi
);

  typedef struct packed {
    logic        live;
    logic [4:0]  slot;
    logic        charge;
    logic [13:0] pt;
  } seed_entry_t;

  logic [3:0]  fetch_position;
  logic        fetching;
  logic [4:0]  fetch_slot;
  seed_entry_t fetched;
  logic [9:0]  fetched_eta;
  logic [9:0]  fetched_phi;
  seed_entry_t entry [12];
  logic [11:0] entry_clk;
  seed_entry_t tail_entry;
  seed_entry_t window [5];
  logic [3:0]  tail_position;
  logic        window_clk;
  logic [4:0]  lead_slot;
  logic        lead_own;
  logic [9:0]  follow_eta;
  logic [9:0]  follow_phi;
  logic        follow_own;

  // one list position a cycle, 16 cycles from seeds_ready
  assign fetching = seeds_ready | (fetch_position != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_position <= 4'd0;
    else if (fetching)
      fetch_position <= fetch_position + 4'd1;
  end

  // positions 12 to 15 only flush the pair band and read no slot
  always_comb begin
    fetch_slot = 5'd31;
    for (int p = 0; p < 12; p++) begin
      if (fetch_position == 4'(p))
        fetch_slot = seed_slot[5*p +: 5];
    end
  end

  always_comb begin
    fetched      = '0;
    fetched_eta  = '0;
    fetched_phi  = '0;
    fetched.slot = fetch_slot;
    fetched.live = fetch_position < seed_count;
    for (int j = 0; j < 24; j++) begin
      if (fetch_slot == 5'(j)) begin
        fetched.pt     = store_pt[14*j +: 14];
        fetched.charge = store_charge[j];
        fetched_eta    = store_eta[10*j +: 10];
        fetched_phi    = store_phi[10*j +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_first <= 1'b0;
    else
      stream_first <= seeds_ready;
  end

  always_ff @(posedge clk) begin
    stream_pt     <= fetched.pt;
    stream_eta    <= fetched_eta;
    stream_phi    <= fetched_phi;
    stream_charge <= fetched.charge;
  end

  // table, one gated entry a list position
  for (genvar e = 0; e < 12; e++) begin : g_entry
    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (fetching && fetch_position == 4'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    seed_entry_t value;

    always_ff @(posedge entry_clk[e])
      value <= fetched;

    assign entry[e] = value;
  end

  // window of positions p to p+4
  // entry 2 feeds the four-cycle seed-strip mass units, two cycles ahead of the seed at entry 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_position <= 4'd0;
    else if (window_load)
      tail_position <= 4'd3;
    else if (window_shift)
      tail_position <= tail_position + 4'd1;
  end

  always_comb begin
    tail_entry = '0;
    for (int e = 0; e < 12; e++) begin
      if (tail_position == 4'(e))
        tail_entry = entry[e];
    end
  end

  tau_clock_gate u_window_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (window_load | window_shift),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_load) begin
      window[0] <= '0;
      window[1] <= '0;
      window[2] <= entry[0];
      window[3] <= entry[1];
      window[4] <= entry[2];
    end else begin
      for (int i = 0; i < 4; i++)
        window[i] <= window[i+1];
      window[4] <= tail_entry;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      window_pt[14*i +: 14] = window[i].pt;
      window_slot[5*i +: 5] = window[i].slot;
    end
  end

  // the seed at entry 2 reads its coordinates from the store and keeps them for the two steps to
  // entry 0. The last read comes 13 cycles after strips_ready, which the store outlasts only while
  // strips_ready follows seeds_ready by at most 10 cycles.
  assign lead_slot = window[2].slot;

  always_comb begin
    lead_eta = '0;
    lead_phi = '0;
    lead_own = 1'b0;
    for (int j = 0; j < 24; j++) begin
      if (lead_slot == 5'(j)) begin
        lead_eta = store_eta[10*j +: 10];
        lead_phi = store_phi[10*j +: 10];
        lead_own = store_own[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    follow_eta <= lead_eta;
    follow_phi <= lead_phi;
    follow_own <= lead_own;
    seed_eta   <= follow_eta;
    seed_phi   <= follow_phi;
    seed_own   <= follow_own;
  end

  assign seed_live   = window[0].live;
  assign seed_charge = window[0].charge;

endmodule
