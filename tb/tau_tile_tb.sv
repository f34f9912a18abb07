module tau_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_LINES      = 16384;
  localparam int EXPECT_LINES    = 16384;
  localparam int START_FIFO      = 64;
  localparam int TAU_WORDS       = 4;
  localparam int FRAME_CYCLES    = 24;
  localparam int FIRST_RESET     = 20;
  localparam int RESET_MIN       = 16;
  localparam int RESET_SETTLE    = 4;
  localparam int DRAIN_CYCLES    = 150;
  localparam int WATCHDOG_MARGIN = 20000;

  localparam logic [3:0] OP_CFG   = 4'h1;
  localparam logic [3:0] OP_FRAME = 4'h2;
  localparam logic [3:0] OP_IDLE  = 4'h3;
  localparam logic [3:0] OP_RESET = 4'h4;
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

  string        test_name;
  real          period_ns;
  int           period_ps;
  int           noise;
  int           seed;
  logic [31:0]  random_state;

  logic [127:0] stimulus [STIM_LINES];
  logic [63:0]  expected [EXPECT_LINES];
  int           expected_count;

  int           cycle = 0;
  int           watchdog_limit;
  bit           checking;
  bit           failed;
  bit           finished;
  int           reset_age;
  int           seen_count;
  int           burst_position;

  int           start_cycles [START_FIFO];
  int           start_head;
  int           start_tail;
  int           fixed_latency;
  int           max_latency;
  int           previous_start;
  int           previous_last;
  int           max_interval;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [37:0] random_candidate();
    return {next_random(), next_random()} >> 26;
  endfunction

  // drivers, called on a falling edge

  task automatic drive_idle();
    rst_n      <= 1'b1;
    cand_start <= 1'b0;
    cfg_valid  <= 1'b0;
    if (noise != 0) begin
      cand_own  <= random_candidate();
      cand_west <= random_candidate();
      cand_east <= random_candidate();
      cfg_addr  <= 6'(next_random());
      cfg_data  <= 16'(next_random());
    end else begin
      cand_own  <= '0;
      cand_west <= '0;
      cand_east <= '0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end
  endtask

  task automatic drive_reset();
    rst_n      <= 1'b0;
    cand_start <= 1'b0;
    cand_own   <= '0;
    cand_west  <= '0;
    cand_east  <= '0;
    cfg_valid  <= 1'b0;
    cfg_addr   <= '0;
    cfg_data   <= '0;
  endtask

  task automatic run_reset(input int length);
    repeat (length) begin
      @(negedge clk);
      drive_reset();
    end
    start_head = start_tail;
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

  always @(posedge clk) cycle <= cycle + 1;

  // stimulus

  initial begin
    logic [127:0] word;
    int           line;
    int           total;

    period_ps = 0;
    checking = 1'b0;
    failed = 1'b0;
    finished = 1'b0;
    reset_age = 0;
    seen_count = 0;
    burst_position = 0;
    start_head = 0;
    start_tail = 0;
    fixed_latency = -1;
    max_latency = -1;
    previous_start = -1;
    previous_last = -1;
    max_interval = -1;
    expected_count = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("noise=%d", noise)) noise = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0) random_state = 32'h1;

    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cand_start = 1'b0;
    cand_own = '0;
    cand_west = '0;
    cand_east = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;

    for (int i = 0; i < STIM_LINES; i++) stimulus[i] = '0;
    for (int i = 0; i < EXPECT_LINES; i++) expected[i] = NO_WORD;
    $readmemh({"tests/cases/tile/", test_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/tile/", test_name, ".exp.hex"}, expected);
    while (expected_count < EXPECT_LINES && expected[expected_count] !== NO_WORD)
      expected_count++;

    total = 0;
    line = 0;
    while (line < STIM_LINES && stimulus[line][127:124] != OP_END) begin
      case (stimulus[line][127:124])
        OP_CFG:              total += 2;
        OP_FRAME:            total += 1;
        OP_IDLE, OP_RESET:   total += int'(stimulus[line][31:0]);
        default:             ;
      endcase
      line++;
    end
    watchdog_limit = FIRST_RESET + total + DRAIN_CYCLES + WATCHDOG_MARGIN;

    period_ps = int'(period_ns * 1000.0 + 0.5);
    if (stimulus[0][127:124] == 4'h0) fail({"no stimulus for test ", test_name});
    if (expected_count % TAU_WORDS != 0) fail("expected file is not a whole number of events");

    run_reset(FIRST_RESET);

    for (line = 0; line < STIM_LINES; line++) begin
      word = stimulus[line];
      case (word[127:124])
        OP_CFG: begin
          @(negedge clk);
          drive_idle();
          cfg_valid <= 1'b1;
          cfg_addr  <= word[21:16];
          cfg_data  <= word[15:0];
          @(negedge clk);
          drive_idle();
        end
        OP_FRAME: begin
          @(negedge clk);
          drive_idle();
          cand_start <= word[120];
          cand_own   <= word[113:76];
          cand_west  <= word[75:38];
          cand_east  <= word[37:0];
          if (word[120]) begin
            if (start_tail - start_head >= START_FIFO) fail("too many events in flight");
            start_cycles[start_tail % START_FIFO] = cycle;
            start_tail++;
          end
        end
        OP_IDLE: begin
          repeat (int'(word[31:0])) begin
            @(negedge clk);
            drive_idle();
          end
        end
        OP_RESET: begin
          if (word[31:0] < RESET_MIN)
            fail($sformatf("reset shorter than %0d cycles at line %0d", RESET_MIN, line));
          run_reset(int'(word[31:0]));
        end
        OP_END: break;
        default: fail($sformatf("unknown stimulus op %0h at line %0d", word[127:124], line));
      endcase
    end
    if (line >= STIM_LINES) fail("stimulus has no END line");

    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      drive_idle();
    end

    if (seen_count != expected_count)
      fail($sformatf("saw %0d tau words, expected %0d", seen_count, expected_count));
    if (start_tail != start_head)
      fail($sformatf("%0d events gave no output", start_tail - start_head));

    if (test_name == "workload" && max_interval < 0)
      fail("no back-to-back frames in the workload to measure the interval");
    if (!failed) begin
      if (test_name == "workload")
        $display("FIGURE event_interval_cycles %0d", max_interval);
      if (test_name == "latency" && max_latency >= 0)
        $display("FIGURE tile_latency_cycles %0d", max_latency);
      $display("tau words checked: %0d (%0d events)", seen_count, seen_count / TAU_WORDS);
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

  // output checks

  always @(posedge clk) begin
    int latency;
    int start;

    if (cycle > watchdog_limit && watchdog_limit > 0 && !finished)
      fail("watchdog: the run did not finish");

    if (rst_n === 1'b0) reset_age++;
    else reset_age = 0;

    if (reset_age >= RESET_SETTLE) begin
      checking = 1'b1;
      burst_position = 0;
      if (tau_valid !== 1'b0) fail("tau_valid high during reset");
    end else if (checking) begin
      if (tau_valid === 1'b1) begin
        if (seen_count >= expected_count)
          fail($sformatf("unexpected tau word %0d: got %016h", seen_count, {13'b0, tau_data}));
        if ({13'b0, tau_data} !== expected[seen_count])
          fail($sformatf("tau word %0d (event %0d, word %0d): expected %016h, got %016h",
                         seen_count, seen_count / TAU_WORDS, seen_count % TAU_WORDS,
                         expected[seen_count], {13'b0, tau_data}));
        if (tau_last !== (burst_position == TAU_WORDS - 1))
          fail($sformatf("tau_last %b on word %0d of the event", tau_last, burst_position));
        seen_count++;
        burst_position = (burst_position + 1) % TAU_WORDS;

        if (burst_position == 0) begin
          if (start_head == start_tail) fail("tau output with no frame in flight");
          start = start_cycles[start_head % START_FIFO];
          start_head++;
          latency = cycle - start;
          if (fixed_latency < 0) fixed_latency = latency;
          else if (latency != fixed_latency)
            fail($sformatf("latency %0d cycles, earlier events took %0d", latency, fixed_latency));
          if (latency > max_latency) max_latency = latency;
          if (previous_start >= 0 && start - previous_start <= FRAME_CYCLES)
            if (cycle - previous_last > max_interval) max_interval = cycle - previous_last;
          previous_start = start;
          previous_last = cycle;
        end
      end else if (tau_valid !== 1'b0) begin
        fail("tau_valid unknown");
      end else if (burst_position != 0 && rst_n === 1'b1) begin
        fail($sformatf("tau_valid fell after %0d words of an event", burst_position));
      end
    end
  end

endmodule
