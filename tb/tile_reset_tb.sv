module tile_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES  = 16;
  localparam int TAU_WORDS     = 4;
  localparam int STIM_LINES    = 1024;
  localparam int EXPECT_LINES  = 1024;
  localparam int EVENT_TIMEOUT = 400;

  localparam logic [3:0] OP_FRAME = 4'h2;
  localparam logic [3:0] OP_IDLE  = 4'h3;
  localparam logic [3:0] OP_END   = 4'hf;

  localparam logic [63:0] NO_WORD = '1;

  logic        clk;
  logic        rst_n;
  logic        cand_start;
  logic [37:0] cand_own;
  logic [37:0] cand_west;
  logic [37:0] cand_east;
  logic        cfg_valid;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic        tau_valid;
  logic        tau_last;
  logic [50:0] tau_data;
  logic [15:0] scan_out;

  tau_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_start (cand_start),
    .cand_own   (cand_own),
    .cand_west  (cand_west),
    .cand_east  (cand_east),
    .tau_valid  (tau_valid),
    .tau_last   (tau_last),
    .tau_data   (tau_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real          period_ns;
  int           period_ps;
  int           idle_cycles;
  int           drive_event;
  string        case_name;

  logic [127:0] stimulus [STIM_LINES];
  logic [63:0]  expected [EXPECT_LINES];

  int           cycle = 0;
  bit           released;
  bit           failed;
  int           words_seen;
  bit           event_started;

  task automatic fail(input string message);
    if (!failed) $error("RESET FAIL %s (cycle %0d)", message, cycle);
    failed = 1'b1;
    $finish;
  endtask

  task automatic drive_idle();
    cand_start <= 1'b0;
    cand_own   <= '0;
    cand_west  <= '0;
    cand_east  <= '0;
    cfg_valid  <= 1'b0;
    cfg_addr   <= '0;
    cfg_data   <= '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  // clock

  initial begin
    clk = 1'b0;
    wait (period_ps > 0);
    forever begin
      #((period_ps / 2) * 0.001) clk = 1'b1;
      #((period_ps - period_ps / 2) * 0.001) clk = 1'b0;
    end
  end

  // output checks

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (released) begin
      if ($isunknown({tau_valid, tau_last}))
        fail($sformatf("tau_valid %b tau_last %b", tau_valid, tau_last));
      if (!tau_valid && $isunknown(tau_data))
        fail($sformatf("tau_data %h while tau_valid is low", tau_data));
      if (tau_valid) begin
        if (!event_started || words_seen >= TAU_WORDS)
          fail($sformatf("tau word %h with no event", tau_data));
        if ({13'b0, tau_data} !== expected[words_seen])
          fail($sformatf("tau word %0d: expected %016h, got %016h", words_seen, expected[words_seen],
                         {13'b0, tau_data}));
        if (tau_last !== (words_seen == TAU_WORDS - 1))
          fail($sformatf("tau_last %b on word %0d", tau_last, words_seen));
        words_seen++;
      end else if (tau_last) begin
        fail("tau_last without tau_valid");
      end
    end
  end

  // stimulus

  initial begin
    int line;
    bit framed;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 300;
    if (!$value$plusargs("event=%d", drive_event)) drive_event = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "latency";

    released = 1'b0;
    failed = 1'b0;
    words_seen = 0;
    event_started = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();

    if (drive_event != 0) begin
      for (int i = 0; i < STIM_LINES; i++) stimulus[i] = '0;
      for (int i = 0; i < EXPECT_LINES; i++) expected[i] = NO_WORD;
      $readmemh({"tests/cases/tile/", case_name, ".stim.hex"}, stimulus);
      $readmemh({"tests/cases/tile/", case_name, ".exp.hex"}, expected);
      if (stimulus[0][127:124] == 4'h0) fail({"no stimulus in tests/cases/tile/", case_name, ".stim.hex"});
      for (int i = 0; i < TAU_WORDS; i++)
        if ($isunknown(expected[i]) || expected[i] === NO_WORD)
          fail({"fewer than 4 words in tests/cases/tile/", case_name, ".exp.hex"});
    end

    $assertoff(0, dut);
    period_ps = int'(period_ns * 1000.0 + 0.5);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    released = 1'b1;
    $asserton(0, dut);

    idle(idle_cycles);

    // first event of the case, up to the idle that follows its frame
    if (drive_event != 0) begin
      framed = 1'b0;
      for (line = 0; line < STIM_LINES; line++) begin
        if (stimulus[line][127:124] == OP_IDLE) begin
          if (framed) break;
          idle(int'(stimulus[line][31:0]));
        end else if (stimulus[line][127:124] == OP_FRAME) begin
          if (framed && stimulus[line][120]) break;
          framed = 1'b1;
          @(negedge clk);
          event_started = 1'b1;
          drive_idle();
          cand_start <= stimulus[line][120];
          cand_own   <= stimulus[line][113:76];
          cand_west  <= stimulus[line][75:38];
          cand_east  <= stimulus[line][37:0];
        end else if (stimulus[line][127:124] == OP_END) begin
          break;
        end else begin
          fail($sformatf("op %h at line %0d before the first event ends", stimulus[line][127:124], line));
        end
      end
      if (!framed) fail("the case has no frame");

      for (int count = 0; words_seen < TAU_WORDS; count++) begin
        if (count > EVENT_TIMEOUT) fail($sformatf("%0d of %0d tau words after %0d cycles", words_seen, TAU_WORDS, count));
        idle(1);
      end
      idle(idle_cycles);
    end

    if (!failed) $display("RESET PASS tile: %0d cycles after reset, %0d tau words", cycle - RESET_CYCLES, words_seen);
    $finish;
  end

endmodule
