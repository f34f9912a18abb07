module event_count_high_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REGIONS           = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES  = 4;
  localparam int TAU_WORDS         = 12;
  localparam int EVENTS            = 24;
  localparam int EVENT_CYCLES      = 24;
  localparam int SETTLE_CYCLES     = 100;
  localparam int DRAIN_CYCLES      = 8;
  localparam int EVENT_TIMEOUT     = 600;
  localparam int AXI_TIMEOUT       = 200;
  localparam int TRAIN_EVENTS      = 12;
  localparam int AXI_RESET_EVENTS  = 4;
  localparam int CORE_RESET_EVENTS = 3;
  localparam int CUT_WORDS         = 4;
  localparam int MERGE_RESET_DELAY = 2;
  localparam int COUNT_RING        = 1024;
  localparam int OFFSETS           = 4;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_UNMAPPED    = 12'h014;
  localparam logic [31:0] ID_VALUE         = 32'h5441_5531;
  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [31:0] START_COUNT      = 32'hFFFF_FFF0;
  localparam logic [31:0] CARRY_COUNT [2]  = '{32'h7FFF_FFFA, 32'h8000_FFFA};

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

  int          cycle = 0;
  bit          core_released = 1'b0;
  string       phase = "wrap";
  int          events_sent = 0;
  int          events_out = 0;
  int          word_index = 0;
  int          reads_before_wrap = 0;
  int          reads_after_wrap = 0;

  bit          seen_ar;
  bit          seen_r;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  // the count that the port implies, after each clk edge
  logic [31:0] count_model = '0;
  logic [31:0] count_at    [COUNT_RING];
  int          count_cycle [COUNT_RING];

  // first word of the latest event, and the count before it
  int          first_event = -1;
  int          first_edge;
  logic [31:0] first_count;

  int          tau_words = 0;
  int          reset_edges = 0;
  int          cut_words = 0;
  int          axi_reset_words = 0;
  int          axi_parity = -1;
  int          ar_take;
  int          axi_release = -1;
  logic        axi_reset_seen = 1'b1;

  // reads of each phase
  int          read_lead;
  int          placed [OFFSETS];
  int          carry_reads [2][2];
  int          carry_events = 0;
  int          carry_total = 0;
  int          axi_reset_reads = 0;
  int          core_reset_reads = 0;
  int          core_reset_zero = 0;

  task automatic fail(input string message);
    $fatal(1, "COUNT HIGH FAIL cycle %0d, %s phase: %s", cycle, phase, message);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rgn_valid <= '0;
      rgn_last  <= '0;
      for (int r = 0; r < REGIONS; r++) rgn_data[r] <= '0;
    end
  endtask

  // the falling clk edge before a rising axi_clk edge
  task automatic wait_axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      axi_clk = 1'b1;
      #0.470 clk = 1'b0;
      #0.471 clk = 1'b1;
      axi_clk = 1'b0;
      #0.470 clk = 1'b0;
    end
  end

  // tau port
  always @(posedge clk) begin
    logic [63:0] expected;

    cycle <= cycle + 1;
    if (core_released) begin
      if (rst_n === 1'b0) begin
        reset_edges++;
      end else if (reset_edges != 0) begin
        reset_edges = 0;
        count_model = '0;
      end

      if (tau_valid === 1'b1) begin
        if (reset_edges > MERGE_RESET_DELAY + 1)
          fail($sformatf("tau word %016h in the %0dth cycle of rst_n", tau_data, reset_edges));
        if (events_out >= events_sent)
          fail($sformatf("tau word %016h with no event in flight", tau_data));
        expected = {8'h00, count_model[3:0], 52'h0};
        if (tau_data !== expected)
          fail($sformatf("word %0d of event %0d: expected %016h, got %016h", word_index, events_out, expected,
                         tau_data));
        if (tau_last !== (word_index == TAU_WORDS - 1))
          fail($sformatf("word %0d of event %0d: expected tau_last %b, got %b", word_index, events_out,
                         word_index == TAU_WORDS - 1, tau_last));
        if (word_index == 0) begin
          first_event = events_out;
          first_edge = cycle;
          first_count = count_model;
        end
        if (s_axi_aresetn === 1'b0) axi_reset_words++;
        tau_words++;
        if (tau_last) begin
          word_index = 0;
          events_out++;
          count_model++;
        end else begin
          word_index++;
        end
      end else begin
        if (tau_valid !== 1'b0 || tau_last !== 1'b0)
          fail($sformatf("expected tau_valid 0 and tau_last 0, got %b and %b", tau_valid, tau_last));
        if (rst_n === 1'b0 && word_index != 0) begin
          cut_words = word_index;
          word_index = 0;
        end
        if (word_index != 0)
          fail($sformatf("event %0d: expected %0d words, got %0d", events_out, TAU_WORDS, word_index));
      end
    end

    count_at[cycle % COUNT_RING] = count_model;
    count_cycle[cycle % COUNT_RING] = cycle;
  end

  // axi read channel
  always @(posedge axi_clk) begin
    seen_ar = s_axi_arvalid && s_axi_arready === 1'b1;
    seen_r = s_axi_rvalid === 1'b1 && s_axi_rready;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
  end

  // edges of the read address handshake and of the AXI reset
  always @(posedge axi_clk) begin
    axi_parity = cycle % 2;
    if (s_axi_arvalid && s_axi_arready === 1'b1) ar_take = cycle;
    if (s_axi_aresetn === 1'b0) axi_reset_seen = 1'b1;
    else if (axi_reset_seen) begin
      axi_reset_seen = 1'b0;
      axi_release = cycle;
    end
  end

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

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected,
                             input string context_text);
    logic [1:0]  resp;
    logic [31:0] data;

    axi_read(address, resp, data);
    if (resp !== OKAY)
      fail($sformatf("%s %s: expected response %b, got %b", name, context_text, OKAY, resp));
    if (data !== expected)
      fail($sformatf("%s %s: expected %08h, got %08h", name, context_text, expected, data));
  endtask

  // EVENT_COUNT, then two reads whose upper half must not follow it
  task automatic expect_count(input logic [31:0] expected, input string context_text);
    expect_read("EVENT_COUNT", ADDR_EVENT_COUNT, expected, context_text);
    if (expected[31:16] == 16'hFFFF) reads_before_wrap++;
    if (expected[31:16] == 16'h0000) reads_after_wrap++;
    $display("cycle %0d: EVENT_COUNT %s reads %08h", cycle, context_text, expected);
    expect_read("ID", ADDR_ID, ID_VALUE, context_text);
    expect_read("unmapped 0x014", ADDR_UNMAPPED, 32'h0, context_text);
  endtask

  task automatic send_empty_event();
    @(negedge clk);
    rgn_valid <= '1;
    rgn_last  <= '1;
    for (int r = 0; r < REGIONS; r++) rgn_data[r] <= '0;
    events_sent++;
    idle(EVENT_CYCLES - 1);
  endtask

  // The count is set at a falling edge with no tau_last at the port, so
  // that the counter's gate stays closed until the next event ends. The
  // register keeps the value after the release.
  logic [31:0] deposit_value;

  task automatic deposit(input logic [31:0] value);
    @(negedge clk);
    if (rst_n !== 1'b1 || tau_last !== 1'b0 || events_out != events_sent) fail("counter enabled at the deposit");
    deposit_value = value;
    force dut.u_merge.u_event_counter.count = deposit_value;
    count_model = value;
    #0.1 release dut.u_merge.u_event_counter.count;
  endtask

  // one empty event every EVENT_CYCLES, ended early by rst_n
  task automatic send_train(input int events);
    for (int n = 0; n < events * EVENT_CYCLES; n++) begin
      @(negedge clk);
      rgn_valid <= '0;
      rgn_last  <= '0;
      for (int r = 0; r < REGIONS; r++) rgn_data[r] <= '0;
      if (rst_n !== 1'b1) return;
      if (n % EVENT_CYCLES == 0) begin
        rgn_valid <= '1;
        rgn_last  <= '1;
        events_sent++;
      end
    end
  endtask

  task automatic wait_drained();
    for (int count = 0; events_out < events_sent; count++) begin
      if (count > EVENT_TIMEOUT) fail($sformatf("%0d events sent, %0d out", events_sent, events_out));
      @(negedge clk);
    end
  endtask

  task automatic wait_first_word(input int event_index);
    for (int count = 0; first_event < event_index; count++) begin
      if (count > EVENT_TIMEOUT) fail($sformatf("no first word of event %0d", event_index));
      @(negedge clk);
    end
  endtask

  // An EVENT_COUNT read whose address is sampled first at the given edge,
  // or at the next axi_clk edge if that is negative. It must be called at a
  // falling clk edge.
  task automatic count_read(input int edge_wanted, output logic [31:0] data, output int take, output int present);
    logic [1:0] resp;
    int         count;

    if (edge_wanted < 0) begin
      wait_axi_edge();
    end else begin
      if (edge_wanted % 2 != axi_parity || edge_wanted < cycle)
        fail($sformatf("read cannot be presented at edge %0d", edge_wanted));
      while (cycle < edge_wanted) @(negedge clk);
    end
    present = cycle;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= ADDR_EVENT_COUNT;
    count = 0;
    do begin
      wait_axi_edge();
      if (++count > AXI_TIMEOUT) fail("EVENT_COUNT read not taken");
    end while (!seen_ar);
    take = ar_take;
    s_axi_arvalid <= 1'b0;
    s_axi_araddr  <= '0;

    count = 0;
    while (!seen_r) begin
      wait_axi_edge();
      if (++count > AXI_TIMEOUT) fail("EVENT_COUNT read not answered");
    end
    resp = seen_rresp;
    data = seen_rdata;
    if (resp !== OKAY)
      fail($sformatf("EVENT_COUNT taken in cycle %0d: expected response %b, got %b", take, OKAY, resp));
  endtask

  // the read must give the port's count at its take
  task automatic check_count(input logic [31:0] data, input int take, input string context_text);
    logic [31:0] expected;

    if (take < 0 || count_cycle[take % COUNT_RING] != take) fail($sformatf("no count kept for cycle %0d", take));
    expected = count_at[take % COUNT_RING];
    if (data !== expected)
      fail($sformatf("EVENT_COUNT %s, taken in cycle %0d: expected %08h, got %08h", context_text, take, expected,
                     data));
  endtask

  // an EVENT_COUNT read at the next axi_clk edge
  task automatic read_now(input string context_text, output logic [31:0] data, output int take, output int present);
    count_read(-1, data, take, present);
    check_count(data, take, context_text);
  endtask

  // One EVENT_COUNT read for each event of a train, taken from one cycle
  // after the edge that samples the event's last word (offset -1) to two
  // cycles before it (offset 2), then one more read at once. Only offsets of
  // the parity of the axi_clk edges fit an event.
  task automatic read_train(input int train, input int first, input int events);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] count_before;
    int          last_word;
    int          offset;
    int          target;
    int          take;
    int          present;
    bit          found;

    for (int n = first; n < first + events; n++) begin
      wait_first_word(n);
      if (first_event != n) continue;
      last_word = first_edge + TAU_WORDS - 1;
      count_before = first_count;

      found = 1'b0;
      for (int k = 0; k < OFFSETS && !found; k++) begin
        offset = (n + k) % OFFSETS - 1;
        target = last_word - offset;
        found = target % 2 == axi_parity && target - read_lead >= cycle;
      end
      if (found) begin
        count_read(target - read_lead, data, take, present);
        if (take != target) fail($sformatf("EVENT_COUNT read meant for cycle %0d taken in cycle %0d", target, take));
        expected = offset <= 0 ? count_before + 1 : count_before;
        if (count_at[take % COUNT_RING] !== expected)
          fail($sformatf("count at cycle %0d is %08h, the sampling rule gives %08h", take, count_at[take % COUNT_RING],
                         expected));
        check_count(data, take, $sformatf("with the last word of event %0d sampled in cycle %0d", n, last_word));
        placed[offset + 1]++;
        $display("cycle %0d: EVENT_COUNT taken in cycle %0d, offset %0d from the last word of event %0d, reads %08h",
                 cycle, take, offset, n, data);
        carry_reads[train][data[31:16] != CARRY_COUNT[train][31:16]]++;
        carry_total++;
      end

      read_now("in a train", data, take, present);
      carry_reads[train][data[31:16] != CARRY_COUNT[train][31:16]]++;
      carry_total++;
    end
  endtask

  // resets
  initial begin
    s_axi_aresetn = 1'b0;
    repeat (AXI_RESET_CYCLES) wait_axi_edge();
    s_axi_aresetn <= 1'b1;
  end

  initial begin
    logic [31:0] data;
    int          take;
    int          present;
    int          base;
    int          words;
    int          reset_fall;
    int          reset_rise;
    logic [31:0] cut_count;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rgn_valid = '0;
    rgn_last = '0;
    for (int r = 0; r < REGIONS; r++) rgn_data[r] = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    for (int i = 0; i < COUNT_RING; i++) count_cycle[i] = -1;

    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    core_released = 1'b1;
    idle(SETTLE_CYCLES);

    // wrap, one event at a time
    deposit(START_COUNT);
    expect_count(START_COUNT, "after the deposit");
    for (int n = 1; n <= EVENTS; n++) begin
      send_empty_event();
      for (int count = 0; events_out < n; count++) begin
        if (count > EVENT_TIMEOUT) fail($sformatf("event %0d: no tau_last after %0d cycles", n - 1, count));
        idle(1);
      end
      idle(DRAIN_CYCLES);
      expect_count(START_COUNT + 32'(n), $sformatf("after event %0d", n - 1));
    end
    if (reads_before_wrap == 0 || reads_after_wrap == 0)
      fail($sformatf("expected reads on both sides of the wrap, got %0d before and %0d after", reads_before_wrap,
                     reads_after_wrap));

    // carry into bit 16 in traffic
    // The second train starts a cycle later, so that its last words fall on
    // the other parity of the axi_clk edges.
    phase = "carry";
    for (int train = 0; train < 2; train++) begin
      idle(DRAIN_CYCLES);
      deposit(CARRY_COUNT[train]);
      wait_axi_edge();
      present = cycle;
      count_read(present, data, take, present);
      read_lead = take - present;
      if (data !== CARRY_COUNT[train])
        fail($sformatf("EVENT_COUNT after the deposit: expected %08h, got %08h", CARRY_COUNT[train], data));
      if (train == 1) idle(1);
      base = events_sent;
      fork
        send_train(TRAIN_EVENTS);
        read_train(train, base, TRAIN_EVENTS);
      join
      wait_drained();
      carry_events += TRAIN_EVENTS;
      read_now("after a train", data, take, present);
      if (data !== CARRY_COUNT[train] + TRAIN_EVENTS)
        fail($sformatf("EVENT_COUNT after a train: expected %08h, got %08h", CARRY_COUNT[train] + TRAIN_EVENTS, data));
      if (carry_reads[train][0] == 0 || carry_reads[train][1] == 0)
        fail($sformatf("train from %08h: %0d reads in traffic before the carry into bit 16 and %0d after",
                       CARRY_COUNT[train], carry_reads[train][0], carry_reads[train][1]));
      carry_total += 2;
    end
    for (int k = 0; k < OFFSETS; k++)
      if (placed[k] == 0) fail($sformatf("no EVENT_COUNT read taken %0d cycles before a last word", k - 1));

    // s_axi_aresetn alone while an event is at the port
    phase = "AXI reset";
    base = events_sent;
    fork
      send_train(AXI_RESET_EVENTS);
      begin
        wait_first_word(base + 1);
        wait_axi_edge();
        s_axi_aresetn <= 1'b0;
        repeat (AXI_RESET_CYCLES) wait_axi_edge();
        s_axi_aresetn <= 1'b1;
        words = tau_words;
        read_now("in the first axi_clk cycle after s_axi_aresetn", data, take, present);
        axi_reset_reads++;
        if (present != axi_release + 2)
          fail($sformatf("first read after s_axi_aresetn presented at edge %0d, s_axi_aresetn high from edge %0d",
                         present, axi_release));
        if (data[31:16] == 16'h0000) fail($sformatf("EVENT_COUNT %08h after s_axi_aresetn", data));
        $display("cycle %0d: s_axi_aresetn high from cycle %0d, EVENT_COUNT presented at %0d and taken in cycle %0d reads %08h",
                 cycle, axi_release, present, take, data);
        while (events_out < events_sent || events_sent < base + AXI_RESET_EVENTS) begin
          read_now("after s_axi_aresetn", data, take, present);
          axi_reset_reads++;
        end
      end
    join
    wait_drained();
    read_now("after s_axi_aresetn and its train", data, take, present);
    axi_reset_reads++;
    if (data !== CARRY_COUNT[1] + TRAIN_EVENTS + AXI_RESET_EVENTS)
      fail($sformatf("EVENT_COUNT after s_axi_aresetn: expected %08h, got %08h",
                     CARRY_COUNT[1] + TRAIN_EVENTS + AXI_RESET_EVENTS, data));
    if (axi_reset_words == 0) fail("no tau word at the port while s_axi_aresetn was low");
    if (tau_words - words < TAU_WORDS) fail("too few tau words after s_axi_aresetn to show the numbering");

    // rst_n in mid-event, with words sent during the reset
    phase = "core reset";
    base = events_sent;
    fork
      send_train(CORE_RESET_EVENTS);
      begin
        wait_first_word(base);
        read_now("before rst_n", data, take, present);
        core_reset_reads++;
        wait_first_word(base + 1);
        while (word_index < CUT_WORDS) @(negedge clk);
        cut_count = count_model;
        rst_n <= 1'b0;
        reset_fall = cycle;
      end
    join
    for (int n = 0; n < CORE_RESET_CYCLES / 2; n++) begin
      if (n == 3 || n == 5) begin
        rgn_valid <= '1;
        rgn_last  <= '1;
      end
      idle(1);
    end
    while (cycle < reset_fall + CORE_RESET_CYCLES || axi_clk !== 1'b0) idle(1);
    if (cut_count[31:16] == 16'h0000) fail($sformatf("count %08h at rst_n", cut_count));
    if (cut_words == 0 || cut_words >= TAU_WORDS)
      fail($sformatf("rst_n came with %0d words of the event out", cut_words));

    rst_n <= 1'b1;
    reset_rise = cycle;
    events_sent = events_out;
    fork
      begin
        rgn_valid <= '1;
        rgn_last  <= '1;
        events_sent++;
        idle(1);
      end
      begin
        count_read(-1, data, take, present);
        if (present != reset_rise + 2)
          fail($sformatf("first read after rst_n presented at edge %0d, rst_n high from edge %0d", present,
                         reset_rise));
        if (data !== 32'h0)
          fail($sformatf("EVENT_COUNT in the first axi_clk cycle after rst_n: expected 00000000, got %08h", data));
        check_count(data, take, "after rst_n");
        $display("cycle %0d: rst_n from cycle %0d to %0d with %0d words of the event out at %08h, EVENT_COUNT presented at %0d and taken in cycle %0d reads %08h",
                 cycle, reset_fall, reset_rise, cut_words, cut_count, present, take, data);
        core_reset_reads++;
        core_reset_zero++;
      end
    join
    while (events_out < events_sent) begin
      read_now("after rst_n, with the first event in flight", data, take, present);
      core_reset_reads++;
      if (data == 32'h0) core_reset_zero++;
    end
    idle(EVENT_TIMEOUT / 4);
    read_now("after the first event since rst_n", data, take, present);
    core_reset_reads++;
    if (data !== 32'h1) fail($sformatf("EVENT_COUNT after the first event since rst_n: expected 00000001, got %08h",
                                       data));

    $display("COUNT HIGH PASS: wrap %0d events and %0d reads (%0d at 0xFFFF, %0d at 0x0000 in bits 31:16); carry %0d events and %0d reads (offsets -1 to 2 hit %0d, %0d, %0d, %0d times); AXI reset %0d events and %0d reads; core reset %0d events out and %0d reads (%0d at 0)",
             EVENTS, reads_before_wrap + reads_after_wrap, reads_before_wrap, reads_after_wrap, carry_events,
             carry_total, placed[0], placed[1], placed[2], placed[3], AXI_RESET_EVENTS, axi_reset_reads,
             events_out - base, core_reset_reads, core_reset_zero);
    $finish;
  end

endmodule
