module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REGIONS           = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES  = 4;
  localparam int TAU_WORDS         = 12;
  localparam int STIM_LINES        = 1024;
  localparam int EXPECT_LINES      = 1024;
  localparam int EVENT_TIMEOUT     = 600;
  localparam int AXI_TIMEOUT       = 200;

  localparam logic [3:0] OP_CYCLE = 4'h2;
  localparam logic [3:0] OP_IDLE  = 4'h3;
  localparam logic [3:0] OP_END   = 4'hf;

  localparam logic [11:0] ADDR_ID  = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h5441_5531;
  localparam logic [1:0]  OKAY     = 2'b00;

  localparam logic [63:0] NO_WORD = '1;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        s_axi_aresetn;

  logic [REGIONS-1:0] rgn_valid;
  logic [REGIONS-1:0] rgn_last;
  logic [63:0]        rgn_data [REGIONS];

  logic        tau_valid;
  logic        tau_last;
  logic [63:0] tau_data;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  batanghari_tau dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .rgn0_valid    (rgn_valid[0]),
    .rgn0_last     (rgn_last[0]),
    .rgn0_data     (rgn_data[0]),
    .rgn1_valid    (rgn_valid[1]),
    .rgn1_last     (rgn_last[1]),
    .rgn1_data     (rgn_data[1]),
    .rgn2_valid    (rgn_valid[2]),
    .rgn2_last     (rgn_last[2]),
    .rgn2_data     (rgn_data[2]),
    .rgn3_valid    (rgn_valid[3]),
    .rgn3_last     (rgn_last[3]),
    .rgn3_data     (rgn_data[3]),
    .rgn4_valid    (rgn_valid[4]),
    .rgn4_last     (rgn_last[4]),
    .rgn4_data     (rgn_data[4]),
    .rgn5_valid    (rgn_valid[5]),
    .rgn5_last     (rgn_last[5]),
    .rgn5_data     (rgn_data[5]),
    .rgn6_valid    (rgn_valid[6]),
    .rgn6_last     (rgn_last[6]),
    .rgn6_data     (rgn_data[6]),
    .rgn7_valid    (rgn_valid[7]),
    .rgn7_last     (rgn_last[7]),
    .rgn7_data     (rgn_data[7]),
    .tau_valid     (tau_valid),
    .tau_last      (tau_last),
    .tau_data      (tau_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real          period_ns;
  int           period_ps;
  int           idle_cycles;
  int           drive_event;
  int           axi_reads;
  string        case_name;

  logic [543:0] stimulus [STIM_LINES];
  logic [63:0]  expected [EXPECT_LINES];

  int           cycle = 0;
  bit           core_released;
  bit           axi_released;
  bit           failed;
  int           words_seen;
  bit           event_started;

  bit           seen_ar;
  bit           seen_r;
  logic [1:0]   seen_rresp;
  logic [31:0]  seen_rdata;

  task automatic fail(input string message);
    if (!failed) $error("RESET FAIL %s (cycle %0d)", message, cycle);
    failed = 1'b1;
    $finish;
  endtask

  task automatic drive_streams_idle();
    for (int r = 0; r < REGIONS; r++) begin
      rgn_valid[r] <= 1'b0;
      rgn_last[r]  <= 1'b0;
      rgn_data[r]  <= '0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_streams_idle();
    end
  endtask

  // the falling clk edge before a rising axi_clk edge
  task automatic wait_axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // clocks: axi_clk rises with every second rising edge of clk

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    wait (period_ps > 0);
    forever begin
      #((period_ps - period_ps / 2) * 0.001);
      clk = 1'b1;
      axi_clk = 1'b1;
      #((period_ps / 2) * 0.001);
      clk = 1'b0;
      #((period_ps - period_ps / 2) * 0.001);
      clk = 1'b1;
      axi_clk = 1'b0;
      #((period_ps / 2) * 0.001);
      clk = 1'b0;
    end
  end

  // output checks

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (axi_released) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail($sformatf("AWREADY %b WREADY %b BVALID %b ARREADY %b RVALID %b", s_axi_awready, s_axi_wready,
                       s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      if ($isunknown({s_axi_bresp, s_axi_rresp}))
        fail($sformatf("BRESP %b RRESP %b", s_axi_bresp, s_axi_rresp));
      if (s_axi_bvalid) fail("BVALID with no write");
    end

    if (core_released) begin
      if ($isunknown({tau_valid, tau_last}))
        fail($sformatf("tau_valid %b tau_last %b", tau_valid, tau_last));
      if (!tau_valid && $isunknown(tau_data))
        fail($sformatf("tau_data %h while tau_valid is low", tau_data));
      if (tau_valid) begin
        if (!event_started || words_seen >= TAU_WORDS)
          fail($sformatf("tau word %h with no event", tau_data));
        if (tau_data !== expected[words_seen])
          fail($sformatf("tau word %0d: expected %016h, got %016h", words_seen, expected[words_seen], tau_data));
        if (tau_last !== (words_seen == TAU_WORDS - 1))
          fail($sformatf("tau_last %b on word %0d", tau_last, words_seen));
        words_seen++;
      end else if (tau_last) begin
        fail("tau_last without tau_valid");
      end
    end
  end

  always @(posedge axi_clk) begin
    seen_ar = s_axi_arvalid && s_axi_arready === 1'b1;
    seen_r = s_axi_rvalid === 1'b1 && s_axi_rready;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
  end

  // axi master

  task automatic axi_read(input logic [11:0] address, output logic [1:0] resp, output logic [31:0] data);
    int count;
    wait_axi_edge();
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    count = 0;
    do begin
      wait_axi_edge();
      if (++count > AXI_TIMEOUT) fail($sformatf("read of 0x%03h not taken", address));
    end while (!seen_ar);
    s_axi_arvalid <= 1'b0;
    s_axi_araddr  <= '0;
    count = 0;
    while (!seen_r) begin
      wait_axi_edge();
      if (++count > AXI_TIMEOUT) fail($sformatf("read of 0x%03h not answered", address));
    end
    resp = seen_rresp;
    data = seen_rdata;
  endtask

  initial begin : axi_reset
    s_axi_aresetn = 1'b0;
    axi_released = 1'b0;
    wait (period_ps > 0);
    repeat (AXI_RESET_CYCLES) wait_axi_edge();
    s_axi_aresetn <= 1'b1;
    axi_released = 1'b1;
  end

  // stimulus

  initial begin
    int line;
    bit framed;
    logic [543:0] word;
    logic [1:0] resp;
    logic [31:0] data;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 300;
    if (!$value$plusargs("event=%d", drive_event)) drive_event = 0;
    if (!$value$plusargs("axi_reads=%d", axi_reads)) axi_reads = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "latency";

    core_released = 1'b0;
    failed = 1'b0;
    words_seen = 0;
    event_started = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    for (int r = 0; r < REGIONS; r++) begin
      rgn_valid[r] = 1'b0;
      rgn_last[r]  = 1'b0;
      rgn_data[r]  = '0;
    end

    if (drive_event != 0) begin
      for (int i = 0; i < STIM_LINES; i++) stimulus[i] = '0;
      for (int i = 0; i < EXPECT_LINES; i++) expected[i] = NO_WORD;
      $readmemh({"tests/cases/top/", case_name, ".stim.hex"}, stimulus);
      $readmemh({"tests/cases/top/", case_name, ".exp.hex"}, expected);
      if (stimulus[0][543:540] == 4'h0) fail({"no stimulus in tests/cases/top/", case_name, ".stim.hex"});
      for (int i = 0; i < TAU_WORDS; i++)
        if ($isunknown(expected[i]) || expected[i] === NO_WORD)
          fail({"fewer than 12 words in tests/cases/top/", case_name, ".exp.hex"});
    end

    // The design's assertions are held off until rst_n ends, because a
    // random start fires them before the reset pipeline has cleared them.
    $assertoff(0, dut);
    period_ps = int'(period_ns * 1000.0 + 0.5);

    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    core_released = 1'b1;
    $asserton(0, dut);

    idle(idle_cycles);

    for (int i = 0; i < axi_reads; i++) begin
      axi_read(ADDR_ID, resp, data);
      if (resp !== OKAY || data !== ID_VALUE)
        fail($sformatf("read of ID: response %b, data %08h", resp, data));
      idle(idle_cycles);
    end

    // first event of the case, up to the idle that follows it
    if (drive_event != 0) begin
      framed = 1'b0;
      for (line = 0; line < STIM_LINES; line++) begin
        word = stimulus[line];
        if (word[543:540] == OP_IDLE) begin
          if (framed) break;
          idle(int'(word[31:0]));
        end else if (word[543:540] == OP_CYCLE) begin
          framed = 1'b1;
          @(negedge clk);
          event_started = 1'b1;
          for (int r = 0; r < REGIONS; r++) begin
            rgn_valid[r] <= word[66*r+65];
            rgn_last[r]  <= word[66*r+65] & word[66*r+64];
            rgn_data[r]  <= word[66*r+65] ? word[66*r +: 64] : '0;
          end
        end else if (word[543:540] == OP_END) begin
          break;
        end else begin
          fail($sformatf("op %h at line %0d before the first event ends", word[543:540], line));
        end
      end
      if (!framed) fail("the case has no stream words");

      for (int count = 0; words_seen < TAU_WORDS; count++) begin
        if (count > EVENT_TIMEOUT) fail($sformatf("%0d of %0d tau words after %0d cycles", words_seen, TAU_WORDS, count));
        idle(1);
      end
      idle(idle_cycles);
    end

    if (!failed)
      $display("RESET PASS top: %0d cycles after reset, %0d AXI reads, %0d tau words", cycle - CORE_RESET_CYCLES,
               axi_reads, words_seen);
    $finish;
  end

endmodule
