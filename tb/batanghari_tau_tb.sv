module batanghari_tau_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REGIONS         = 8;
  localparam int STIM_LINES      = 16384;
  localparam int EXPECT_LINES    = 16384;
  localparam int EVENT_RING      = 256;
  localparam int EVENT_LOG       = 4096;
  localparam int QUEUE_SLACK     = 4;
  localparam int RESULT_RING     = 1024;
  localparam int TAU_WORDS       = 12;
  localparam int EVENT_CYCLES    = 24;
  localparam int FIRST_RESET     = 32;
  localparam int CORE_RESET_MIN  = 16;
  localparam int AXI_RESET_MIN   = 4;
  localparam int RESET_SETTLE    = 8;
  localparam int DRAIN_CYCLES    = 300;
  localparam int AXI_TIMEOUT     = 4000;
  localparam int APPLY_POLLS     = 400;
  localparam int WATCHDOG_MARGIN = 60000;
  localparam int MERGE_CASES     = 8;
  localparam int APPLY_QUIET     = 24;
  localparam int COUNT_RING      = 1024;
  localparam int PLACED_OFFSETS  = 6;
  localparam int PLACE_ATTEMPTS  = 40;

  // design timing behind the merge buffer figure: rst_n reaches the merge
  // through two registers, the tiles' four words enter the buffers one a cycle
  // from three cycles before the first tau word is at the port, and the flush
  // empties the buffers at the end of the cycle after the twelfth word
  localparam int MERGE_RESET_DELAY = 2;
  localparam int BUFFER_LEAD       = 3;
  localparam int BUFFER_WORDS      = 4;

  localparam logic [3:0] OP_AXI_WRITE  = 4'h1;
  localparam logic [3:0] OP_CYCLE      = 4'h2;
  localparam logic [3:0] OP_IDLE       = 4'h3;
  localparam logic [3:0] OP_RESET      = 4'h4;
  localparam logic [3:0] OP_AXI_WAIT   = 4'h5;
  localparam logic [3:0] OP_AXI_READ   = 4'h6;
  localparam logic [3:0] OP_APPLY_WAIT = 4'h7;
  localparam logic [3:0] OP_AXI_RESET  = 4'h8;
  localparam logic [3:0] OP_SPACING    = 4'h9;
  localparam logic [3:0] OP_LATENCY    = 4'ha;
  localparam logic [3:0] OP_INTERVAL   = 4'hb;
  localparam logic [3:0] OP_END        = 4'hf;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CONTROL  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_BORDER   = 12'h00c;
  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TILE     = 12'h100;
  localparam logic [11:0] ADDR_CUT_EVENTS     = 12'h200;
  localparam logic [11:0] ADDR_CUT_CANDIDATES = 12'h220;
  localparam logic [31:0] ID_VALUE      = 32'h5441_5531;
  localparam logic [31:0] BORDER_RESET  = 32'd20;
  localparam logic [63:0] HADRON_50_GEV = {26'b0, 1'b0, 3'd1, 10'd0, 10'd0, 14'd200};

  localparam logic [63:0] NO_WORD = '1;

  localparam int KIND_READ  = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_PAIR  = 2;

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

  typedef struct packed {
    int          kind;
    int          id;
    int          line;
    int          not_before;
    int          address_delay;
    int          data_delay;
    logic        compare;
    logic        from_count;
    logic        retry;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] mask;
  } axi_request_t;

  typedef struct packed {
    int          not_before;
    int          length;
  } axi_reset_t;

  string        test_name;
  real          period_ns;
  int           period_ps;
  int           noise;
  int           seed;
  bit           random_ready;
  logic [31:0]  stream_random;
  logic [31:0]  traffic_random;
  logic [31:0]  axi_random;
  bit           directed;
  bit           cut_regions;

  logic [543:0] stimulus [STIM_LINES];
  logic [63:0]  expected [EXPECT_LINES];
  int           expected_count;

  int           cycle = 0;
  int           watchdog_limit;
  bit           failed;
  bit           finished;

  // core reset bookkeeping, written on falling clk edges
  int           core_reset_fall;
  int           core_reset_start;
  int           core_reset_length;
  int           last_disturbance;

  // output checks
  bit           checking;
  int           seen_count;
  int           burst_position;
  int           bursts_since_reset;
  int           min_spacing [int];
  int           latency_bound [int];
  int           interval_bound [int];
  int           previous_first;
  int           previous_last;
  int           last_input;

  // resets that must reach the merge while tile 2's buffer holds words
  int           merge_cases;
  int           merge_fall     [MERGE_CASES];
  int           merge_input    [MERGE_CASES];
  int           merge_first    [MERGE_CASES];
  int           merge_intended [MERGE_CASES];

  // event timing
  int           region_events [REGIONS];
  int           event_regions [EVENT_RING];
  int           event_input   [EVENT_RING];
  int           max_latency;
  int           logged_events;
  int           logged_input  [EVENT_LOG];
  int           logged_output [EVENT_LOG];
  int           logged_epoch  [EVENT_LOG];
  int           epoch;

  // axi master state
  axi_request_t axi_queue [$];
  axi_reset_t   axi_reset_queue [$];
  int           axi_next_id;
  int           axi_completed;
  logic [1:0]   result_resp      [RESULT_RING];
  logic [31:0]  result_data      [RESULT_RING];
  logic [31:0]  result_read_data [RESULT_RING];
  logic [1:0]   result_read_resp [RESULT_RING];
  bit           result_abandoned [RESULT_RING];
  int           result_handshake [RESULT_RING];
  int           result_read_handshake [RESULT_RING];
  int           result_start     [RESULT_RING];
  int           result_response  [RESULT_RING];
  int           result_first_valid [RESULT_RING];
  int           transfer_cycles;
  int           edge_takes;

  // values seen at the last rising axi_clk edge
  bit           seen_aw;
  bit           seen_ar;
  bit           seen_b;
  bit           seen_r;
  logic [1:0]   seen_bresp;
  logic [1:0]   seen_rresp;
  logic [31:0]  seen_rdata;
  int           seen_cycle;
  int           b_first_cycle;
  int           r_first_cycle;
  int           seen_b_first;
  int           seen_r_first;

  // protocol checker state
  bit           axi_checking;
  int           axi_reset_age;
  logic         axi_edge_rst_n;
  bit           listing;
  int           writes_outstanding;
  int           reads_outstanding;
  int           transfer_count [2];
  int           response_count [2];
  bit           held_b;
  bit           held_r;
  logic [1:0]   held_bresp;
  logic [1:0]   held_rresp;
  logic [31:0]  held_rdata;

  // events out since rst_n, as EVENT_COUNT counts them, for each clk edge
  int           events_out;
  int           count_at    [COUNT_RING];
  int           count_cycle [COUNT_RING];
  int           count_reads;

  // directed traffic
  int           traffic_phase;
  int           traffic_words [REGIONS];
  int           traffic_stop;
  bit           expect_empty;
  int           bursts_seen;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    failed = 1'b1;
    $fatal(1, "BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
  endtask

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [63:0] random_word(inout logic [31:0] state);
    return {next_random(state), next_random(state)};
  endfunction

  // axi_clk rises with every second rising edge of clk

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

  always @(posedge clk) cycle <= cycle + 1;

  // stream drivers, called on a falling clk edge

  task automatic drive_streams_idle();
    for (int r = 0; r < REGIONS; r++) begin
      rgn_valid[r] <= 1'b0;
      rgn_last[r]  <= noise != 0 ? next_random(stream_random) % 2 : 1'b0;
      rgn_data[r]  <= noise != 0 ? random_word(stream_random) : '0;
    end
  endtask

  task automatic note_region_last(input int region);
    int index;
    index = region_events[region] % EVENT_RING;
    if (event_regions[index] == 0 || cycle > event_input[index]) event_input[index] = cycle;
    event_regions[index]++;
    region_events[region]++;
  endtask

  task automatic drive_streams(input logic [543:0] word);
    for (int r = 0; r < REGIONS; r++) begin
      if (word[66*r+65]) begin
        rgn_valid[r] <= 1'b1;
        rgn_last[r]  <= word[66*r+64];
        rgn_data[r]  <= word[66*r +: 64];
        if (word[66*r+64] && !in_core_reset()) begin
          note_region_last(r);
          last_input = cycle;
        end
      end else if (noise != 0) begin
        rgn_valid[r] <= 1'b0;
        rgn_last[r]  <= next_random(stream_random) % 2;
        rgn_data[r]  <= random_word(stream_random);
      end else begin
        rgn_valid[r] <= 1'b0;
        rgn_last[r]  <= word[66*r+64];
        rgn_data[r]  <= word[66*r +: 64];
      end
    end
  endtask

  task automatic clear_event_timing();
    for (int r = 0; r < REGIONS; r++) region_events[r] = 0;
    for (int i = 0; i < EVENT_RING; i++) event_regions[i] = 0;
    bursts_since_reset = 0;
  endtask

  task automatic schedule_core_reset(input int start, input int length);
    core_reset_start = start;
    core_reset_length = length;
  endtask

  function automatic bit in_core_reset();
    return cycle >= core_reset_start && cycle < core_reset_start + core_reset_length;
  endfunction

  // one clk cycle; rst_n and the directed traffic are driven below
  task automatic step_idle();
    @(negedge clk);
    drive_streams_idle();
  endtask

  task automatic tick();
    @(negedge clk);
  endtask

  // a case file drives words during rst_n only after a reset line that says so
  task automatic step_cycle(input logic [543:0] word);
    @(negedge clk);
    drive_streams(word);
  endtask

  // a reset is always scheduled at least one cycle ahead, so this block and
  // the sequences agree on the cycle in which it starts
  always @(negedge clk) begin
    if (in_core_reset()) begin
      if (cycle == core_reset_start) begin
        core_reset_fall = cycle;
        last_disturbance = cycle;
        epoch++;
      end
      rst_n <= 1'b0;
      clear_event_timing();
    end else begin
      rst_n <= 1'b1;
    end
    if (directed && cycle < traffic_stop) drive_traffic();
  end

  // directed traffic, in which every region starts an event each 32 cycles
  // and sends one to ten words, so that the tiles are busy when resets land
  task automatic drive_traffic();
    if (in_core_reset()) begin
      traffic_phase = 0;
      drive_streams_idle();
      return;
    end
    if (traffic_phase == 0)
      for (int r = 0; r < REGIONS; r++) traffic_words[r] = 1 + next_random(traffic_random) % 10;
    for (int r = 0; r < REGIONS; r++) begin
      if (traffic_phase < traffic_words[r]) begin
        rgn_valid[r] <= 1'b1;
        rgn_last[r]  <= traffic_phase == traffic_words[r] - 1;
        rgn_data[r]  <= {26'b0, next_random(traffic_random) % 2 == 0, 3'(1 + next_random(traffic_random) % 5),
                         10'(next_random(traffic_random) % 180 - 90), 10'(next_random(traffic_random) % 60 - 30),
                         14'(next_random(traffic_random) % 400)};
      end else begin
        rgn_valid[r] <= 1'b0;
        rgn_last[r]  <= noise != 0 ? next_random(traffic_random) % 2 : 1'b0;
        rgn_data[r]  <= noise != 0 ? random_word(traffic_random) : '0;
      end
    end
    traffic_phase = (traffic_phase + 1) % 32;
  endtask

  // the axi master drives on the falling clk edge before each rising axi_clk
  // edge, so that no input moves on an edge of either clock

  task automatic wait_axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic drive_axi_idle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_arvalid <= 1'b0;
    if (noise != 0) begin
      s_axi_awaddr <= 12'(next_random(axi_random));
      s_axi_wdata  <= next_random(axi_random);
      s_axi_wstrb  <= 4'(next_random(axi_random));
      s_axi_araddr <= 12'(next_random(axi_random));
    end
  endtask

  task automatic drive_ready();
    s_axi_bready <= random_ready ? next_random(axi_random) % 3 != 0 : 1'b1;
    s_axi_rready <= random_ready ? next_random(axi_random) % 3 != 0 : 1'b1;
  endtask

  // applies an AXI reset that is due at this master edge
  task automatic service_axi_reset(output bit applied);
    axi_reset_t reset;
    applied = 1'b0;
    if (axi_reset_queue.size() == 0 || axi_reset_queue[0].not_before > cycle) return;
    reset = axi_reset_queue.pop_front();
    s_axi_aresetn <= 1'b0;
    drive_axi_idle();
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    last_disturbance = cycle;
    epoch++;
    repeat (reset.length) wait_axi_edge();
    s_axi_aresetn <= 1'b1;
    drive_ready();
    applied = 1'b1;
  endtask

  task automatic judge_response(input axi_request_t request, input bit is_read, input logic [1:0] resp,
                                input int handshake, input int first_valid);
    string name;
    name = is_read ? "read" : "write";
    if (resp !== RESP_OKAY)
      rule_fail($sformatf("response %b to the %s of 0x%03h (line %0d), taken in cycle %0d, answered in %0d, rst_n last fell in %0d, expected OKAY",
                          resp, name, request.address, request.line, handshake, first_valid, core_reset_fall));
  endtask

  // EVENT_COUNT for a read taken at the axi_clk edge of this cycle: the events
  // whose last word was sampled at that edge or before
  task automatic count_at_take(input int take, output int count);
    if (take < 0 || count_cycle[take % COUNT_RING] != take)
      fail($sformatf("no count of events out for cycle %0d", take));
    count = count_at[take % COUNT_RING];
  endtask

  task automatic run_request(input axi_request_t request, output bit abandoned);
    logic [31:0] expected_data;
    int count;
    bit want_write;
    bit want_read;
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    int index;
    int handshake;
    int read_handshake;

    want_write = request.kind == KIND_WRITE || request.kind == KIND_PAIR;
    want_read  = request.kind == KIND_READ || request.kind == KIND_PAIR;
    write_taken = !want_write;
    read_taken = !want_read;
    write_done = !want_write;
    read_done = !want_read;
    index = request.id % RESULT_RING;
    result_start[index] = cycle;
    result_handshake[index] = -1;
    result_read_handshake[index] = -1;
    result_response[index] = -1;
    result_first_valid[index] = -1;
    handshake = -1;
    read_handshake = -1;
    abandoned = 1'b0;

    for (int count = 0; !(write_done && read_done); count++) begin
      if (!write_taken) begin
        s_axi_awvalid <= count >= request.address_delay;
        s_axi_awaddr  <= request.address;
        s_axi_wvalid  <= count >= request.data_delay;
        s_axi_wdata   <= request.data;
        s_axi_wstrb   <= request.strobe;
      end
      if (!read_taken) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr  <= request.address;
      end
      drive_ready();

      wait_axi_edge();
      if (count > AXI_TIMEOUT)
        fail($sformatf("AXI transfer to 0x%03h unfinished after %0d cycles", request.address, AXI_TIMEOUT));

      if (write_taken && !write_done && seen_b) begin
        write_done = 1'b1;
        result_resp[index] = seen_bresp;
        result_response[index] = seen_cycle;
        result_first_valid[index] = seen_b_first;
        judge_response(request, 1'b0, seen_bresp, handshake, seen_b_first);
      end
      if (read_taken && !read_done && seen_r) begin
        read_done = 1'b1;
        result_read_resp[index] = seen_rresp;
        result_read_data[index] = seen_rdata;
        result_response[index] = seen_cycle;
        result_first_valid[index] = seen_r_first;
        judge_response(request, 1'b1, seen_rresp, read_handshake, seen_r_first);
      end
      if (!write_taken && seen_aw) begin
        write_taken = 1'b1;
        handshake = seen_cycle;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
      end
      if (!read_taken && seen_ar) begin
        read_taken = 1'b1;
        read_handshake = seen_cycle;
        s_axi_arvalid <= 1'b0;
      end

      if (!(write_done && read_done)) begin
        service_axi_reset(abandoned);
        if (abandoned) break;
      end
    end

    drive_axi_idle();
    result_abandoned[index] = abandoned;
    result_handshake[index] = want_write ? handshake : read_handshake;
    result_read_handshake[index] = read_handshake;
    if (request.kind == KIND_READ) begin
      result_resp[index] = result_read_resp[index];
      result_data[index] = result_read_data[index];
    end else if (request.kind == KIND_PAIR) begin
      result_data[index] = result_read_data[index];
    end

    expected_data = request.data;
    if (!abandoned && request.compare && request.from_count) begin
      count_at_take(result_handshake[index], count);
      expected_data = 32'(count);
      count_reads++;
    end
    if (!abandoned && request.compare && (result_data[index] & request.mask) !== (expected_data & request.mask))
      fail($sformatf("read of 0x%03h (stimulus line %0d, taken in cycle %0d): expected %08h, got %08h, mask %08h",
                     request.address, request.line, result_handshake[index], expected_data,
                     result_data[index], request.mask));
  endtask

  initial begin : axi_master
    axi_request_t request;
    bit abandoned;

    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    wait (period_ps > 0);
    repeat (FIRST_RESET / 2) wait_axi_edge();
    s_axi_aresetn <= 1'b1;
    drive_ready();

    // a transfer never starts at the edge that ends an AXI reset
    wait_axi_edge();
    forever begin
      service_axi_reset(abandoned);
      if (abandoned || axi_queue.size() == 0 || axi_queue[0].not_before > cycle) begin
        wait_axi_edge();
        continue;
      end
      request = axi_queue[0];
      run_request(request, abandoned);
      if (abandoned) wait_axi_edge();
      if (abandoned && request.retry) continue;
      void'(axi_queue.pop_front());
      axi_completed <= request.id + 1;
    end
  end

  function automatic int axi_submit(input int kind, input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input int not_before);
    axi_request_t request;
    request = '0;
    request.kind = kind;
    request.id = axi_next_id;
    request.line = -1;
    request.not_before = not_before > cycle ? not_before : cycle + 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.mask = '1;
    axi_queue.push_back(request);
    axi_next_id++;
    return request.id;
  endfunction

  // monitor of the AXI slave outputs on every rising axi_clk edge

  always @(posedge axi_clk) begin
    seen_cycle = cycle;
    seen_aw = s_axi_aresetn === 1'b1 && s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1;
    seen_ar = s_axi_aresetn === 1'b1 && s_axi_arvalid && s_axi_arready === 1'b1;
    seen_b  = s_axi_aresetn === 1'b1 && s_axi_bvalid === 1'b1 && s_axi_bready;
    seen_r  = s_axi_aresetn === 1'b1 && s_axi_rvalid === 1'b1 && s_axi_rready;
    seen_bresp = s_axi_bresp;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
    if (s_axi_bvalid !== 1'b1) b_first_cycle = -1;
    else if (b_first_cycle < 0) b_first_cycle = cycle;
    if (s_axi_rvalid !== 1'b1) r_first_cycle = -1;
    else if (r_first_cycle < 0) r_first_cycle = cycle;
    seen_b_first = b_first_cycle;
    seen_r_first = r_first_cycle;

    if (s_axi_aresetn === 1'b0) begin
      axi_reset_age++;
      if (axi_reset_age >= 2) axi_checking = 1'b1;
      if (axi_checking && axi_reset_age >= 2 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("BVALID or RVALID high during s_axi_aresetn");
      writes_outstanding = 0;
      reads_outstanding = 0;
      held_b = 1'b0;
      held_r = 1'b0;
    end else if (axi_checking) begin
      axi_reset_age = 0;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if ((s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0) && axi_edge_rst_n !== 1'b1)
        rule_fail($sformatf("AWREADY %b ARREADY %b in cycle %0d, though the axi_clk edge of cycle %0d sampled rst_n %b",
                            s_axi_awready, s_axi_arready, cycle, cycle - 2, axi_edge_rst_n));
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready)
        fail("AWREADY and WREADY differ while both channels are valid");
      if (s_axi_awvalid && s_axi_awready && !s_axi_wvalid)
        fail("write address taken without its data");
      if (s_axi_wvalid && s_axi_wready && !s_axi_awvalid)
        fail("write data taken without its address");
      if (held_b && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (held_r && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      if (seen_b) begin
        if (writes_outstanding == 0) fail("write response with no write outstanding");
        writes_outstanding--;
      end
      if (seen_r) begin
        if (reads_outstanding == 0) fail("read response with no read outstanding");
        reads_outstanding--;
      end
      if (seen_aw) writes_outstanding++;
      if (seen_ar) reads_outstanding++;
      if (seen_aw) transfer_count[0]++;
      if (seen_ar) transfer_count[1]++;
      if (seen_b) response_count[0]++;
      if (seen_r) response_count[1]++;
      held_b = s_axi_bvalid === 1'b1 && !s_axi_bready;
      held_r = s_axi_rvalid === 1'b1 && !s_axi_rready;
      held_bresp = s_axi_bresp;
      held_rresp = s_axi_rresp;
      held_rdata = s_axi_rdata;
    end
    axi_edge_rst_n = rst_n;
  end

  // tau output checks on every rising clk edge

  always @(posedge clk) begin
    int index;
    int latency;
    int event_number;

    if (cycle > watchdog_limit && watchdog_limit > 0 && !finished)
      fail("watchdog: the run did not finish");

    if (rst_n === 1'b0 && cycle - core_reset_fall >= RESET_SETTLE) begin
      checking = 1'b1;
      burst_position = 0;
      events_out = 0;
      if (tau_valid !== 1'b0) fail("tau_valid high during rst_n");
    end else if (checking) begin
      if (tau_valid === 1'b1) begin
        if (burst_position == 0) begin
          index = seen_count / TAU_WORDS;
          if (min_spacing.exists(index) && cycle - previous_first < min_spacing[index])
            fail($sformatf("event %0d started %0d cycles after the previous one, expected at least %0d",
                           index, cycle - previous_first, min_spacing[index]));
          previous_first = cycle;
        end
        if (expected_count >= 0) begin
          if (seen_count >= expected_count)
            fail($sformatf("unexpected tau word %0d: got %016h", seen_count, tau_data));
          if (tau_data !== expected[seen_count])
            fail($sformatf("tau word %0d (event %0d, word %0d): expected %016h, got %016h",
                           seen_count, seen_count / TAU_WORDS, seen_count % TAU_WORDS,
                           expected[seen_count], tau_data));
        end
        if (tau_data[55:52] !== 4'(events_out))
          fail($sformatf("tau word %0d (word %0d of the event) has number %0d, expected %0d after %0d events since rst_n",
                         seen_count, burst_position, tau_data[55:52], 4'(events_out), events_out));
        if (tau_last !== (burst_position == TAU_WORDS - 1))
          fail($sformatf("tau_last %b on word %0d of the event", tau_last, burst_position));
        if (tau_last === 1'b1) events_out++;
        if (expect_empty && {tau_data[63:56], tau_data[51:0]} !== 60'h0)
          fail($sformatf("tau word %0d of an empty event is %016h", burst_position, tau_data));
        seen_count++;
        burst_position = (burst_position + 1) % TAU_WORDS;
        if (burst_position == 0) bursts_seen++;

        if (burst_position == 0) begin
          event_number = seen_count / TAU_WORDS - 1;
          if (interval_bound.exists(event_number) && cycle - previous_last > interval_bound[event_number])
            fail($sformatf("event %0d ended %0d cycles after the previous one, expected at most %0d",
                           event_number, cycle - previous_last, interval_bound[event_number]));
          previous_last = cycle;

          index = bursts_since_reset % EVENT_RING;
          if (latency_bound.exists(event_number) && event_regions[index] != REGIONS)
            fail($sformatf("event %0d has a latency bound but no input time", event_number));
          if (event_regions[index] == REGIONS) begin
            latency = cycle - event_input[index];
            if (latency_bound.exists(event_number) && latency > latency_bound[event_number])
              fail($sformatf("event %0d took %0d cycles from its last region word, expected at most %0d",
                             event_number, latency, latency_bound[event_number]));
            if (latency > max_latency) max_latency = latency;
            if (logged_events < EVENT_LOG) begin
              logged_input[logged_events] = event_input[index];
              logged_output[logged_events] = cycle;
              logged_epoch[logged_events] = last_disturbance < event_input[index] ? epoch : -1;
              logged_events++;
            end
          end else begin
            epoch++;
          end
          event_regions[index] = 0;
          bursts_since_reset++;
        end
      end else if (tau_valid !== 1'b0) begin
        fail("tau_valid unknown");
      end else if (burst_position != 0 && rst_n === 1'b1) begin
        fail($sformatf("tau_valid fell after %0d words of an event", burst_position));
      end
    end
    count_at[cycle % COUNT_RING] = events_out;
    count_cycle[cycle % COUNT_RING] = cycle;
  end

  // an interval counts only while events queue, that is when the later
  // event's last region word came early enough for the fastest latency of
  // the run, with some slack for the ingress, to follow the earlier event by
  // 24 cycles. Other spacings show the input rather than the block.
  function automatic int event_interval();
    int fastest;
    int largest;
    fastest = 1 << 30;
    largest = -1;
    for (int k = 0; k < logged_events; k++)
      if (logged_output[k] - logged_input[k] < fastest) fastest = logged_output[k] - logged_input[k];
    for (int k = 1; k < logged_events; k++)
      if (logged_epoch[k] >= 0 && logged_epoch[k] == logged_epoch[k - 1]
          && logged_input[k] + fastest + QUEUE_SLACK <= logged_output[k - 1] + EVENT_CYCLES
          && logged_output[k] - logged_output[k - 1] > largest)
        largest = logged_output[k] - logged_output[k - 1];
    return largest;
  endfunction

  // case files

  task automatic wait_axi_idle(input int line);
    int count;
    count = 0;
    while (axi_completed != axi_next_id) begin
      step_idle();
      count++;
      if (count > 2 * AXI_TIMEOUT) fail($sformatf("AXI queue did not drain at line %0d", line));
    end
  endtask

  task automatic wait_apply(input int line);
    int id;
    for (int poll = 0; poll < APPLY_POLLS; poll++) begin
      wait_axi_idle(line);
      id = axi_submit(KIND_READ, ADDR_STATUS, '0, '0, 0);
      wait_axi_idle(line);
      if (result_resp[id % RESULT_RING] === RESP_OKAY && result_data[id % RESULT_RING][0] === 1'b0) return;
    end
    fail($sformatf("APPLY_BUSY still set after %0d reads of STATUS at line %0d", APPLY_POLLS, line));
  endtask

  task automatic run_case();
    logic [543:0] word;
    axi_request_t request;
    axi_reset_t   reset;
    int line;

    for (line = 0; line < STIM_LINES; line++) begin
      word = stimulus[line];
      case (word[543:540])
        OP_CYCLE: step_cycle(word);
        OP_IDLE: repeat (int'(word[31:0])) step_idle();
        OP_AXI_WRITE, OP_AXI_READ: begin
          request = '0;
          request.kind = word[543:540] == OP_AXI_WRITE ? KIND_WRITE : KIND_READ;
          request.id = axi_next_id;
          request.line = line;
          request.not_before = cycle + 1;
          request.compare = word[543:540] == OP_AXI_READ;
          request.from_count = word[543:540] == OP_AXI_READ && word[96];
          request.retry = 1'b1;
          request.address = word[43:32];
          request.data = word[31:0];
          request.strobe = word[47:44];
          request.mask = word[95:64];
          if (request.kind == KIND_WRITE && request.address == ADDR_CONTROL && word[0] && word[44]) begin
            last_disturbance = cycle;
            epoch++;
          end
          axi_queue.push_back(request);
          axi_next_id++;
        end
        OP_AXI_WAIT: wait_axi_idle(line);
        OP_APPLY_WAIT: wait_apply(line);
        OP_RESET: begin
          if (word[31:0] < CORE_RESET_MIN)
            fail($sformatf("rst_n shorter than %0d cycles at line %0d", CORE_RESET_MIN, line));
          if (word[35:32] != 0) begin
            if (merge_cases == MERGE_CASES) fail("too many merge buffer resets");
            merge_fall[merge_cases] = cycle + 1;
            merge_input[merge_cases] = last_input;
            merge_first[merge_cases] = previous_first > last_input ? previous_first : -1;
            merge_intended[merge_cases] = int'(word[35:32]);
            merge_cases++;
          end
          schedule_core_reset(cycle + 1, int'(word[31:0]));
          // with bit 36 the next lines give the streams during the reset
          if (!word[36]) repeat (int'(word[31:0])) step_idle();
        end
        OP_SPACING: min_spacing[int'(word[63:32])] = int'(word[31:0]);
        OP_LATENCY: latency_bound[int'(word[63:32])] = int'(word[31:0]);
        OP_INTERVAL: interval_bound[int'(word[63:32])] = int'(word[31:0]);
        OP_AXI_RESET: begin
          if (word[31:0] < AXI_RESET_MIN)
            fail($sformatf("s_axi_aresetn shorter than %0d cycles at line %0d", AXI_RESET_MIN, line));
          reset.not_before = cycle + 1;
          reset.length = int'(word[31:0]);
          axi_reset_queue.push_back(reset);
        end
        OP_END: break;
        default: fail($sformatf("unknown stimulus op %0h at line %0d", word[543:540], line));
      endcase
    end
    if (line >= STIM_LINES) fail("stimulus has no END line");

    wait_axi_idle(line);
    repeat (DRAIN_CYCLES) step_idle();
    if (seen_count != expected_count)
      fail($sformatf("saw %0d tau words, expected %0d", seen_count, expected_count));
    check_merge_resets();
  endtask

  // words in tile 2's merge buffer when a reset reaches the merge, from the
  // cycle of rst_n's fall and of the event's first tau word at the port
  function automatic int buffer_words(input int fall, input int first);
    int reach;
    reach = fall + MERGE_RESET_DELAY;
    if (reach < first - BUFFER_LEAD || reach > first + TAU_WORDS) return 0;
    return reach - (first - BUFFER_LEAD) < BUFFER_WORDS ? reach - (first - BUFFER_LEAD) : BUFFER_WORDS;
  endfunction

  // An event lost to its reset shows no first word, so it takes the latency
  // of the events that the merge sent before their resets, which have the
  // same form.
  task automatic check_merge_resets();
    int latency;
    int first;
    int words;
    latency = -1;
    for (int k = 0; k < merge_cases; k++) begin
      if (merge_first[k] < 0) continue;
      if (latency >= 0 && merge_first[k] - merge_input[k] != latency)
        fail($sformatf("merge buffer reset %0d: latency %0d, the one before it %0d",
                       k, merge_first[k] - merge_input[k], latency));
      latency = merge_first[k] - merge_input[k];
    end
    if (merge_cases != 0 && latency < 0)
      fail("no merge buffer reset came after its event's first tau word, so the latency is unknown");
    for (int k = 0; k < merge_cases; k++) begin
      first = merge_first[k] >= 0 ? merge_first[k] : merge_input[k] + latency;
      words = buffer_words(merge_fall[k], first);
      $display("merge buffer reset %0d: rst_n fell %0d cycles from the first tau word, tile 2's buffer holds %0d words",
               k, merge_fall[k] - first, words);
      if (words != merge_intended[k])
        fail($sformatf("merge buffer reset %0d: tile 2's buffer holds %0d words, the case needs %0d",
                       k, words, merge_intended[k]));
    end
  endtask

  // directed resets and AXI protocol

  task automatic finish_request(input int id);
    int count;
    count = 0;
    while (axi_completed <= id) begin
      tick();
      count++;
      if (count > 2 * AXI_TIMEOUT) fail($sformatf("AXI request %0d did not finish", id));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string context_text);
    int id;
    int index;
    id = axi_submit(KIND_READ, address, '0, '0, 0);
    finish_request(id);
    index = id % RESULT_RING;
    if (result_resp[index] !== RESP_OKAY || result_data[index] !== value)
      fail($sformatf("%s: read of 0x%03h gave %08h response %b, expected %08h OKAY",
                     context_text, address, result_data[index], result_resp[index], value));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    int id;
    id = axi_submit(KIND_WRITE, address, value, 4'hf, 0);
    finish_request(id);
    if (result_resp[id % RESULT_RING] !== RESP_OKAY)
      fail($sformatf("write of 0x%03h answered %b", address, result_resp[id % RESULT_RING]));
  endtask

  task automatic wait_axi_reset_done();
    while (axi_reset_queue.size() != 0 || s_axi_aresetn !== 1'b1) tick();
  endtask

  task automatic wait_core_reset_done();
    while (cycle < core_reset_start + core_reset_length + 1) tick();
  endtask

  task automatic wait_apply_idle(input string context_text);
    int id;
    for (int poll = 0; poll < APPLY_POLLS; poll++) begin
      id = axi_submit(KIND_READ, ADDR_STATUS, '0, '0, 0);
      finish_request(id);
      if (result_resp[id % RESULT_RING] === RESP_OKAY && result_data[id % RESULT_RING][0] === 1'b0) return;
    end
    fail($sformatf("%s: APPLY_BUSY stuck", context_text));
  endtask

  // steps to a falling clk edge at which the master may drive
  task automatic align_axi();
    do tick(); while (axi_clk !== 1'b0);
  endtask

  // rst_n sweeps over a transfer: a fall in every cycle from at least two
  // before the take to at least two after the first cycle of the response, as
  // the same transfer without a reset times them
  bit    sweep_covered [32];
  int    sweep_counts [4];
  int    sweep_failures;
  string sweep_first_failure;

  // a broken rule is listed and the run goes on, so that every offset is
  // reported, and the run fails at its end with the first one
  task automatic sweep_fail(input string message);
    $display("rst_n sweep: %s", message);
    if (sweep_failures == 0) sweep_first_failure = message;
    sweep_failures++;
  endtask

  task automatic rule_fail(input string message);
    if (listing) sweep_fail(message);
    else fail(message);
  endtask

  function automatic int sweep_low(input int take);
    return take - 2 < -2 ? take - 2 : -2;
  endfunction

  function automatic int sweep_high(input int answer);
    return answer + 2 > transfer_cycles + 4 ? answer + 2 : transfer_cycles + 4;
  endfunction

  task automatic time_transfer(input int kind, input logic [11:0] address, input logic [31:0] data,
                               output int take, output int answer);
    int id;
    int start;
    align_axi();
    start = cycle + 4;
    id = axi_submit(kind, address, data, 4'hf, start);
    finish_request(id);
    take = result_handshake[id % RESULT_RING] - start;
    answer = result_first_valid[id % RESULT_RING] - start;
    $display("a %0s of 0x%03h without a reset is taken %0d cycles after its request and answered %0d cycles after that",
             kind == KIND_READ ? "read" : "write", address, take, answer - take);
  endtask

  task automatic count_transfers();
    sweep_counts = '{transfer_count[0], transfer_count[1], response_count[0], response_count[1]};
  endtask

  task automatic read_back(input logic [11:0] address, output logic [31:0] value);
    int id;
    id = axi_submit(KIND_READ, address, '0, '0, 0);
    finish_request(id);
    if (result_resp[id % RESULT_RING] !== RESP_OKAY)
      fail($sformatf("read-back of 0x%03h answered %b", address, result_resp[id % RESULT_RING]));
    value = result_data[id % RESULT_RING];
  endtask

  task automatic begin_sweep();
    sweep_covered = '{default: 1'b0};
  endtask

  // Every transfer is answered OKAY. A ready raised at an axi_clk edge that
  // samples rst_n high cannot be withdrawn, so the fall can still be followed
  // by a handshake at its own edge or at the edge a cycle after it, and at no
  // later edge until the reset ends.
  task automatic judge_sweep(input string kind, input int offset, input int start, input int take,
                             input int index);
    int fall;
    int handshake;
    int channel;
    fall = start + offset;
    handshake = result_handshake[index];
    channel = kind == "write" || kind == "apply" ? 0 : 1;

    // exactly one transfer and one response, and none later
    repeat (40) tick();
    for (int k = 0; k < 2; k++) begin
      if (transfer_count[k] - sweep_counts[k] != (k == channel ? 1 : 0)
          || response_count[k] - sweep_counts[2 + k] != (k == channel ? 1 : 0))
        sweep_fail($sformatf("%s at offset %0d: %0d %s taken and %0d answered, expected %0d", kind, offset,
                       transfer_count[k] - sweep_counts[k], k == 0 ? "writes" : "reads",
                       response_count[k] - sweep_counts[2 + k], k == channel ? 1 : 0));
    end
    if (handshake - start == take && fall >= handshake && fall - handshake < 32)
      sweep_covered[fall - handshake] = 1'b1;
    if (result_resp[index] !== RESP_OKAY)
      sweep_fail($sformatf("%s at offset %0d, taken %0d cycles after rst_n fell, answered %b, expected OKAY",
                           kind, offset, handshake - fall, result_resp[index]));
    if (handshake - 2 >= fall && handshake - 2 < fall + CORE_RESET_MIN)
      sweep_fail($sformatf("%s at offset %0d taken %0d cycles after rst_n fell, after an axi_clk edge that sampled rst_n low",
                           kind, offset, handshake - fall));
    if (fall > result_start[index] && handshake - start != take)
      fail($sformatf("%s at offset %0d taken %0d cycles after its request, without a reset %0d",
                     kind, offset, handshake - start, take));
    if (handshake >= fall && handshake <= fall + 1 && result_resp[index] === RESP_OKAY) edge_takes++;
  endtask

  function automatic string response_name(input logic [1:0] resp);
    if (resp === RESP_OKAY) return "OKAY";
    if (resp === RESP_SLVERR) return "SLVERR";
    return $sformatf("%b", resp);
  endfunction

  task automatic report_sweep(input string kind, input int offset, input int start, input int index,
                              input string register_name, input logic [31:0] value);
    $display("%s at offset %0d: rst_n falls %0d cycles after the take, %s in %0d cycles from the take, %s %08h",
             kind, offset, start + offset - result_handshake[index], response_name(result_resp[index]),
             result_first_valid[index] - result_handshake[index], register_name, value);
  endtask

  // every cycle from the take to the first cycle of the response
  task automatic end_sweep(input string kind, input int take, input int answer);
    for (int cycles = 0; cycles <= answer - take; cycles++)
      if (cycles >= 32 || !sweep_covered[cycles])
        sweep_fail($sformatf("no rst_n in the %s sweep fell %0d cycles after the take", kind, cycles));
  endtask

  // rst_n around a presented transfer
  localparam int PRESENT_EARLY = -6;
  localparam int PRESENT_LATE  = 6;

  function automatic string from_fall(input int cycles);
    if (cycles == 0) return "E";
    return $sformatf("E%s%0d", cycles > 0 ? "+" : "-", cycles > 0 ? cycles : -cycles);
  endfunction

  // E is the first clk edge that samples rst_n low, placed from PRESENT_EARLY
  // to PRESENT_LATE cycles from the axi_clk edge that first samples the valid,
  // so on an axi_clk edge and midway between two. A handshake at edge H needs
  // rst_n high at edge H-2. The bench reads BORDER_WINDOW, or writes it, and
  // reads it back once the reset is over.
  task automatic sweep_presentation(input int kind, input int take);
    string name;
    string phase;
    string action;
    string channel_name [2];
    int taken [2];
    int answered [2];
    bit covered [3];
    int id;
    int index;
    int channel;
    int start;
    int fall;
    int presented;
    int handshake;
    int answer;
    int reopen;
    int expected_take;
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] wanted;
    logic [31:0] after;

    name = kind == KIND_READ ? "read" : "write";
    action = kind == KIND_READ ? "read" : "wrote";
    channel = kind == KIND_READ ? 1 : 0;
    channel_name = '{"writes", "reads"};
    covered = '{default: 1'b0};
    for (int offset = PRESENT_EARLY; offset <= PRESENT_LATE; offset++) begin
      original = 32'h40 + offset - PRESENT_EARLY;
      value = 32'h60 + offset - PRESENT_EARLY;
      write_register(ADDR_BORDER, original);
      align_axi();
      start = cycle + 8;
      fall = start + offset;
      count_transfers();
      id = axi_submit(kind, ADDR_BORDER, value, 4'hf, start);
      schedule_core_reset(fall, CORE_RESET_MIN);
      finish_request(id);
      wait_core_reset_done();
      repeat (40) tick();
      for (int k = 0; k < 2; k++) begin
        taken[k] = transfer_count[k] - sweep_counts[k];
        answered[k] = response_count[k] - sweep_counts[2 + k];
      end
      read_back(ADDR_BORDER, after);

      index = id % RESULT_RING;
      presented = result_start[index];
      handshake = result_handshake[index];
      answer = result_first_valid[index];
      if (presented != start)
        fail($sformatf("%s for rst_n at offset %0d presented in cycle %0d, not %0d", name, offset, presented, start));
      phase = (offset & 1) == 0 ? "on an axi_clk edge" : "midway";

      // first axi_clk edge that samples rst_n high again
      reopen = fall + CORE_RESET_MIN + (offset + CORE_RESET_MIN) % 2;
      expected_take = fall > presented ? presented + take : reopen + take;

      $display("rst_n around a %s, E %s, offset %0d: E in cycle %0d, presented %s, taken %s, first response %s, %s, %s %08h, BORDER_WINDOW afterwards %08h",
               name, phase, offset, fall, from_fall(presented - fall), from_fall(handshake - fall),
               from_fall(answer - fall), response_name(result_resp[index]),
               action, kind == KIND_READ ? result_data[index] : value, after);

      for (int k = 0; k < 2; k++)
        if (taken[k] != (k == channel ? 1 : 0) || answered[k] != (k == channel ? 1 : 0))
          sweep_fail($sformatf("%s at offset %0d: %0d %s taken and %0d answered, expected %0d", name, offset,
                               taken[k], channel_name[k], answered[k], k == channel ? 1 : 0));
      if (result_resp[index] !== RESP_OKAY)
        sweep_fail($sformatf("%s at offset %0d taken at %s answered %s, expected OKAY",
                             name, offset, from_fall(handshake - fall), response_name(result_resp[index])));
      if (handshake - 2 >= fall && handshake - 2 < fall + CORE_RESET_MIN)
        sweep_fail($sformatf("%s at offset %0d taken at %s, though the axi_clk edge at %s sampled rst_n low",
                             name, offset, from_fall(handshake - fall), from_fall(handshake - 2 - fall)));
      if (handshake != expected_take)
        sweep_fail($sformatf("%s at offset %0d taken at %s, expected at %s, %s",
                             name, offset, from_fall(handshake - fall), from_fall(expected_take - fall),
                             fall > presented ? "as without a reset" : "two cycles after rst_n is sampled high on an axi_clk edge"));

      // a transfer taken by E+1 is performed before the register file's reset
      if (kind == KIND_READ) begin
        wanted = handshake <= fall + 1 ? original : BORDER_RESET;
        if (result_data[index] !== wanted)
          sweep_fail($sformatf("read at offset %0d taken at %s returned %08h, expected %08h",
                               offset, from_fall(handshake - fall), result_data[index], wanted));
        wanted = BORDER_RESET;
      end else begin
        wanted = handshake <= fall + 1 ? BORDER_RESET : value;
      end
      if (after !== wanted)
        sweep_fail($sformatf("%s at offset %0d taken at %s left BORDER_WINDOW at %08h, expected %08h",
                             name, offset, from_fall(handshake - fall), after, wanted));

      if (handshake == fall) covered[0] = 1'b1;
      if (handshake == fall + 1) covered[1] = 1'b1;
      if (handshake >= fall && handshake <= fall + 1 && result_resp[index] === RESP_OKAY) edge_takes++;
      if (fall <= presented && handshake >= fall + CORE_RESET_MIN) covered[2] = 1'b1;
    end

    if (!covered[0]) sweep_fail($sformatf("no %s was taken at the axi_clk edge of E", name));
    if (!covered[1]) sweep_fail($sformatf("no %s was taken at E+1 with E midway", name));
    if (!covered[2]) sweep_fail($sformatf("no %s was held valid over rst_n and taken after it", name));
  endtask

  // EVENT_COUNT must equal the testbench's count at the take, and the value
  // given unless that is negative
  task automatic expect_count(input int value, input string context_text, output int count);
    int id;
    int index;
    id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, 0);
    finish_request(id);
    index = id % RESULT_RING;
    check_count(index, value, context_text, count);
  endtask

  task automatic check_count(input int index, input int value, input string context_text, output int count);
    count_at_take(result_handshake[index], count);
    count_reads++;
    if (value >= 0 && count != value)
      fail($sformatf("%s: %0d events out when EVENT_COUNT was taken, the sequence needs %0d",
                     context_text, count, value));
    if (result_resp[index] !== RESP_OKAY || result_data[index] !== 32'(count))
      fail($sformatf("%s: EVENT_COUNT taken in cycle %0d gave %08h response %b, expected %08h OKAY",
                     context_text, result_handshake[index], result_data[index], result_resp[index], count));
  endtask

  task automatic wait_events_out(input int count);
    int waited;
    waited = 0;
    while (events_out < count || rst_n !== 1'b1) begin
      tick();
      waited++;
      if (waited > 4 * DRAIN_CYCLES) fail($sformatf("fewer than %0d events out after %0d cycles", count, waited));
    end
  endtask

  // An EVENT_COUNT read whose address is taken a given number of cycles
  // before the edge that samples an event's last word, from -2 (after it)
  // to 3. The bench sends an empty event, waits for its first word, and
  // places the read from the measured take. Only offsets of the parity of
  // the axi_clk edges fit each event, so the input alternates by a cycle.
  task automatic place_count_reads();
    bit   placed [PLACED_OFFSETS];
    int   take;
    int   answer;
    int   first_word;
    int   events_earlier;
    int   last_word;
    int   offset;
    int   target;
    int   id;
    int   index;
    int   count;
    int   parity;
    int   done;
    bit   found;
    logic [543:0] word;

    time_transfer(KIND_READ, ADDR_EVENT_COUNT, '0, take, answer);
    if (take % 2 != 0) fail($sformatf("EVENT_COUNT read taken %0d cycles after its request", take));
    align_axi();
    parity = cycle % 2;
    placed = '{default: 1'b0};
    word = '0;
    word[543:540] = OP_CYCLE;
    for (int r = 0; r < REGIONS; r++) word[66*r +: 66] = {1'b1, 1'b1, 64'h0};

    done = 0;
    for (int attempt = 0; attempt < PLACE_ATTEMPTS && done < PLACED_OFFSETS; attempt++) begin
      repeat (2 * EVENT_CYCLES + attempt % 2) step_idle();
      first_word = previous_first;
      step_cycle(word);
      while (previous_first == first_word) begin
        step_idle();
        if (cycle - first_word > 4 * DRAIN_CYCLES) fail("no tau word for an empty event");
      end
      last_word = previous_first + TAU_WORDS - 1;
      found = 1'b0;
      for (int k = 0; k < PLACED_OFFSETS && !found; k++)
        if (!placed[k] && (last_word - (k - 2) - parity) % 2 == 0 && last_word - (k - 2) - take > cycle) begin
          offset = k - 2;
          found = 1'b1;
        end
      if (!found) begin
        repeat (TAU_WORDS) step_idle();
        continue;
      end

      target = last_word - offset;
      events_earlier = events_out;
      id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, target - take);
      finish_request(id);
      index = id % RESULT_RING;
      if (result_handshake[index] != target)
        fail($sformatf("EVENT_COUNT read meant for cycle %0d taken in cycle %0d", target, result_handshake[index]));
      check_count(index, offset <= 0 ? events_earlier + 1 : events_earlier,
                  $sformatf("EVENT_COUNT taken in cycle %0d, the last word sampled in cycle %0d", target, last_word),
                  count);
      $display("EVENT_COUNT taken in cycle %0d, the last word of event %0d sampled in cycle %0d: %0d",
               target, events_earlier, last_word, result_data[index]);
      placed[offset + 2] = 1'b1;
      done++;
    end
    for (int k = 0; k < PLACED_OFFSETS; k++)
      if (!placed[k]) fail($sformatf("no EVENT_COUNT read was placed %0d cycles before an event's last word", k - 2));
  endtask

  task automatic run_directed();
    int first;
    int id;
    int index;
    int start;
    int fall;
    logic [31:0] value;
    logic [31:0] after;
    int take;
    int answer;
    int count;
    int read_take;
    int write_take;
    axi_request_t request;
    axi_reset_t reset;

    repeat (40) tick();

    // reset values and read-back
    expect_read(ADDR_ID, ID_VALUE, "identity");
    expect_read(ADDR_STATUS, 32'h0, "status after reset");
    expect_read(ADDR_BORDER, BORDER_RESET, "border window after reset");
    expect_read(ADDR_TILE + 12'h00c, 32'd529, "signal_cone2 after reset");

    // EVENT_COUNT in traffic, read-only
    wait_events_out(2);
    expect_count(-1, "EVENT_COUNT in traffic", count);
    write_register(ADDR_EVENT_COUNT, 32'hffff_ffff);
    expect_count(-1, "EVENT_COUNT after a write", count);
    if (count < 2) fail("EVENT_COUNT after a write: the count went back");
    write_register(ADDR_BORDER, 32'h0000_0033);
    expect_read(ADDR_BORDER, 32'h0000_0033, "border window read-back");

    // address and data presented in different cycles
    id = axi_submit(KIND_WRITE, ADDR_BORDER, 32'h0000_0034, 4'hf, 0);
    axi_queue[axi_queue.size() - 1].address_delay = 3;
    finish_request(id);
    expect_read(ADDR_BORDER, 32'h0000_0034, "write with the address late");
    id = axi_submit(KIND_WRITE, ADDR_TILE, 32'h0000_0123, 4'hf, 0);
    axi_queue[axi_queue.size() - 1].data_delay = 2;
    finish_request(id);
    expect_read(ADDR_TILE, 32'h0000_0123, "write with the data late");

    // write and read in the same cycle
    id = axi_submit(KIND_PAIR, ADDR_BORDER, 32'h0000_0044, 4'hf, 0);
    finish_request(id);
    index = id % RESULT_RING;
    if (result_read_resp[index] !== RESP_OKAY || result_read_data[index] !== 32'h0000_0044)
      fail($sformatf("read beside a write returned %08h, expected the new value 00000044",
                     result_read_data[index]));

    // rst_n alone at its minimum length, a write and a read waiting through it
    align_axi();
    fall = cycle + 2;
    schedule_core_reset(fall, CORE_RESET_MIN);
    id = axi_submit(KIND_PAIR, ADDR_BORDER, 32'h0000_005a, 4'hf, fall + RESET_SETTLE);
    finish_request(id);
    index = id % RESULT_RING;
    if (result_handshake[index] < fall + CORE_RESET_MIN)
      fail("transfer taken while rst_n was low");
    if (result_read_data[index] !== 32'h0000_005a)
      fail($sformatf("write and read held over rst_n returned %08h", result_read_data[index]));
    expect_read(ADDR_TILE, 32'd20, "seed_min_pt after rst_n");

    align_axi();
    fall = cycle + 2;
    schedule_core_reset(fall, CORE_RESET_MIN);
    id = axi_submit(KIND_READ, ADDR_BORDER, '0, '0, fall + RESET_SETTLE);
    finish_request(id);
    index = id % RESULT_RING;
    if (result_handshake[index] < fall + CORE_RESET_MIN)
      fail("read taken while rst_n was low");
    if (result_resp[index] !== RESP_OKAY || result_data[index] !== BORDER_RESET)
      fail($sformatf("read held over rst_n returned %08h", result_data[index]));

    // byte strobes
    write_register(ADDR_TILE + 12'h010, 32'h0000_1234);
    id = axi_submit(KIND_WRITE, ADDR_TILE + 12'h010, 32'h0000_5678, 4'b0010, 0);
    finish_request(id);
    expect_read(ADDR_TILE + 12'h010, 32'h0000_5634, "iso_cone2 after a write of byte 1");
    id = axi_submit(KIND_WRITE, ADDR_TILE + 12'h010, 32'h0000_9abc, 4'b0001, 0);
    finish_request(id);
    expect_read(ADDR_TILE + 12'h010, 32'h0000_56bc, "iso_cone2 after a write of byte 0");
    id = axi_submit(KIND_WRITE, ADDR_BORDER, 32'h0000_ff00, 4'b1110, 0);
    finish_request(id);
    expect_read(ADDR_BORDER, BORDER_RESET, "border window after a write without byte 0");

    // address bits 1:0 ignored
    id = axi_submit(KIND_WRITE, ADDR_BORDER | 12'h002, 32'h0000_0029, 4'hf, 0);
    finish_request(id);
    expect_read(ADDR_BORDER | 12'h003, 32'h0000_0029, "border window at an unaligned address");

    // an apply needs byte 0 with bit 0 set; writes wait for it, a second apply follows it
    write_register(ADDR_CONTROL, 32'h0000_0101);
    expect_read(ADDR_STATUS, 32'h1, "status right after an apply");
    write_register(ADDR_BORDER, 32'h0000_002a);
    expect_read(ADDR_STATUS, 32'h0, "status after a write held by an apply");
    id = axi_submit(KIND_WRITE, ADDR_CONTROL, 32'h0000_0001, 4'b1110, 0);
    finish_request(id);
    expect_read(ADDR_STATUS, 32'h0, "status after an apply write without byte 0");
    write_register(ADDR_CONTROL, 32'h0000_0002);
    expect_read(ADDR_STATUS, 32'h0, "status after a control write without bit 0");
    write_register(ADDR_CONTROL, 32'h0000_0001);
    write_register(ADDR_CONTROL, 32'h0000_0001);
    expect_read(ADDR_STATUS, 32'h1, "status after an apply requested during an apply");
    wait_apply_idle("second apply");
    expect_read(ADDR_BORDER, 32'h0000_002a, "border window after the applies");

    // a write and a read together during an apply
    // The apply ends only once the merge is empty, so no tau word may leave
    // after the held write is taken. An event started after the apply needs
    // far more than APPLY_QUIET cycles to reach the port.
    write_register(ADDR_CONTROL, 32'h0000_0001);
    expect_read(ADDR_STATUS, 32'h1, "status before a write and a read during an apply");
    id = axi_submit(KIND_PAIR, ADDR_BORDER, 32'h0000_002b, 4'hf, 0);
    finish_request(id);
    index = id % RESULT_RING;
    read_take = result_read_handshake[index];
    write_take = result_handshake[index];
    if (write_take <= read_take)
      fail($sformatf("write during an apply taken in cycle %0d, the read presented with it in cycle %0d",
                     write_take, read_take));
    if (result_read_resp[index] !== RESP_OKAY || result_read_data[index] !== 32'h0000_002a)
      fail($sformatf("read beside a write during an apply returned %08h response %b, expected the old value 0000002a OKAY",
                     result_read_data[index], result_read_resp[index]));
    if (result_resp[index] !== RESP_OKAY)
      fail($sformatf("write held by an apply answered %b", result_resp[index]));
    while (cycle < write_take + APPLY_QUIET) tick();
    if (previous_last <= read_take)
      fail($sformatf("no tau word left between the read in cycle %0d and the write in cycle %0d, so the hold is not shown",
                     read_take, write_take));
    if (previous_first >= write_take || previous_last >= write_take)
      fail($sformatf("tau word in cycle %0d after the write held by an apply was taken in cycle %0d",
                     previous_last >= write_take ? previous_last : previous_first, write_take));
    $display("during an apply the read is taken in cycle %0d, the last tau word leaves in cycle %0d and the write is taken in cycle %0d",
             read_take, previous_last, write_take);
    expect_read(ADDR_STATUS, 32'h0, "status after a write held by an apply");
    expect_read(ADDR_BORDER, 32'h0000_002b, "border window after a write held by an apply");

    // first access after rst_n ends, on both clk phases
    for (int phase = 0; phase < 2; phase++) begin
      align_axi();
      fall = cycle + 1 + phase;
      schedule_core_reset(fall, CORE_RESET_MIN);
      id = axi_submit(KIND_READ, ADDR_BORDER, '0, '0, fall + CORE_RESET_MIN);
      finish_request(id);
      if (result_resp[id % RESULT_RING] !== RESP_OKAY || result_data[id % RESULT_RING] !== BORDER_RESET)
        fail("first read after rst_n ends");
      id = axi_submit(KIND_WRITE, ADDR_BORDER, 32'h60 + phase, 4'hf, 0);
      finish_request(id);
      expect_read(ADDR_BORDER, 32'h60 + phase, "first write after rst_n ends");
    end

    // s_axi_aresetn alone at its minimum length, registers kept
    write_register(ADDR_TILE + 12'h004, 32'h0000_0021);
    align_axi();
    reset.not_before = cycle + 1;
    reset.length = AXI_RESET_MIN;
    axi_reset_queue.push_back(reset);
    id = axi_submit(KIND_READ, ADDR_BORDER, '0, '0, 0);
    finish_request(id);
    if (result_resp[id % RESULT_RING] !== RESP_OKAY || result_data[id % RESULT_RING] !== 32'h61)
      fail("first read after s_axi_aresetn ends");
    expect_read(ADDR_TILE + 12'h004, 32'h0000_0021, "strip_deta kept over s_axi_aresetn");

    // both resets together at their minimum lengths
    align_axi();
    fall = cycle + 2;
    schedule_core_reset(fall, CORE_RESET_MIN);
    reset.not_before = fall;
    reset.length = AXI_RESET_MIN;
    axi_reset_queue.push_back(reset);
    id = axi_submit(KIND_WRITE, ADDR_BORDER, 32'h0000_0066, 4'hf, fall + 1);
    finish_request(id);
    if (result_handshake[id % RESULT_RING] < fall + CORE_RESET_MIN)
      fail("write taken while rst_n was low after both resets");
    expect_read(ADDR_BORDER, 32'h0000_0066, "write held over both resets");
    expect_read(ADDR_TILE + 12'h004, 32'd12, "strip_deta after both resets");

    // EVENT_COUNT as the first access after rst_n, on both clk phases, after
    // events went out
    for (int phase = 0; phase < 2; phase++) begin
      wait_events_out(2);
      align_axi();
      fall = cycle + 1 + phase;
      schedule_core_reset(fall, CORE_RESET_MIN);
      id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, fall + CORE_RESET_MIN);
      finish_request(id);
      check_count(id % RESULT_RING, 0, "first EVENT_COUNT read after rst_n ends", count);
    end

    // s_axi_aresetn alone keeps the count
    wait_events_out(2);
    align_axi();
    reset.not_before = cycle + 1;
    reset.length = AXI_RESET_MIN;
    axi_reset_queue.push_back(reset);
    id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, 0);
    finish_request(id);
    check_count(id % RESULT_RING, -1, "first EVENT_COUNT read after s_axi_aresetn ends", count);
    if (count < 2) fail("EVENT_COUNT cleared by s_axi_aresetn");

    // both resets together clear it
    wait_events_out(2);
    align_axi();
    fall = cycle + 2;
    schedule_core_reset(fall, CORE_RESET_MIN);
    reset.not_before = fall;
    reset.length = AXI_RESET_MIN;
    axi_reset_queue.push_back(reset);
    id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, fall + 1);
    finish_request(id);
    if (result_handshake[id % RESULT_RING] < fall + CORE_RESET_MIN)
      fail("EVENT_COUNT read taken while rst_n was low after both resets");
    check_count(id % RESULT_RING, 0, "first EVENT_COUNT read after both resets", count);

    // rst_n around the presentation of a read and of a write
    listing = 1'b1;
    write_register(ADDR_BORDER, 32'h0000_003f);
    time_transfer(KIND_READ, ADDR_BORDER, '0, take, answer);
    sweep_presentation(KIND_READ, take);
    time_transfer(KIND_WRITE, ADDR_BORDER, 32'h0000_003f, take, answer);
    sweep_presentation(KIND_WRITE, take);

    // length of a plain write
    align_axi();
    id = axi_submit(KIND_WRITE, ADDR_BORDER, 32'h0000_0070, 4'hf, 0);
    finish_request(id);
    index = id % RESULT_RING;
    transfer_cycles = result_response[index] - result_start[index];

    // rst_n falling in each cycle of a write
    time_transfer(KIND_WRITE, ADDR_BORDER, 32'h0000_0071, take, answer);
    begin_sweep();
    for (int offset = sweep_low(take); offset <= sweep_high(answer); offset++) begin
      align_axi();
      start = cycle + 4;
      value = 32'h80 + offset + 2;
      count_transfers();
      id = axi_submit(KIND_WRITE, ADDR_BORDER, value, 4'hf, start);
      schedule_core_reset(start + offset, CORE_RESET_MIN);
      finish_request(id);
      wait_core_reset_done();
      index = id % RESULT_RING;
      judge_sweep("write", offset, start, take, index);
      read_back(ADDR_BORDER, after);
      report_sweep("write", offset, start, index, "BORDER_WINDOW", after);
      if (result_handshake[index] >= start + offset + CORE_RESET_MIN) begin
        if (after !== value)
          sweep_fail($sformatf("write held over rst_n at offset %0d left %08h, expected %08h", offset, after, value));
      end else if (after !== BORDER_RESET) begin
        sweep_fail($sformatf("write cut by rst_n at offset %0d left %08h, expected the reset value %08h",
                       offset, after, BORDER_RESET));
      end
    end
    end_sweep("write", take, answer);

    // rst_n falling in each cycle of a read
    write_register(ADDR_BORDER, 32'h0000_0077);
    time_transfer(KIND_READ, ADDR_BORDER, '0, take, answer);
    begin_sweep();
    for (int offset = sweep_low(take); offset <= sweep_high(answer); offset++) begin
      write_register(ADDR_BORDER, 32'h0000_0077);
      align_axi();
      start = cycle + 4;
      count_transfers();
      id = axi_submit(KIND_READ, ADDR_BORDER, '0, '0, start);
      schedule_core_reset(start + offset, CORE_RESET_MIN);
      finish_request(id);
      wait_core_reset_done();
      index = id % RESULT_RING;
      judge_sweep("read", offset, start, take, index);
      report_sweep("read", offset, start, index, "data", result_data[index]);
      if (result_handshake[index] <= start + offset + 1 && result_data[index] !== 32'h77)
        sweep_fail($sformatf("read taken by the cycle after rst_n fell, at offset %0d, returned %08h, expected 00000077",
                             offset, result_data[index]));
      if (result_handshake[index] >= start + offset + CORE_RESET_MIN && result_data[index] !== BORDER_RESET)
        sweep_fail($sformatf("read after rst_n at offset %0d returned %08h", offset, result_data[index]));
      expect_read(ADDR_BORDER, BORDER_RESET, $sformatf("border window after rst_n at offset %0d", offset));
    end
    end_sweep("read", take, answer);

    // rst_n falling in each cycle of an EVENT_COUNT read, with events out
    // before it
    time_transfer(KIND_READ, ADDR_EVENT_COUNT, '0, take, answer);
    begin_sweep();
    for (int offset = sweep_low(take); offset <= sweep_high(answer); offset++) begin
      wait_events_out(2);
      align_axi();
      start = cycle + 4;
      count_transfers();
      id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, start);
      schedule_core_reset(start + offset, CORE_RESET_MIN);
      finish_request(id);
      wait_core_reset_done();
      index = id % RESULT_RING;
      judge_sweep("count read", offset, start, take, index);
      report_sweep("count read", offset, start, index, "data", result_data[index]);
      count_at_take(result_handshake[index], count);
      count_reads++;
      if (result_data[index] !== 32'(count))
        sweep_fail($sformatf("EVENT_COUNT read at offset %0d taken in cycle %0d returned %08h, %0d events out then",
                             offset, result_handshake[index], result_data[index], count));
      if (result_handshake[index] <= start + offset + 1 && count < 2)
        sweep_fail($sformatf("EVENT_COUNT read taken by the cycle after rst_n fell, at offset %0d, found %0d events out",
                             offset, count));
      expect_count(0, $sformatf("EVENT_COUNT after rst_n at offset %0d", offset), count);
    end
    end_sweep("count read", take, answer);

    // rst_n falling in each cycle of an apply request
    time_transfer(KIND_WRITE, ADDR_CONTROL, 32'h1, take, answer);
    wait_apply_idle("apply before the sweep");
    begin_sweep();
    for (int offset = sweep_low(take); offset <= sweep_high(answer); offset++) begin
      write_register(ADDR_TILE, 32'h0000_0030);
      align_axi();
      start = cycle + 4;
      count_transfers();
      id = axi_submit(KIND_WRITE, ADDR_CONTROL, 32'h1, 4'hf, start);
      schedule_core_reset(start + offset, CORE_RESET_MIN);
      finish_request(id);
      wait_core_reset_done();
      index = id % RESULT_RING;
      judge_sweep("apply", offset, start, take, index);
      wait_apply_idle($sformatf("apply cut by rst_n at offset %0d", offset));
      read_back(ADDR_TILE, after);
      report_sweep("apply", offset, start, index, "seed_min_pt", after);
      if (after !== 32'd20)
        sweep_fail($sformatf("seed_min_pt after an apply cut at offset %0d is %08h, expected 00000014", offset, after));
    end
    end_sweep("apply", take, answer);
    listing = 1'b0;
    id = axi_submit(KIND_WRITE, ADDR_CONTROL, 32'h1, 4'hf, 0);
    finish_request(id);
    wait_apply_idle("apply after the sweep");

    // s_axi_aresetn falling in each cycle of a write and of a read
    for (int offset = 0; offset <= transfer_cycles / 2 + 3; offset++) begin
      write_register(ADDR_BORDER, 32'h0000_0011);
      align_axi();
      start = cycle + 4;
      value = 32'h90 + offset;
      id = axi_submit(KIND_WRITE, ADDR_BORDER, value, 4'hf, start);
      reset.not_before = start + 2 * offset;
      reset.length = AXI_RESET_MIN;
      axi_reset_queue.push_back(reset);
      finish_request(id);
      wait_axi_reset_done();
      index = id % RESULT_RING;
      id = axi_submit(KIND_READ, ADDR_BORDER, '0, '0, 0);
      finish_request(id);
      if (result_resp[id % RESULT_RING] !== RESP_OKAY)
        fail($sformatf("read after s_axi_aresetn at offset %0d answered %b", offset, result_resp[id % RESULT_RING]));
      if (!result_abandoned[index] && result_data[id % RESULT_RING] !== value)
        fail($sformatf("completed write before s_axi_aresetn at offset %0d left %08h",
                       offset, result_data[id % RESULT_RING]));
      if (result_abandoned[index] && result_handshake[index] < 0 && result_data[id % RESULT_RING] !== 32'h11)
        fail($sformatf("write abandoned before its handshake at offset %0d left %08h",
                       offset, result_data[id % RESULT_RING]));
      if (result_data[id % RESULT_RING] !== value && result_data[id % RESULT_RING] !== 32'h11)
        fail($sformatf("write cut by s_axi_aresetn at offset %0d left %08h", offset, result_data[id % RESULT_RING]));

      align_axi();
      start = cycle + 4;
      id = axi_submit(KIND_READ, ADDR_ID, '0, '0, start);
      reset.not_before = start + 2 * offset;
      axi_reset_queue.push_back(reset);
      finish_request(id);
      wait_axi_reset_done();
      index = id % RESULT_RING;
      if (!result_abandoned[index] && (result_resp[index] !== RESP_OKAY || result_data[index] !== ID_VALUE))
        fail($sformatf("read before s_axi_aresetn at offset %0d returned %08h", offset, result_data[index]));
      expect_read(ADDR_ID, ID_VALUE, $sformatf("identity after s_axi_aresetn at offset %0d", offset));
    end

    // Words during rst_n are dropped, and the reset clears the framing of a
    // stream that it left in mid-event. Hadrons of 50 GeV would each give a tau
    // if they were kept. Every stream starts with the first word of the same
    // crossing in the first cycle after rst_n.
    traffic_stop = cycle + 1;
    repeat (DRAIN_CYCLES) step_idle();
    expect_empty = 1'b1;
    first = bursts_seen;
    schedule_core_reset(cycle + 1, CORE_RESET_MIN);
    for (int c = 0; c < CORE_RESET_MIN; c++) begin
      @(negedge clk);
      for (int r = 0; r < REGIONS; r++) begin
        rgn_valid[r] <= 1'b1;
        rgn_last[r]  <= c % 4 == 3 && c != CORE_RESET_MIN - 1;
        rgn_data[r]  <= HADRON_50_GEV;
      end
    end
    for (int event_index = 0; event_index < 4; event_index++) begin
      @(negedge clk);
      for (int r = 0; r < REGIONS; r++) begin
        rgn_valid[r] <= 1'b1;
        rgn_last[r]  <= 1'b1;
        rgn_data[r]  <= '0;
      end
      repeat (EVENT_CYCLES - 1) step_idle();
    end
    repeat (DRAIN_CYCLES) step_idle();
    if (bursts_seen - first != 4)
      fail($sformatf("%0d events out for 4 empty events after rst_n, expected 4", bursts_seen - first));
    for (int r = 0; r < REGIONS; r++) begin
      expect_read(ADDR_CUT_EVENTS + 12'(4 * r), 32'h0, "events cut after rst_n");
      expect_read(ADDR_CUT_CANDIDATES + 12'(4 * r), 32'h0, "candidates cut after rst_n");
    end
    expect_read(ADDR_STATUS, 32'h0, "status at the end");
    place_count_reads();
    repeat (DRAIN_CYCLES) step_idle();
    if (sweep_failures != 0)
      fail($sformatf("%s (%0d rules broken in the rst_n sweeps)", sweep_first_failure, sweep_failures));
  endtask

  // each region in turn runs ahead by 24 to 31 events, so that its events
  // from 16 on are cut, and then every region goes on until each cut slot has
  // been used again. The region ahead sends one hadron of 50 GeV at its centre
  // in every event, whose tau follows from the specification alone
  // (one-prong, unit calibration, no isolation), and the others send empty
  // events.
  function automatic logic [63:0] centre_tau(input int region);
    return {12'b0, 14'b0, 1'b0, 2'd0, 11'(180 * region + 90), 10'd0, 14'd200};
  endfunction

  // the hadron with a strip of two to seven photons one eta step away, each
  // of 256 to 1000 (0.25 GeV), so that the strip sum runs through the carries
  // of the adder. A strip sum of 512 to 7000 keeps the mass within the default
  // window, so the tau is mode 1 with a calibrated pT of 200 plus the sum.
  function automatic int photon_pt(input int region, input int photons, input int index);
    return 256 + (131 * region + 71 * photons + 193 * index + 37 * index * index) % 745;
  endfunction

  function automatic logic [63:0] strip_tau(input int region, input int photons);
    int sum;
    sum = 200;
    for (int j = 0; j < photons; j++) sum += photon_pt(region, photons, j);
    return {12'b0, 14'b0, 1'b0, 2'd1, 11'(180 * region + 90), 10'd0, 14'(sum)};
  endfunction

  task automatic send_strip_event(input int region, input int photons);
    logic [543:0] word;
    for (int c = 0; c <= photons; c++) begin
      word = '0;
      word[543:540] = OP_CYCLE;
      for (int r = 0; r < REGIONS; r++) begin
        if (r != region && c == 0)
          word[66*r +: 66] = {1'b1, 1'b1, 64'h0};
        else if (r == region && c == 0)
          word[66*r +: 66] = {1'b1, 1'b0, HADRON_50_GEV};
        else if (r == region)
          word[66*r +: 66] = {1'b1, c == photons, 26'b0, 1'b0, 3'd4, 10'd0, 10'd1,
                               14'(photon_pt(region, photons, c - 1))};
      end
      step_cycle(word);
    end
    repeat (EVENT_CYCLES - photons - 1) step_idle();
  endtask

  task automatic send_events(input logic [REGIONS-1:0] senders, input logic [REGIONS-1:0] hadrons,
                             input int count, input int spacing);
    logic [543:0] word;
    for (int k = 0; k < count; k++) begin
      word = '0;
      word[543:540] = OP_CYCLE;
      for (int r = 0; r < REGIONS; r++)
        if (senders[r]) word[66*r +: 66] = {1'b1, 1'b1, hadrons[r] ? HADRON_50_GEV : 64'h0};
      step_cycle(word);
      repeat (spacing - 1) step_idle();
    end
  endtask

  task automatic run_cut_regions();
    int events;
    int ahead;
    int first;
    int count;
    events = 0;
    for (int region = 0; region < REGIONS; region++) begin
      ahead = 24 + region;
      first = events;
      for (int k = 0; k < ahead + 20; k++) begin
        for (int w = 0; w < TAU_WORDS; w++) expected[events * TAU_WORDS + w] = '0;
        if (k < 16 || k >= ahead) expected[events * TAU_WORDS] = centre_tau(region);
        events++;
      end
      for (int photons = 2; photons <= 7; photons++) begin
        for (int w = 0; w < TAU_WORDS; w++) expected[events * TAU_WORDS + w] = '0;
        expected[events * TAU_WORDS] = strip_tau(region, photons);
        events++;
      end

      // numbered from 0 after the reset that ends each region's turn
      for (int k = first; k < events; k++)
        for (int w = 0; w < TAU_WORDS; w++) expected[k * TAU_WORDS + w][55:52] = 4'(k - first);
    end
    expected_count = events * TAU_WORDS;

    for (int region = 0; region < REGIONS; region++) begin
      ahead = 24 + region;
      send_events(8'(1 << region), 8'(1 << region), ahead, 4);
      send_events(~8'(1 << region), '0, ahead, EVENT_CYCLES);
      send_events('1, 8'(1 << region), 20, EVENT_CYCLES);
      for (int photons = 2; photons <= 7; photons++) send_strip_event(region, photons);
      repeat (DRAIN_CYCLES) step_idle();
      for (int r = 0; r < REGIONS; r++) begin
        expect_read(ADDR_CUT_EVENTS + 12'(4 * r), r == region ? 32'(ahead - 16) : 32'd0,
                    $sformatf("events cut with region %0d ahead", region));
        expect_read(ADDR_CUT_CANDIDATES + 12'(4 * r), 32'd0, "candidates cut");
      end
      expect_count(ahead + 26, $sformatf("events out with region %0d ahead", region), count);
      schedule_core_reset(cycle + 1, CORE_RESET_MIN);
      repeat (CORE_RESET_MIN + 4) step_idle();
    end
    if (seen_count != expected_count)
      fail($sformatf("saw %0d tau words, expected %0d", seen_count, expected_count));
  endtask

  // The design's assertions start once the first reset has reached every
  // register. The reset pipelines to the tiles start from any value, so a
  // tile runs a few cycles from its power-up state before its reset arrives.
  initial begin
    $assertoff;
    repeat (FIRST_RESET) @(posedge clk);
    $asserton;
  end

  // main sequence

  initial begin
    logic [543:0] word;
    int total;

    period_ps = 0;
    failed = 1'b0;
    finished = 1'b0;
    checking = 1'b0;
    seen_count = 0;
    burst_position = 0;
    previous_last = 0;
    max_latency = -1;
    logged_events = 0;
    epoch = 0;
    expected_count = 0;
    axi_next_id = 0;
    axi_completed = 0;
    axi_checking = 1'b0;
    axi_reset_age = 0;
    axi_edge_rst_n = 1'b0;
    listing = 1'b0;
    edge_takes = 0;
    writes_outstanding = 0;
    reads_outstanding = 0;
    transfer_count = '{0, 0};
    response_count = '{0, 0};
    held_b = 1'b0;
    held_r = 1'b0;
    b_first_cycle = -1;
    r_first_cycle = -1;
    traffic_phase = 0;
    traffic_stop = 1 << 30;
    expect_empty = 1'b0;
    bursts_seen = 0;
    last_input = -1;
    previous_first = -1;
    merge_cases = 0;
    events_out = 0;
    count_reads = 0;
    for (int i = 0; i < COUNT_RING; i++) count_cycle[i] = -1;
    sweep_failures = 0;
    last_disturbance = 0;
    core_reset_fall = 0;
    clear_event_timing();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("noise=%d", noise)) noise = 0;
    random_ready = $value$plusargs("seed=%d", seed);
    if (!random_ready) seed = 1;
    stream_random = 32'h9e3779b9 ^ seed;
    traffic_random = 32'h85ebca6b ^ seed;
    axi_random = 32'hc2b2ae35 ^ seed;
    directed = test_name == "reset_axi";
    cut_regions = test_name == "cut_regions";
    if (directed) begin
      noise = 1;
      random_ready = 1'b1;
    end

    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rgn_valid = '0;
    rgn_last = '0;
    for (int r = 0; r < REGIONS; r++) rgn_data[r] = '0;
    schedule_core_reset(0, FIRST_RESET);

    if (directed) begin
      expected_count = -1;
      watchdog_limit = 200000;
    end else if (cut_regions) begin
      for (int i = 0; i < EXPECT_LINES; i++) expected[i] = NO_WORD;
      watchdog_limit = 100000;
    end else begin
      for (int i = 0; i < STIM_LINES; i++) stimulus[i] = '0;
      for (int i = 0; i < EXPECT_LINES; i++) expected[i] = NO_WORD;
      $readmemh({"tests/cases/top/", test_name, ".stim.hex"}, stimulus);
      $readmemh({"tests/cases/top/", test_name, ".exp.hex"}, expected);
      while (expected_count < EXPECT_LINES && expected[expected_count] !== NO_WORD)
        expected_count++;
      if (stimulus[0][543:540] == 4'h0) fail({"no stimulus for test ", test_name});
      if (expected_count % TAU_WORDS != 0) fail("expected file is not a whole number of events");
      total = 0;
      for (int line = 0; line < STIM_LINES && stimulus[line][543:540] != OP_END; line++) begin
        word = stimulus[line];
        case (word[543:540])
          OP_CYCLE:          total += 1;
          OP_IDLE, OP_RESET: total += int'(word[31:0]);
          OP_AXI_RESET:      total += 2 * int'(word[31:0]);
          OP_SPACING, OP_LATENCY, OP_INTERVAL: total += 0;
          default:           total += 20;
        endcase
      end
      watchdog_limit = FIRST_RESET + total + DRAIN_CYCLES + WATCHDOG_MARGIN;
    end

    period_ps = int'(period_ns * 1000.0 + 0.5);
    repeat (FIRST_RESET) begin
      if (directed) tick();
      else step_idle();
    end

    if (directed) run_directed();
    else if (cut_regions) run_cut_regions();
    else run_case();

    if (!failed) begin
      if (test_name == "workload") begin
        if (event_interval() < 0) fail("no queued events in the workload to measure the interval");
        $display("FIGURE event_interval_cycles %0d", event_interval());
      end
      if (test_name == "latency" && max_latency >= 0)
        $display("FIGURE block_latency_cycles %0d", max_latency);
      if (count_reads != 0)
        $display("EVENT_COUNT reads checked against the events out at their take: %0d", count_reads);
      if (directed)
        $display("a write takes %0d cycles, %0d transfers taken at the edge of rst_n's fall or the one after it answered OKAY",
                 transfer_cycles, edge_takes);
      $display("tau words checked: %0d (%0d events), AXI transfers: %0d", seen_count,
               seen_count / TAU_WORDS, axi_completed);
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
