module tau_seed_list (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               work_load,
  input  logic [23:0]        work_valid,
  input  logic [23:0]        work_charged,
  input  logic [24*14-1:0]   work_pt,
  input  logic [24*10-1:0]   work_eta,
  input  logic [24*10-1:0]   work_phi,
  input  logic [23:0]        work_charge,
  input  logic [23:0]        work_own,
  input  logic [24*24-1:0]   work_order,
  input  logic [3:0]         work_seed_count,
  output logic               seeds_ready,
  output logic [23:0]        store_valid,
  output logic [24*14-1:0]   store_pt,
  output logic [24*10-1:0]   store_eta,
  output logic [24*10-1:0]   store_phi,
  output logic [23:0]        store_charge,
  output logic [23:0]        store_own,
  output logic [3:0]         seed_count,
  output logic [12*5-1:0]    seed_slot
);

  localparam int SLOTS = 24;
  localparam int SEEDS = 12;

  function automatic logic [4:0] count_ones(input logic [23:0] bits);
    logic [1:0] three [8];
    logic [2:0] six [4];
    logic [3:0] twelve [2];
    for (int t = 0; t < 8; t++) begin
      three[t] = 2'(bits[3*t]) + 2'(bits[3*t+1]) + 2'(bits[3*t+2]);
    end
    for (int t = 0; t < 4; t++) begin
      six[t] = 3'(three[2*t]) + 3'(three[2*t+1]);
    end
    for (int t = 0; t < 2; t++) begin
      twelve[t] = 4'(six[2*t]) + 4'(six[2*t+1]);
    end
    return 5'(twelve[0]) + 5'(twelve[1]);
  endfunction

  // list timing
  logic rank_load;
  logic list_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_load <= 1'b0;
      list_load <= 1'b0;
      seeds_ready <= 1'b0;
    end else begin
      rank_load <= work_load;
      list_load <= rank_load;
      seeds_ready <= list_load;
    end
  end

  // rank of each hadron among the hadrons
  logic [4:0] rank [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [23:0] ahead;
      for (int j = 0; j < SLOTS; j++) begin
        ahead[j] = work_charged[j] & work_order[SLOTS*j + i];
      end
      rank[i] = count_ones(ahead);
    end
  end

  logic       rank_clk;
  logic [4:0] rank_q [SLOTS];

  tau_clock_gate u_rank_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rank_load),
    .scan_en (scan_en),
    .gclk    (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      rank_q[i] <= rank[i];
    end
  end

  // list positions to slots
  logic [12*5-1:0] slot_of;

  always_comb begin
    for (int p = 0; p < SEEDS; p++) begin
      logic [4:0] slot;
      slot = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (work_charged[i] && rank_q[i] == 5'(p)) begin
          slot = slot | 5'(i);
        end
      end
      slot_of[5*p +: 5] = slot;
    end
  end

  // store and list as seen by the classifier
  logic list_clk;

  tau_clock_gate u_list_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (list_load),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk) begin
    store_pt <= work_pt;
    store_eta <= work_eta;
    store_phi <= work_phi;
    store_charge <= work_charge;
    store_own <= work_own;
  end

  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      store_valid <= '0;
      seed_count <= '0;
      seed_slot <= '0;
    end else begin
      store_valid <= work_valid;
      seed_count <= work_seed_count;
      seed_slot <= slot_of;
    end
  end

endmodule
