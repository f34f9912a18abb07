module tau_tile_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [37:0]        cand_own,
  input  logic [37:0]        cand_west,
  input  logic [37:0]        cand_east,
  output logic               work_load,
  output logic [23:0]        pool,
  output logic [23:0]        work_valid,
  output logic [23:0]        work_charged,
  output logic [24*14-1:0]   work_pt,
  output logic [24*10-1:0]   work_eta,
  output logic [24*10-1:0]   work_phi,
  output logic [23:0]        work_charge,
  output logic [23:0]        work_own,
  output logic [24*24-1:0]   work_order,
  output logic [3:0]         work_seed_count
);

  localparam int SLOTS = 24;
  localparam int LANES = 3;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // upper triangle of the order matrix, first < second
  function automatic int pair_index(input int first, input int second);
    return first * (2 * SLOTS - first - 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [33:0] order_key(input logic [33:0] fields);
    return {fields[13:0], ~fields[23], fields[22:14], ~fields[33], fields[32:24]};
  endfunction

  logic [37:0] lane [LANES];

  assign lane[0] = cand_own;
  assign lane[1] = cand_west;
  assign lane[2] = cand_east;

  // frame timing
  logic       frame_run;
  logic [4:0] frame_cycle;
  logic [4:0] cycle_index;
  logic       frame_active;
  logic       frame_last;

  assign frame_active = start | frame_run;
  assign cycle_index = start ? 5'd0 : frame_cycle;
  assign frame_last = frame_active & (cycle_index == 5'd23);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_run <= 1'b0;
      frame_cycle <= '0;
      work_load <= 1'b0;
    end else begin
      frame_run <= frame_active & ~frame_last;
      frame_cycle <= cycle_index + 5'd1;
      work_load <= frame_last;
    end
  end

  // slot assignment
  logic [4:0] charged_count;
  logic [4:0] other_count;
  logic [4:0] charged_base;
  logic [4:0] other_base;
  logic [4:0] occupancy;

  assign charged_base = start ? 5'd0 : charged_count;
  assign other_base = start ? 5'd0 : other_count;
  assign occupancy = charged_base + other_base;

  logic [LANES-1:0] arriving;
  logic [LANES-1:0] hadron;
  logic [LANES-1:0] accepted;
  logic [4:0]       target [LANES];

  // An accepted other candidate never follows a replacement in the same
  // cycle, because the store stays full once it is full.
  always_comb begin
    logic [4:0] hadrons_ahead;
    logic [4:0] others_ahead;
    logic [4:0] arrivals_ahead;
    logic [4:0] hadron_slot;
    logic       other;

    hadrons_ahead = '0;
    others_ahead = '0;
    arrivals_ahead = '0;
    for (int l = 0; l < LANES; l++) begin
      arriving[l] = frame_active & (lane[l][13:0] != '0);
      hadron[l] = arriving[l] & (lane[l][36:34] == 3'd1);
      hadron_slot = charged_base + hadrons_ahead;
      if (hadron[l]) begin
        accepted[l] = hadron_slot < 5'd24;
        target[l] = hadron_slot;
      end else begin
        accepted[l] = arriving[l] & (occupancy + arrivals_ahead < 5'd24);
        target[l] = 5'd23 - other_base - others_ahead;
      end
      other = arriving[l] & ~hadron[l];
      hadrons_ahead = hadrons_ahead + 5'(hadron[l]);
      others_ahead = others_ahead + 5'(other);
      arrivals_ahead = arrivals_ahead + 5'(arriving[l]);
    end
  end

  logic [4:0] charged_sum;
  logic [4:0] occupancy_sum;
  logic [4:0] charged_next;
  logic [4:0] occupancy_next;

  assign charged_sum = charged_base + 5'(hadron[0]) + 5'(hadron[1]) + 5'(hadron[2]);
  assign occupancy_sum = occupancy + 5'(arriving[0]) + 5'(arriving[1]) + 5'(arriving[2]);
  assign charged_next = (charged_sum > 5'd24) ? 5'd24 : charged_sum;
  assign occupancy_next = (occupancy_sum > 5'd24) ? 5'd24 : occupancy_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charged_count <= '0;
      other_count <= '0;
    end else if (frame_active) begin
      charged_count <= charged_next;
      other_count <= occupancy_next - charged_next;
    end
  end

  // writers of each slot, the last lane wins
  logic [SLOTS-1:0] write;
  logic [LANES-1:0] pick [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [LANES-1:0] hit;
      for (int l = 0; l < LANES; l++) begin
        hit[l] = accepted[l] & (target[l] == 5'(s));
      end
      write[s] = |hit;
      pick[s][2] = hit[2];
      pick[s][1] = hit[1] & ~hit[2];
      pick[s][0] = hit[0] & ~hit[1] & ~hit[2];
    end
  end

  // fill bank, one gated entry per slot
  logic [36:0] fill_entry [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [37:0] incoming;
    logic        egamma;
    logic [36:0] entry_q;

    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (write[s]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    assign incoming = ({38{pick[s][0]}} & lane[0])
                    | ({38{pick[s][1]}} & lane[1])
                    | ({38{pick[s][2]}} & lane[2]);
    assign egamma = (incoming[36:34] == 3'd2) | (incoming[36:34] == 3'd4);

    always_ff @(posedge slot_clk) begin
      entry_q <= {egamma, pick[s][0], incoming[37], incoming[33:0]};
    end

    assign fill_entry[s] = entry_q;
  end

  // order comparisons against the stored slots and the earlier lanes
  logic [33:0]      lane_key [LANES];
  logic [33:0]      slot_key [SLOTS];
  logic [SLOTS-1:0] beats [LANES];
  logic [LANES-1:0] lane_ahead [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_key[l] = order_key(lane[l][33:0]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_key[s] = order_key(fill_entry[s][33:0]);
    end
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        beats[l][s] = lane_key[l] > slot_key[s];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        if (l < m) begin
          lane_ahead[l][m] = lane_key[l] >= lane_key[m];
        end else begin
          lane_ahead[l][m] = 1'b0;
        end
      end
    end
    for (int l = 1; l < LANES; l++) begin
      for (int m = 0; m < l; m++) begin
        lane_ahead[l][m] = ~lane_ahead[m][l];
      end
    end
  end

  // order matrix, rewritten for every pair that holds a new candidate
  logic [PAIRS-1:0] fill_order;
  logic [PAIRS-1:0] fill_order_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        logic joint;
        logic first_new;
        logic second_new;
        joint = 1'b0;
        first_new = 1'b0;
        second_new = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          first_new = first_new | (pick[i][l] & beats[l][j]);
          second_new = second_new | (pick[j][l] & beats[l][i]);
          for (int m = 0; m < LANES; m++) begin
            joint = joint | (pick[i][l] & pick[j][m] & lane_ahead[l][m]);
          end
        end
        if (write[i] & write[j]) begin
          fill_order_next[pair_index(i, j)] = joint;
        end else if (write[i]) begin
          fill_order_next[pair_index(i, j)] = first_new;
        end else if (write[j]) begin
          fill_order_next[pair_index(i, j)] = ~second_new;
        end else begin
          fill_order_next[pair_index(i, j)] = fill_order[pair_index(i, j)];
        end
      end
    end
  end

  logic order_clk;

  tau_clock_gate u_order_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (frame_active),
    .scan_en (scan_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk) begin
    fill_order <= fill_order_next;
  end

  // slot classes of the completed event
  logic [SLOTS-1:0] fill_valid;
  logic [SLOTS-1:0] fill_charged;
  logic [4:0]       other_floor;

  assign other_floor = 5'd24 - other_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      fill_charged[s] = 5'(s) < charged_count;
      fill_valid[s] = fill_charged[s] | (5'(s) >= other_floor);
      pool[s] = fill_valid[s] & fill_entry[s][36];
    end
  end

  // work bank, copied at the end of the frame
  logic             work_clk;
  logic [35:0]      work_entry [SLOTS];
  logic [PAIRS-1:0] work_pairs;

  tau_clock_gate u_work_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (work_load),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      work_entry[s] <= fill_entry[s][35:0];
    end
    work_pairs <= fill_order;
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      work_valid <= '0;
      work_charged <= '0;
      work_seed_count <= '0;
    end else begin
      work_valid <= fill_valid;
      work_charged <= fill_charged;
      work_seed_count <= (charged_count > 5'd12) ? 4'd12 : charged_count[3:0];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      work_pt[14*s +: 14] = work_entry[s][13:0];
      work_eta[10*s +: 10] = work_entry[s][23:14];
      work_phi[10*s +: 10] = work_entry[s][33:24];
      work_charge[s] = work_entry[s][34];
      work_own[s] = work_entry[s][35];
    end
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          work_order[SLOTS*i + j] = work_pairs[pair_index(i, j)];
        end else if (i > j) begin
          work_order[SLOTS*i + j] = ~work_pairs[pair_index(j, i)];
        end else begin
          work_order[SLOTS*i + j] = 1'b0;
        end
      end
    end
  end

endmodule
