module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit TOP_LEVEL = 1'b0;

  localparam int CHAINS       = 16;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH   = 1 << 16;

  logic               clk;
  logic               axi_clk;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  // functional inputs rest at 0 and resets stay released
  if (TOP_LEVEL) begin : g_top
    batanghari_tau dut (
      .clk           (clk),
      .axi_clk       (axi_clk),
      .rst_n         (1'b1),
      .s_axi_aresetn (1'b1),
      .rgn0_valid    (1'b0),
      .rgn0_last     (1'b0),
      .rgn0_data     (64'b0),
      .rgn1_valid    (1'b0),
      .rgn1_last     (1'b0),
      .rgn1_data     (64'b0),
      .rgn2_valid    (1'b0),
      .rgn2_last     (1'b0),
      .rgn2_data     (64'b0),
      .rgn3_valid    (1'b0),
      .rgn3_last     (1'b0),
      .rgn3_data     (64'b0),
      .rgn4_valid    (1'b0),
      .rgn4_last     (1'b0),
      .rgn4_data     (64'b0),
      .rgn5_valid    (1'b0),
      .rgn5_last     (1'b0),
      .rgn5_data     (64'b0),
      .rgn6_valid    (1'b0),
      .rgn6_last     (1'b0),
      .rgn6_data     (64'b0),
      .rgn7_valid    (1'b0),
      .rgn7_last     (1'b0),
      .rgn7_data     (64'b0),
      .tau_valid     (),
      .tau_last      (),
      .tau_data      (),
      .s_axi_awvalid (1'b0),
      .s_axi_awready (),
      .s_axi_awaddr  (12'b0),
      .s_axi_wvalid  (1'b0),
      .s_axi_wready  (),
      .s_axi_wdata   (32'b0),
      .s_axi_wstrb   (4'b0),
      .s_axi_bvalid  (),
      .s_axi_bready  (1'b0),
      .s_axi_bresp   (),
      .s_axi_arvalid (1'b0),
      .s_axi_arready (),
      .s_axi_araddr  (12'b0),
      .s_axi_rvalid  (),
      .s_axi_rready  (1'b0),
      .s_axi_rdata   (),
      .s_axi_rresp   (),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_tile
    tau_tile dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .cand_start (1'b0),
      .cand_own   (38'b0),
      .cand_west  (38'b0),
      .cand_east  (38'b0),
      .tau_valid  (),
      .tau_last   (),
      .tau_data   (),
      .cfg_valid  (1'b0),
      .cfg_addr   (6'b0),
      .cfg_data   (16'b0),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  real         period_ns;
  int          period_ps;
  string       chain_file;
  logic [31:0] chain_words [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic [31:0] random_state [CHAINS];
  logic        sent [CHAINS][$];
  int          cycle;
  int          longest;
  int          checked [CHAINS];
  bit          failed;

  function automatic logic next_bit(input int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 17;
    random_state[chain] ^= random_state[chain] << 5;
    return random_state[chain][0];
  endfunction

  // both clocks in phase, as the shift mode runs them
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    wait (period_ps > 0);
    forever begin
      #((period_ps / 2) * 0.001);
      clk = 1'b1;
      axi_clk = 1'b1;
      #((period_ps - period_ps / 2) * 0.001);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 4.0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("SCAN FAIL no +chains file");
      $finish;
    end

    for (int k = 0; k < CHAINS; k++) chain_words[k] = '0;
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = int'(chain_words[k][30:0]);
      inverted[k] = chain_words[k][31];
      random_state[k] = 32'h2545_f491 ^ (k * 32'h9e37_79b9);
      checked[k] = 0;
      if ($isunknown(chain_words[k]) || length[k] == 0 || length[k] > MAX_LENGTH) begin
        $error("SCAN FAIL chain %0d has no length in %s", k, chain_file);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
    $display("scan: %0d chains, longest %0d flops", CHAINS, longest);

    scan_en = 1'b1;
    scan_in = '0;
    failed = 1'b0;
    period_ps = int'(period_ns * 1000.0 + 0.5);

    // Bit t enters before rising edge t and reaches scan_out after edge
    // t + length - 1, where it is sampled late in the low phase so that a
    // lockup latch at the end of a chain has passed it.
    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        #((period_ps / 4) * 0.001);
        for (int k = 0; k < CHAINS; k++) begin
          int index;
          index = cycle - length[k];
          if (index >= 0 && index < PATTERN_BITS) begin
            if (scan_out[k] !== (sent[k][index] ^ inverted[k])) begin
              if (!failed)
                $error("SCAN FAIL chain %0d bit %0d: expected %b, got %b (length %0d, %s)", k, index,
                       sent[k][index] ^ inverted[k], scan_out[k], length[k], inverted[k] ? "inverted" : "true");
              failed = 1'b1;
            end
            checked[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        logic value;
        value = next_bit(k);
        sent[k].push_back(value);
        scan_in[k] = value;
      end
    end
    @(negedge clk);

    for (int k = 0; k < CHAINS; k++)
      if (checked[k] != PATTERN_BITS) begin
        $error("SCAN FAIL chain %0d: %0d of %0d bits checked", k, checked[k], PATTERN_BITS);
        failed = 1'b1;
      end
    if (!failed) $display("SCAN PASS %0d chains, %0d bits each, %0d cycles", CHAINS, PATTERN_BITS, cycle);
    $finish;
  end

endmodule
