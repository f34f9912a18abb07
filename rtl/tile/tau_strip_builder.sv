module tau_strip_builder #(
  parameter int NUM_STRIPS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       work_load,
  input  logic [23:0]                pool,
  input  logic [24*14-1:0]           work_pt,
  input  logic [24*10-1:0]           work_eta,
  input  logic [24*10-1:0]           work_phi,
  input  logic [24*24-1:0]           work_order,
  input  logic [7:0]                 strip_deta,
  input  logic [7:0]                 strip_dphi,
  output logic                       strips_ready,
  output logic [NUM_STRIPS-1:0]      strip_present,
  output logic [NUM_STRIPS*14-1:0]   strip_pt,
  output logic [NUM_STRIPS*10-1:0]   strip_eta,
  output logic [NUM_STRIPS*10-1:0]   strip_phi,
  output logic [NUM_STRIPS*24-1:0]   strip_mask
);

  localparam int SLOTS = 24;

  // carry-save reduction of the member pt to four rows
  function automatic logic [4*19-1:0] compress(input logic [24*14-1:0] values);
    logic [18:0] rows [24];
    int          count;
    int          next;
    for (int t = 0; t < 24; t++) begin
      rows[t] = 19'(values[14*t +: 14]);
    end
    count = 24;
    while (count > 4) begin
      next = 0;
      for (int t = 0; t + 2 < count; t += 3) begin
        logic [18:0] a;
        logic [18:0] b;
        logic [18:0] c;
        a = rows[t];
        b = rows[t+1];
        c = rows[t+2];
        rows[next] = a ^ b ^ c;
        rows[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next = next + 2;
      end
      for (int t = count - count % 3; t < count; t++) begin
        rows[next] = rows[t];
        next = next + 1;
      end
      count = next;
    end
    return {rows[3], rows[2], rows[1], rows[0]};
  endfunction

  // busy[t] is high t cycles after the work bank is loaded
  logic [NUM_STRIPS+1:0] busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      strips_ready <= 1'b0;
    end else begin
      busy <= {busy[NUM_STRIPS:0], work_load};
      strips_ready <= busy[NUM_STRIPS+1];
    end
  end

  logic run_clk;

  tau_clock_gate u_run_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (work_load | (|busy[NUM_STRIPS:0])),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // The window is formed around every slot rather than around the chosen
  // seed, to keep its adders out of the one-cycle strip loop.
  logic signed [11:0] eta_low [SLOTS];
  logic signed [11:0] eta_high [SLOTS];
  logic signed [11:0] phi_low [SLOTS];
  logic signed [11:0] phi_high [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      eta_low[j] = {{2{work_eta[10*j+9]}}, work_eta[10*j +: 10]} - {4'd0, strip_deta};
      eta_high[j] = {{2{work_eta[10*j+9]}}, work_eta[10*j +: 10]} + {4'd0, strip_deta};
      phi_low[j] = {{2{work_phi[10*j+9]}}, work_phi[10*j +: 10]} - {4'd0, strip_dphi};
      phi_high[j] = {{2{work_phi[10*j+9]}}, work_phi[10*j +: 10]} + {4'd0, strip_dphi};
    end
  end

  // one strip a cycle from the remaining e/gamma
  logic [SLOTS-1:0]   remaining;
  logic [SLOTS-1:0]   seed;
  logic [SLOTS-1:0]   members;
  logic [9:0]         seed_eta;
  logic [9:0]         seed_phi;
  logic signed [11:0] center_eta;
  logic signed [11:0] center_phi;

  always_comb begin
    seed_eta = '0;
    seed_phi = '0;
    for (int i = 0; i < SLOTS; i++) begin
      logic [SLOTS-1:0] ahead;
      for (int j = 0; j < SLOTS; j++) begin
        ahead[j] = work_order[SLOTS*j + i];
      end
      seed[i] = remaining[i] & ~|(remaining & ahead);
      seed_eta = seed_eta | ({10{seed[i]}} & work_eta[10*i +: 10]);
      seed_phi = seed_phi | ({10{seed[i]}} & work_phi[10*i +: 10]);
    end

    center_eta = {{2{seed_eta[9]}}, seed_eta};
    center_phi = {{2{seed_phi[9]}}, seed_phi};
    for (int j = 0; j < SLOTS; j++) begin
      members[j] = remaining[j]
                 & (center_eta >= eta_low[j]) & (center_eta <= eta_high[j])
                 & (center_phi >= phi_low[j]) & (center_phi <= phi_high[j]);
    end
  end

  logic [SLOTS-1:0] found_mask;
  logic [9:0]       found_eta;
  logic [9:0]       found_phi;
  logic             found;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else begin
      remaining <= work_load ? pool : remaining & ~members;
    end
  end

  always_ff @(posedge run_clk) begin
    found_mask <= members;
    found_eta <= seed_eta;
    found_phi <= seed_phi;
    found <= |remaining;
  end

  // strip pt, two stages
  logic [24*14-1:0] member_pt;
  logic [4*19-1:0]  partial;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      member_pt[14*j +: 14] = {14{found_mask[j]}} & work_pt[14*j +: 14];
    end
    partial = compress(member_pt);
  end

  logic [4*19-1:0]  partial_q;
  logic [SLOTS-1:0] summed_mask;
  logic [9:0]       summed_eta;
  logic [9:0]       summed_phi;
  logic             summed;

  always_ff @(posedge run_clk) begin
    partial_q <= partial;
    summed_mask <= found_mask;
    summed_eta <= found_eta;
    summed_phi <= found_phi;
    summed <= found;
  end

  logic [18:0] total;
  logic [58:0] result;

  assign total = partial_q[18:0] + partial_q[37:19] + partial_q[56:38] + partial_q[75:57];
  assign result = {summed, summed_mask, summed_phi, summed_eta, (|total[18:14]) ? 14'h3fff : total[13:0]};

  // Every strip but the last waits in its own register, because the
  // classifier takes all strips in the same cycle.
  logic [58:0] finished [NUM_STRIPS];

  for (genvar k = 0; k < NUM_STRIPS - 1; k++) begin : g_wait
    logic        wait_clk;
    logic [58:0] strip_q;

    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (busy[k+2]),
      .scan_en (scan_en),
      .gclk    (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      strip_q <= result;
    end

    assign finished[k] = strip_q;
  end

  assign finished[NUM_STRIPS-1] = result;

  // strips as seen by the classifier
  logic out_clk;

  tau_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (busy[NUM_STRIPS+1]),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int k = 0; k < NUM_STRIPS; k++) begin
      strip_pt[14*k +: 14] <= finished[k][13:0];
      strip_eta[10*k +: 10] <= finished[k][23:14];
      strip_phi[10*k +: 10] <= finished[k][33:24];
      strip_mask[24*k +: 24] <= finished[k][57:34];
    end
  end

  always_ff @(posedge out_clk) begin
    for (int k = 0; k < NUM_STRIPS; k++) begin
      if (!rst_n) begin
        strip_present[k] <= 1'b0;
      end else begin
        strip_present[k] <= finished[k][58];
      end
    end
  end

endmodule
