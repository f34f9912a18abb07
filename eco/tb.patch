--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,9 +5,12 @@
 Two self-checking testbenches verify the block at its hardened levels.
 ``tau_tile_tb`` drives one ``tau_tile``, and ``batanghari_tau_tb`` drives
 ``batanghari_tau`` with the eight tiles and SRAMs as RTL. Both replay the
-vector files in ``tests/cases/tile`` and ``tests/cases/top``, which
+vector files in ``tests/cases/tile`` and ``tests/cases/top_eco``, which
 ``model/gen_cases.py`` writes from the reference model, and compare every
 tau word with the expected file in order and the word count at the end.
+The top's files carry the event number of release 1.2, and ``make
+eco-cases`` writes them with the patched model. ``tests/cases/top`` keeps
+release 1.1's files.
 The first mismatch is printed as ``BENCH FAIL`` with its index, the
 expected and the received word, and the run stops. The last line of a
 passing run is ``BENCH PASS``. A watchdog ends a run that hangs.
@@ -52,6 +55,16 @@
 or 12 (top) consecutive words with ``tau_last`` on the last. The tile
 bench checks that the latency is the same for every event.
 
+The top bench counts the words with ``tau_last`` at the port since the
+last ``rst_n``, and every tau word must carry the low four bits of that
+count in bits 55:52. The count is cleared in the 8th cycle of the reset,
+from which ``tau_valid`` must be low, so that a word that leaves in the
+first cycles of a reset keeps the number from before it. The same count
+gives the expected value of an ``EVENT_COUNT`` read that is taken while
+events are in flight. It is the count at the rising ``axi_clk`` edge at
+which ``ARVALID`` and ``ARREADY`` are both high, with the word that this
+edge samples included.
+
 .. list-table:: Tile (``tau_tile_tb``)
    :header-rows: 1
 
@@ -100,27 +113,32 @@
    * - Run
      - Checks
    * - ``+test=workload``
-     - 120 events at the 24-cycle rate, then 8 dense events back to back,
-       and the event interval. In every tile of a dense event 24 hadrons
-       arrive in ascending pT, and every three-prong hypothesis of the
-       full seed list has its prongs in the signal cone and its mass in
-       the window, which the reference model confirms. Each dense event
-       must take at most the block latency of 84 cycles, and leave at
-       most 24 cycles after the one before it
+     - 120 events at the 24-cycle rate, with four empty events among them
+       that are numbered 14, 15, 0 and 1, then 8 dense events back to
+       back, and the event interval. In every tile of a dense event 24
+       hadrons arrive in ascending pT, and every three-prong hypothesis
+       of the full seed list has its prongs in the signal cone and its
+       mass in the window, which the reference model confirms. Each dense
+       event must take at most the block latency of 84 cycles, and leave
+       at most 24 cycles after the one before it. ``EVENT_COUNT`` is read
+       at the end
    * - ``+test=latency``
      - isolated events, and the block latency
    * - ``+test=sram_split +noise=1``
      - every odd split of 24 candidates between charged and other words,
-       short and long events, ``CUT_CANDIDATES``
+       short and long events, ``CUT_CANDIDATES`` and ``EVENT_COUNT``
    * - ``+test=stale``
      - smaller events written into reused SRAM slots
    * - ``+test=overflow``
-     - one region 20 events ahead, cut events, ``CUT_EVENTS``
+     - one region 20 events ahead, cut events, ``CUT_EVENTS`` and
+       ``EVENT_COUNT``
    * - ``+test=cut_regions``
      - each region in turn 24 to 31 events ahead, then all regions on
        until every cut slot is used again, and ``CUT_EVENTS``. The
        region ahead sends one 50 GeV hadron an event and the others send
-       empty events, so the bench writes the expected taus itself
+       empty events, so the bench writes the expected taus itself, with
+       their numbers. ``EVENT_COUNT`` is read at the end of each region's
+       turn, before the reset that ends it
    * - ``+test=apply +seed=3``
      - configuration writes and applies in traffic, writes held by an
        apply, an apply during an apply, and three-prongs led by a seed
@@ -139,10 +157,15 @@
        the reset while the others idle, once in every reset cycle and
        once with an idle cycle among them. Every stream starts with the
        first word of the next crossing right after the reset, and the
-       six events that follow must match the model
+       six events that follow must match the model. ``EVENT_COUNT`` is
+       read first after every ``rst_n`` and must be 0, it is read in
+       traffic, and it must go on over ``s_axi_aresetn``. Last,
+       ``s_axi_aresetn`` comes while every region is in mid-event and
+       earlier events leave the port, and ``EVENT_COUNT`` is read in the
+       first ``axi_clk`` cycle after it
    * - ``+test=axi +seed=5 +noise=1``
      - reset values, read-back, ``WSTRB``, unmapped and read-only
-       addresses
+       addresses, ``EVENT_COUNT`` read in traffic and written after it
    * - ``+test=border``
      - taus straddling the 0/1 and 7/0 borders, one tau for each seed, and
        in each tile an own seed at list positions 8 to 11 behind border
@@ -155,7 +178,8 @@
        The two hadrons are next to each other in the order, once each way
        round, and the reference model confirms that the taus change if
        they swapped places. The sign-off command takes at most 12 runs a
-       level, so these events join this run.
+       level, so these events join this run. ``EVENT_COUNT`` is read at
+       the end, past 256 events
    * - ``+test=reset_axi +seed=7``
      - directed sequence with stream traffic and no case file, described
        below
@@ -170,7 +194,8 @@
        from 0 to 7, and in regions 6 and 7 the queue holds 9 entries
        after the read phase's last read. The next event must leave at
        least 31 cycles after the one before it, the spacing that the
-       specification derives
+       specification derives. ``EVENT_COUNT`` is read with the cut
+       counters and at the end
 
 In every top run the AXI channels are checked. ``BVALID`` and ``RVALID``
 are held with a stable response until ``BREADY`` or ``RREADY``.
@@ -198,9 +223,13 @@
 the address or the data late, a write and a read in the same cycle,
 ``WSTRB``, unaligned addresses, and the ``APPLY`` rules (byte 0 and bit 0
 needed, ``APPLY_BUSY`` set right after the response, writes held until
-the apply ends, a second apply). It then applies each reset alone at its
-minimum length with transfers waiting through it, both together, and an
-access in the first cycle after each ends.
+the apply ends, a second apply). During an apply, a write and a read of
+``BORDER_WINDOW`` are presented in the same cycle. The read must be
+taken first and return the old value, and the write must be taken after
+the last tau word of the apply's drain, with no tau word in the 24
+cycles after it, and answered OKAY. It then applies each reset alone at
+its minimum length with transfers waiting through it, both together, and
+an access in the first cycle after each ends.
 
 Then ``rst_n`` falls in each cycle of a write, a read and an apply
 request, from at least two cycles before the take to at least two cycles
@@ -230,6 +259,24 @@
 first of four empty region-events. Exactly four events of zero taus must
 come out, and the cut counters must read 0, so every hadron was dropped.
 
+``EVENT_COUNT`` is checked against the bench's count in this run. It is
+read in traffic and after a write, which it ignores, and as the first
+access after each reset. After ``rst_n`` alone, on both ``clk`` phases,
+and after both resets together it must read 0, and after
+``s_axi_aresetn`` alone it must hold the events counted before. Each of
+these resets comes after at least two events have left. ``rst_n`` then
+falls in each cycle of an ``EVENT_COUNT`` read, as in the sweeps above,
+with at least two events out before it. An OKAY read must return the
+count at its take, and the read after the reset must return 0.
+
+The run ends with reads whose address is taken at an exact cycle. The
+bench sends an empty event, waits for its first tau word and places the
+read so that the ``axi_clk`` edge of the take comes 3, 2, 1 or 0 cycles
+before the edge that samples the event's last word, or 1 or 2 cycles
+after it. The read must count the event from offset 0 on. Only offsets of
+the parity of the ``axi_clk`` edges fit an event, so the events come one
+cycle apart in turn, and the run fails if an offset is never placed.
+
 Case files
 ==========
 
@@ -242,7 +289,9 @@
 edge while the streams go on. A transfer that it abandons is repeated
 afterwards, and transfers queued behind it wait for it to end.
 ``APPLY_WAIT`` reads ``STATUS`` until ``APPLY_BUSY`` is clear. A read
-that is answered SLVERR over a reset is counted and not compared. A
+that is answered SLVERR over a reset is counted and not compared. A read
+line with bit 96 set is compared with the bench's count of events out at
+its take rather than with bits 31:0. A
 ``SPACING`` line (op 9) gives an event number in bits 63:32 and a number
 of cycles in bits 31:0, and the first tau word of that event must follow
 the first word of the event before it by at least that many cycles.
@@ -295,9 +344,11 @@
     build/tile_tb/Vtau_tile_tb +test=corners +noise=1
 
 The top is built the same way from ``design.json`` with both models and
-``tb/batanghari_tau_tb.sv``. Verilator needs several minutes to build the
-eight tiles, and the twelve runs then take about 13 seconds together. The
-six tile runs take under half a second. In the simulator, a run takes
+``tb/batanghari_tau_tb.sv``. Release 1.2's top bench is built from
+``eco/design.json``, whose files ``make eco-sources`` writes. Verilator
+needs several minutes to build the eight tiles, and the twelve runs then
+take about 16 seconds together. The six tile runs take under half a
+second. In the simulator, a run takes
 the same file list, ``batanghari_tau_tb`` or ``tau_tile_tb`` as the top,
 and the plusargs. Its command is ``SIM`` in ``tools/tools.mk``, described
 in ``tools/README.rst``.
@@ -307,6 +358,72 @@
     make bench-tile
     make bench-top
 
+Count wrap
+==========
+
+No run of the sign-off command reaches the wrap of the 32-bit
+``EVENT_COUNT``, so ``make eco-wrap-proof`` proves it on ``tau_event_counter`` alone by induction,
+from any count. The harness in ``eco/proofs`` drives ``rst_n`` and
+``event_done`` from registers and checks every rising ``clk`` edge after
+the first: the count is 0 after a cycle of ``rst_n`` low, one higher
+after an event, 0 after an event at 2\ :sup:`32` - 1, and unchanged
+otherwise. A counter that saturates is proven as the control, and its
+proof must end in a counterexample.
+
+Count wrap in simulation
+========================
+
+``event_count_high_tb`` takes ``EVENT_COUNT`` of the patched top through
+its upper half and the wrap, where the top bench never reads bits 31:16
+as 1. ``make eco-count-high`` runs it in four states from unknown
+registers. Each reset is held for its minimum length with the streams
+idle. After 100 idle cycles, at a falling ``clk`` edge with ``tau_last``
+low, the bench forces ``u_merge.u_event_counter.count`` to 0xFFFFFFF0 and
+releases it 100 ps later. The counter's clock gate is closed until the
+next event ends, so the register keeps the value. This is the bench's
+only access inside the design, and every check is made at the ports.
+
+``EVENT_COUNT`` must read 0xFFFFFFF0, and 24 empty events follow (one
+word with ``rgnR_last`` and a zero candidate in every region), each sent
+once the one before it has left. Every event must give 12 consecutive
+words with ``tau_last`` on the 12th, zero in bits 51:0 and 63:56, and
+the event number in bits 55:52, from 0 for the first event after the
+force. After each event the streams stay idle for 8 cycles, and then
+``EVENT_COUNT`` must read 0xFFFFFFF0 plus the events sent, which wraps to
+0 at the 16th. A read of ``ID`` and one of the unmapped address 0x014
+follow every ``EVENT_COUNT`` read, so that its upper half is seen to
+leave the read data. Every response must be OKAY, and the run fails
+unless reads with bits 31:16 at 0xFFFF and at 0x0000 both occurred. The
+first mismatch stops the run with ``COUNT HIGH FAIL``, the cycle, the
+expected and the received value.
+
+``ECO_COUNT_CONTROL=1`` builds the saturating counter of the wrap proof,
+renamed to ``tau_event_counter``, in place of the patched counter, and
+this run must fail::
+
+    make eco-count-high
+    make eco-count-high ECO_COUNT_CONTROL=1
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Log
+     - Result
+   * - patched counter
+     - ``build/eco/checks/count-high/count_high.log``
+     - ``COUNT HIGH PASS``, 16 reads with bits 31:16 at 0xFFFF and 9 at
+       0x0000
+   * - saturating counter
+     - ``build/eco/checks/count-high-control/count_high.log``
+     - ``COUNT HIGH FAIL`` at the read after the 16th event, 0xFFFFFFFF
+       against 0x00000000
+
+Events go in one at a time, so a read in traffic and the cycle in which
+the count is taken are left to the top bench. The count is not reset
+from a high value, and the wrap of the event number is seen only from
+the force onwards.
+
 Reset and scan checks
 =====================
 
--- a/tb/batanghari_tau_tb.sv
+++ b/tb/batanghari_tau_tb.sv
@@ -21,6 +21,10 @@
   localparam int APPLY_POLLS     = 400;
   localparam int WATCHDOG_MARGIN = 60000;
   localparam int MERGE_CASES     = 8;
+  localparam int APPLY_QUIET     = 24;
+  localparam int COUNT_RING      = 1024;
+  localparam int PLACED_OFFSETS  = 6;
+  localparam int PLACE_ATTEMPTS  = 40;
 
   // design timing behind the merge buffer figure: rst_n reaches the merge
   // through two registers, the tiles' four words enter the buffers one a cycle
@@ -50,6 +54,7 @@
   localparam logic [11:0] ADDR_CONTROL  = 12'h004;
   localparam logic [11:0] ADDR_STATUS   = 12'h008;
   localparam logic [11:0] ADDR_BORDER   = 12'h00c;
+  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h010;
   localparam logic [11:0] ADDR_TILE     = 12'h100;
   localparam logic [11:0] ADDR_CUT_EVENTS     = 12'h200;
   localparam logic [11:0] ADDR_CUT_CANDIDATES = 12'h220;
@@ -160,6 +165,7 @@
     int          address_delay;
     int          data_delay;
     logic        compare;
+    logic        from_count;
     logic        retry;
     logic [11:0] address;
     logic [31:0] data;
@@ -240,6 +246,7 @@
   logic [1:0]   result_read_resp [RESULT_RING];
   bit           result_abandoned [RESULT_RING];
   int           result_handshake [RESULT_RING];
+  int           result_read_handshake [RESULT_RING];
   int           result_start     [RESULT_RING];
   int           result_response  [RESULT_RING];
   int           result_first_valid [RESULT_RING];
@@ -275,6 +282,12 @@
   logic [1:0]   held_rresp;
   logic [31:0]  held_rdata;
 
+  // events out since rst_n, as EVENT_COUNT counts them, for each clk edge
+  int           events_out;
+  int           count_at    [COUNT_RING];
+  int           count_cycle [COUNT_RING];
+  int           count_reads;
+
   // directed traffic
   int           traffic_phase;
   int           traffic_words [REGIONS];
@@ -493,7 +506,17 @@
       fail($sformatf("SLVERR read of 0x%03h returned data %08h, not 0", request.address, data));
   endtask
 
+  // EVENT_COUNT for a read taken at the axi_clk edge of this cycle: the events
+  // whose last word was sampled at that edge or before
+  task automatic count_at_take(input int take, output int count);
+    if (take < 0 || count_cycle[take % COUNT_RING] != take)
+      fail($sformatf("no count of events out for cycle %0d", take));
+    count = count_at[take % COUNT_RING];
+  endtask
+
   task automatic run_request(input axi_request_t request, output bit abandoned);
+    logic [31:0] expected_data;
+    int count;
     bit want_write;
     bit want_read;
     bit write_taken;
@@ -513,6 +536,7 @@
     index = request.id % RESULT_RING;
     result_start[index] = cycle;
     result_handshake[index] = -1;
+    result_read_handshake[index] = -1;
     result_response[index] = -1;
     result_first_valid[index] = -1;
     handshake = -1;
@@ -573,6 +597,7 @@
     drive_axi_idle();
     result_abandoned[index] = abandoned;
     result_handshake[index] = want_write ? handshake : read_handshake;
+    result_read_handshake[index] = read_handshake;
     if (request.kind == KIND_READ) begin
       result_resp[index] = result_read_resp[index];
       result_data[index] = result_read_data[index];
@@ -580,12 +605,19 @@
       result_data[index] = result_read_data[index];
     end
 
+    expected_data = request.data;
+    if (!abandoned && request.compare && request.from_count) begin
+      count_at_take(result_handshake[index], count);
+      expected_data = 32'(count);
+      count_reads++;
+    end
     if (!abandoned && request.compare) begin
       if (result_resp[index] !== RESP_OKAY) begin
         skipped_compares++;
-      end else if ((result_data[index] & request.mask) !== (request.data & request.mask)) begin
-        fail($sformatf("read of 0x%03h (stimulus line %0d): expected %08h, got %08h, mask %08h",
-                       request.address, request.line, request.data, result_data[index], request.mask));
+      end else if ((result_data[index] & request.mask) !== (expected_data & request.mask)) begin
+        fail($sformatf("read of 0x%03h (stimulus line %0d, taken in cycle %0d): expected %08h, got %08h, mask %08h",
+                       request.address, request.line, result_handshake[index], expected_data,
+                       result_data[index], request.mask));
       end
     end
   endtask
@@ -723,6 +755,7 @@
     if (rst_n === 1'b0 && cycle - core_reset_fall >= RESET_SETTLE) begin
       checking = 1'b1;
       burst_position = 0;
+      events_out = 0;
       if (tau_valid !== 1'b0) fail("tau_valid high during rst_n");
     end else if (checking) begin
       if (tau_valid === 1'b1) begin
@@ -741,9 +774,13 @@
                            seen_count, seen_count / TAU_WORDS, seen_count % TAU_WORDS,
                            expected[seen_count], tau_data));
         end
+        if (tau_data[55:52] !== 4'(events_out))
+          fail($sformatf("tau word %0d (word %0d of the event) has number %0d, expected %0d after %0d events since rst_n",
+                         seen_count, burst_position, tau_data[55:52], 4'(events_out), events_out));
         if (tau_last !== (burst_position == TAU_WORDS - 1))
           fail($sformatf("tau_last %b on word %0d of the event", tau_last, burst_position));
-        if (expect_empty && tau_data !== 64'h0)
+        if (tau_last === 1'b1) events_out++;
+        if (expect_empty && {tau_data[63:56], tau_data[51:0]} !== 60'h0)
           fail($sformatf("tau word %0d of an empty event is %016h", burst_position, tau_data));
         seen_count++;
         burst_position = (burst_position + 1) % TAU_WORDS;
@@ -783,6 +820,8 @@
         fail($sformatf("tau_valid fell after %0d words of an event", burst_position));
       end
     end
+    count_at[cycle % COUNT_RING] = events_out;
+    count_cycle[cycle % COUNT_RING] = cycle;
   end
 
   // an interval counts only while events queue, that is when the later
@@ -845,6 +884,7 @@
           request.line = line;
           request.not_before = cycle + 1;
           request.compare = word[543:540] == OP_AXI_READ;
+          request.from_count = word[543:540] == OP_AXI_READ && word[96];
           request.retry = 1'b1;
           request.address = word[43:32];
           request.data = word[31:0];
@@ -1060,7 +1100,7 @@
     fall = start + offset;
     handshake = result_handshake[index];
     error = result_resp[index] === RESP_SLVERR;
-    channel = kind == "read" ? 1 : 0;
+    channel = kind == "write" || kind == "apply" ? 0 : 1;
 
     // exactly one transfer and one response, and none later
     repeat (40) tick();
@@ -1108,6 +1148,109 @@
         sweep_fail($sformatf("no rst_n in the %s sweep fell %0d cycles after the take", kind, cycles));
   endtask
 
+  // EVENT_COUNT must equal the testbench's count at the take, and the value
+  // given unless that is negative
+  task automatic expect_count(input int value, input string context_text, output int count);
+    int id;
+    int index;
+    id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, 0);
+    finish_request(id);
+    index = id % RESULT_RING;
+    check_count(index, value, context_text, count);
+  endtask
+
+  task automatic check_count(input int index, input int value, input string context_text, output int count);
+    count_at_take(result_handshake[index], count);
+    count_reads++;
+    if (value >= 0 && count != value)
+      fail($sformatf("%s: %0d events out when EVENT_COUNT was taken, the sequence needs %0d",
+                     context_text, count, value));
+    if (result_resp[index] !== RESP_OKAY || result_data[index] !== 32'(count))
+      fail($sformatf("%s: EVENT_COUNT taken in cycle %0d gave %08h response %b, expected %08h OKAY",
+                     context_text, result_handshake[index], result_data[index], result_resp[index], count));
+  endtask
+
+  task automatic wait_events_out(input int count);
+    int waited;
+    waited = 0;
+    while (events_out < count || rst_n !== 1'b1) begin
+      tick();
+      waited++;
+      if (waited > 4 * DRAIN_CYCLES) fail($sformatf("fewer than %0d events out after %0d cycles", count, waited));
+    end
+  endtask
+
+  // An EVENT_COUNT read whose address is taken a given number of cycles
+  // before the edge that samples an event's last word, from -2 (after it)
+  // to 3. The bench sends an empty event, waits for its first word, and
+  // places the read from the measured take. Only offsets of the parity of
+  // the axi_clk edges fit each event, so the input alternates by a cycle.
+  task automatic place_count_reads();
+    bit   placed [PLACED_OFFSETS];
+    int   take;
+    int   answer;
+    int   first_word;
+    int   events_earlier;
+    int   last_word;
+    int   offset;
+    int   target;
+    int   id;
+    int   index;
+    int   count;
+    int   parity;
+    int   done;
+    bit   found;
+    logic [543:0] word;
+
+    time_transfer(KIND_READ, ADDR_EVENT_COUNT, '0, take, answer);
+    if (take % 2 != 0) fail($sformatf("EVENT_COUNT read taken %0d cycles after its request", take));
+    align_axi();
+    parity = cycle % 2;
+    placed = '{default: 1'b0};
+    word = '0;
+    word[543:540] = OP_CYCLE;
+    for (int r = 0; r < REGIONS; r++) word[66*r +: 66] = {1'b1, 1'b1, 64'h0};
+
+    done = 0;
+    for (int attempt = 0; attempt < PLACE_ATTEMPTS && done < PLACED_OFFSETS; attempt++) begin
+      repeat (2 * EVENT_CYCLES + attempt % 2) step_idle();
+      first_word = previous_first;
+      step_cycle(word);
+      while (previous_first == first_word) begin
+        step_idle();
+        if (cycle - first_word > 4 * DRAIN_CYCLES) fail("no tau word for an empty event");
+      end
+      last_word = previous_first + TAU_WORDS - 1;
+      found = 1'b0;
+      for (int k = 0; k < PLACED_OFFSETS && !found; k++)
+        if (!placed[k] && (last_word - (k - 2) - parity) % 2 == 0 && last_word - (k - 2) - take > cycle) begin
+          offset = k - 2;
+          found = 1'b1;
+        end
+      if (!found) begin
+        repeat (TAU_WORDS) step_idle();
+        continue;
+      end
+
+      target = last_word - offset;
+      events_earlier = events_out;
+      id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, target - take);
+      finish_request(id);
+      index = id % RESULT_RING;
+      if (result_handshake[index] != target)
+        fail($sformatf("EVENT_COUNT read meant for cycle %0d taken in cycle %0d", target, result_handshake[index]));
+      check_count(index, offset <= 0 ? events_earlier + 1 : events_earlier,
+                  $sformatf("EVENT_COUNT taken in cycle %0d, the last word sampled in cycle %0d", target, last_word),
+                  count);
+      $display("EVENT_COUNT taken in cycle %0d, the last word of event %0d sampled in cycle %0d: %0d",
+               target, events_earlier, last_word, result_data[index]);
+      placed[offset + 2] = 1'b1;
+      done++;
+    end
+    for (int k = 0; k < PLACED_OFFSETS; k++)
+      if (!placed[k]) fail($sformatf("no EVENT_COUNT read was placed %0d cycles before an event's last word", k - 2));
+  endtask
+
   task automatic run_directed();
     int first;
     int id;
@@ -1118,6 +1261,9 @@
     logic [31:0] after;
     int take;
     int answer;
+    int count;
+    int read_take;
+    int write_take;
     axi_request_t request;
     axi_reset_t reset;
 
@@ -1128,6 +1274,13 @@
     expect_read(ADDR_STATUS, 32'h0, "status after reset");
     expect_read(ADDR_BORDER, BORDER_RESET, "border window after reset");
     expect_read(ADDR_TILE + 12'h00c, 32'd529, "signal_cone2 after reset");
+
+    // EVENT_COUNT in traffic, read-only
+    wait_events_out(2);
+    expect_count(-1, "EVENT_COUNT in traffic", count);
+    write_register(ADDR_EVENT_COUNT, 32'hffff_ffff);
+    expect_count(-1, "EVENT_COUNT after a write", count);
+    if (count < 2) fail("EVENT_COUNT after a write: the count went back");
     write_register(ADDR_BORDER, 32'h0000_0033);
     expect_read(ADDR_BORDER, 32'h0000_0033, "border window read-back");
 
@@ -1206,6 +1359,37 @@
     wait_apply_idle("second apply");
     expect_read(ADDR_BORDER, 32'h0000_002a, "border window after the applies");
 
+    // a write and a read together during an apply
+    // The apply ends only once the merge is empty, so no tau word may leave
+    // after the held write is taken. An event started after the apply needs
+    // far more than APPLY_QUIET cycles to reach the port.
+    write_register(ADDR_CONTROL, 32'h0000_0001);
+    expect_read(ADDR_STATUS, 32'h1, "status before a write and a read during an apply");
+    id = axi_submit(KIND_PAIR, ADDR_BORDER, 32'h0000_002b, 4'hf, 0);
+    finish_request(id);
+    index = id % RESULT_RING;
+    read_take = result_read_handshake[index];
+    write_take = result_handshake[index];
+    if (write_take <= read_take)
+      fail($sformatf("write during an apply taken in cycle %0d, the read presented with it in cycle %0d",
+                     write_take, read_take));
+    if (result_read_resp[index] !== RESP_OKAY || result_read_data[index] !== 32'h0000_002a)
+      fail($sformatf("read beside a write during an apply returned %08h response %b, expected the old value 0000002a OKAY",
+                     result_read_data[index], result_read_resp[index]));
+    if (result_resp[index] !== RESP_OKAY)
+      fail($sformatf("write held by an apply answered %b", result_resp[index]));
+    while (cycle < write_take + APPLY_QUIET) tick();
+    if (previous_last <= read_take)
+      fail($sformatf("no tau word left between the read in cycle %0d and the write in cycle %0d, so the hold is not shown",
+                     read_take, write_take));
+    if (previous_first >= write_take || previous_last >= write_take)
+      fail($sformatf("tau word in cycle %0d after the write held by an apply was taken in cycle %0d",
+                     previous_last >= write_take ? previous_last : previous_first, write_take));
+    $display("during an apply the read is taken in cycle %0d, the last tau word leaves in cycle %0d and the write is taken in cycle %0d",
+             read_take, previous_last, write_take);
+    expect_read(ADDR_STATUS, 32'h0, "status after a write held by an apply");
+    expect_read(ADDR_BORDER, 32'h0000_002b, "border window after a write held by an apply");
+
     // first access after rst_n ends, on both clk phases
     for (int phase = 0; phase < 2; phase++) begin
       align_axi();
@@ -1246,6 +1430,43 @@
     expect_read(ADDR_BORDER, 32'h0000_0066, "write held over both resets");
     expect_read(ADDR_TILE + 12'h004, 32'd12, "strip_deta after both resets");
 
+    // EVENT_COUNT as the first access after rst_n, on both clk phases, after
+    // events went out
+    for (int phase = 0; phase < 2; phase++) begin
+      wait_events_out(2);
+      align_axi();
+      fall = cycle + 1 + phase;
+      schedule_core_reset(fall, CORE_RESET_MIN);
+      id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, fall + CORE_RESET_MIN);
+      finish_request(id);
+      check_count(id % RESULT_RING, 0, "first EVENT_COUNT read after rst_n ends", count);
+    end
+
+    // s_axi_aresetn alone keeps the count
+    wait_events_out(2);
+    align_axi();
+    reset.not_before = cycle + 1;
+    reset.length = AXI_RESET_MIN;
+    axi_reset_queue.push_back(reset);
+    id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, 0);
+    finish_request(id);
+    check_count(id % RESULT_RING, -1, "first EVENT_COUNT read after s_axi_aresetn ends", count);
+    if (count < 2) fail("EVENT_COUNT cleared by s_axi_aresetn");
+
+    // both resets together clear it
+    wait_events_out(2);
+    align_axi();
+    fall = cycle + 2;
+    schedule_core_reset(fall, CORE_RESET_MIN);
+    reset.not_before = fall;
+    reset.length = AXI_RESET_MIN;
+    axi_reset_queue.push_back(reset);
+    id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, fall + 1);
+    finish_request(id);
+    if (result_handshake[id % RESULT_RING] < fall + CORE_RESET_MIN)
+      fail("EVENT_COUNT read taken while rst_n was low after both resets");
+    check_count(id % RESULT_RING, 0, "first EVENT_COUNT read after both resets", count);
+
     // length of a plain write
     align_axi();
     id = axi_submit(KIND_WRITE, ADDR_BORDER, 32'h0000_0070, 4'hf, 0);
@@ -1305,6 +1526,35 @@
     end
     end_sweep("read", take, answer);
 
+    // rst_n falling in each cycle of an EVENT_COUNT read, with events out
+    // before it
+    time_transfer(KIND_READ, ADDR_EVENT_COUNT, '0, take, answer);
+    begin_sweep();
+    for (int offset = sweep_low(take); offset <= sweep_high(answer); offset++) begin
+      wait_events_out(2);
+      align_axi();
+      start = cycle + 4;
+      count_transfers();
+      id = axi_submit(KIND_READ, ADDR_EVENT_COUNT, '0, '0, start);
+      schedule_core_reset(start + offset, CORE_RESET_MIN);
+      finish_request(id);
+      wait_core_reset_done();
+      index = id % RESULT_RING;
+      judge_sweep("count read", offset, start, take, index);
+      report_sweep("count read", offset, start, index, "data", result_data[index]);
+      if (result_resp[index] === RESP_OKAY) begin
+        count_at_take(result_handshake[index], count);
+        count_reads++;
+        if (result_data[index] !== 32'(count))
+          sweep_fail($sformatf("EVENT_COUNT read at offset %0d taken in cycle %0d returned %08h, %0d events out then",
+                               offset, result_handshake[index], result_data[index], count));
+        if (result_handshake[index] < start + offset && count < 2)
+          sweep_fail($sformatf("EVENT_COUNT read before rst_n at offset %0d found %0d events out", offset, count));
+      end
+      expect_count(0, $sformatf("EVENT_COUNT after rst_n at offset %0d", offset), count);
+    end
+    end_sweep("count read", take, answer);
+
     // rst_n falling in each cycle of an apply request
     time_transfer(KIND_WRITE, ADDR_CONTROL, 32'h1, take, answer);
     wait_apply_idle("apply before the sweep");
@@ -1404,6 +1654,7 @@
       expect_read(ADDR_CUT_CANDIDATES + 12'(4 * r), 32'h0, "candidates cut after rst_n");
     end
     expect_read(ADDR_STATUS, 32'h0, "status at the end");
+    place_count_reads();
     repeat (DRAIN_CYCLES) step_idle();
     if (sweep_failures != 0)
       fail($sformatf("%s (%0d rules broken in the rst_n sweeps)", sweep_first_failure, sweep_failures));
@@ -1469,9 +1720,12 @@
   task automatic run_cut_regions();
     int events;
     int ahead;
+    int first;
+    int count;
     events = 0;
     for (int region = 0; region < REGIONS; region++) begin
       ahead = 24 + region;
+      first = events;
       for (int k = 0; k < ahead + 20; k++) begin
         for (int w = 0; w < TAU_WORDS; w++) expected[events * TAU_WORDS + w] = '0;
         if (k < 16 || k >= ahead) expected[events * TAU_WORDS] = centre_tau(region);
@@ -1482,6 +1736,10 @@
         expected[events * TAU_WORDS] = strip_tau(region, photons);
         events++;
       end
+
+      // numbered from 0 after the reset that ends each region's turn
+      for (int k = first; k < events; k++)
+        for (int w = 0; w < TAU_WORDS; w++) expected[k * TAU_WORDS + w][55:52] = 4'(k - first);
     end
     expected_count = events * TAU_WORDS;
 
@@ -1497,6 +1755,7 @@
                     $sformatf("events cut with region %0d ahead", region));
         expect_read(ADDR_CUT_CANDIDATES + 12'(4 * r), 32'd0, "candidates cut");
       end
+      expect_count(ahead + 26, $sformatf("events out with region %0d ahead", region), count);
       schedule_core_reset(cycle + 1, CORE_RESET_MIN);
       repeat (CORE_RESET_MIN + 4) step_idle();
     end
@@ -1552,6 +1811,9 @@
     last_input = -1;
     previous_first = -1;
     merge_cases = 0;
+    events_out = 0;
+    count_reads = 0;
+    for (int i = 0; i < COUNT_RING; i++) count_cycle[i] = -1;
     sweep_failures = 0;
     last_disturbance = 0;
     core_reset_fall = 0;
@@ -1589,8 +1851,8 @@
     end else begin
       for (int i = 0; i < STIM_LINES; i++) stimulus[i] = '0;
       for (int i = 0; i < EXPECT_LINES; i++) expected[i] = NO_WORD;
-      $readmemh({"tests/cases/top/", test_name, ".stim.hex"}, stimulus);
-      $readmemh({"tests/cases/top/", test_name, ".exp.hex"}, expected);
+      $readmemh({"tests/cases/top_eco/", test_name, ".stim.hex"}, stimulus);
+      $readmemh({"tests/cases/top_eco/", test_name, ".exp.hex"}, expected);
       while (expected_count < EXPECT_LINES && expected[expected_count] !== NO_WORD)
         expected_count++;
       if (stimulus[0][543:540] == 4'h0) fail({"no stimulus for test ", test_name});
@@ -1628,6 +1890,8 @@
         $display("FIGURE block_latency_cycles %0d", max_latency);
       if (skipped_compares != 0)
         $display("%0d register reads answered SLVERR over a reset and were not compared", skipped_compares);
+      if (count_reads != 0)
+        $display("EVENT_COUNT reads checked against the events out at their take: %0d", count_reads);
       if (directed)
         $display("a write takes %0d cycles, %0d transfers cut by rst_n answered SLVERR",
                  transfer_cycles, error_responses);
--- a/tb/event_count_high_tb.sv
+++ b/tb/event_count_high_tb.sv
@@ -0,0 +1,308 @@
+module event_count_high_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int REGIONS           = 8;
+  localparam int CORE_RESET_CYCLES = 16;
+  localparam int AXI_RESET_CYCLES  = 4;
+  localparam int TAU_WORDS         = 12;
+  localparam int EVENTS            = 24;
+  localparam int EVENT_CYCLES      = 24;
+  localparam int SETTLE_CYCLES     = 100;
+  localparam int DRAIN_CYCLES      = 8;
+  localparam int EVENT_TIMEOUT     = 600;
+  localparam int AXI_TIMEOUT       = 200;
+
+  localparam logic [11:0] ADDR_ID          = 12'h000;
+  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h010;
+  localparam logic [11:0] ADDR_UNMAPPED    = 12'h014;
+  localparam logic [31:0] ID_VALUE         = 32'h5441_5531;
+  localparam logic [1:0]  OKAY             = 2'b00;
+  localparam logic [31:0] START_COUNT      = 32'hFFFF_FFF0;
+
+  logic        clk;
+  logic        axi_clk;
+  logic        rst_n;
+  logic        s_axi_aresetn;
+
+  logic [REGIONS-1:0] rgn_valid;
+  logic [REGIONS-1:0] rgn_last;
+  logic [63:0]        rgn_data [REGIONS];
+
+  logic        tau_valid;
+  logic        tau_last;
+  logic [63:0] tau_data;
+
+  logic        s_axi_awvalid;
+  logic        s_axi_awready;
+  logic [11:0] s_axi_awaddr;
+  logic        s_axi_wvalid;
+  logic        s_axi_wready;
+  logic [31:0] s_axi_wdata;
+  logic [3:0]  s_axi_wstrb;
+  logic        s_axi_bvalid;
+  logic        s_axi_bready;
+  logic [1:0]  s_axi_bresp;
+  logic        s_axi_arvalid;
+  logic        s_axi_arready;
+  logic [11:0] s_axi_araddr;
+  logic        s_axi_rvalid;
+  logic        s_axi_rready;
+  logic [31:0] s_axi_rdata;
+  logic [1:0]  s_axi_rresp;
+
+  logic        scan_en;
+  logic [15:0] scan_in;
+  logic [15:0] scan_out;
+
+  batanghari_tau dut (
+    .clk           (clk),
+    .axi_clk       (axi_clk),
+    .rst_n         (rst_n),
+    .s_axi_aresetn (s_axi_aresetn),
+    .rgn0_valid    (rgn_valid[0]),
+    .rgn0_last     (rgn_last[0]),
+    .rgn0_data     (rgn_data[0]),
+    .rgn1_valid    (rgn_valid[1]),
+    .rgn1_last     (rgn_last[1]),
+    .rgn1_data     (rgn_data[1]),
+    .rgn2_valid    (rgn_valid[2]),
+    .rgn2_last     (rgn_last[2]),
+    .rgn2_data     (rgn_data[2]),
+    .rgn3_valid    (rgn_valid[3]),
+    .rgn3_last     (rgn_last[3]),
+    .rgn3_data     (rgn_data[3]),
+    .rgn4_valid    (rgn_valid[4]),
+    .rgn4_last     (rgn_last[4]),
+    .rgn4_data     (rgn_data[4]),
+    .rgn5_valid    (rgn_valid[5]),
+    .rgn5_last     (rgn_last[5]),
+    .rgn5_data     (rgn_data[5]),
+    .rgn6_valid    (rgn_valid[6]),
+    .rgn6_last     (rgn_last[6]),
+    .rgn6_data     (rgn_data[6]),
+    .rgn7_valid    (rgn_valid[7]),
+    .rgn7_last     (rgn_last[7]),
+    .rgn7_data     (rgn_data[7]),
+    .tau_valid     (tau_valid),
+    .tau_last      (tau_last),
+    .tau_data      (tau_data),
+    .s_axi_awvalid (s_axi_awvalid),
+    .s_axi_awready (s_axi_awready),
+    .s_axi_awaddr  (s_axi_awaddr),
+    .s_axi_wvalid  (s_axi_wvalid),
+    .s_axi_wready  (s_axi_wready),
+    .s_axi_wdata   (s_axi_wdata),
+    .s_axi_wstrb   (s_axi_wstrb),
+    .s_axi_bvalid  (s_axi_bvalid),
+    .s_axi_bready  (s_axi_bready),
+    .s_axi_bresp   (s_axi_bresp),
+    .s_axi_arvalid (s_axi_arvalid),
+    .s_axi_arready (s_axi_arready),
+    .s_axi_araddr  (s_axi_araddr),
+    .s_axi_rvalid  (s_axi_rvalid),
+    .s_axi_rready  (s_axi_rready),
+    .s_axi_rdata   (s_axi_rdata),
+    .s_axi_rresp   (s_axi_rresp),
+    .scan_en       (scan_en),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out)
+  );
+
+  int          cycle = 0;
+  bit          core_released = 1'b0;
+  int          events_sent = 0;
+  int          events_out = 0;
+  int          word_index = 0;
+  int          reads_before_wrap = 0;
+  int          reads_after_wrap = 0;
+
+  bit          seen_ar;
+  bit          seen_r;
+  logic [1:0]  seen_rresp;
+  logic [31:0] seen_rdata;
+
+  task automatic fail(input string message);
+    $fatal(1, "COUNT HIGH FAIL cycle %0d: %s", cycle, message);
+  endtask
+
+  task automatic idle(input int cycles);
+    repeat (cycles) begin
+      @(negedge clk);
+      rgn_valid <= '0;
+      rgn_last  <= '0;
+      for (int r = 0; r < REGIONS; r++) rgn_data[r] <= '0;
+    end
+  endtask
+
+  // the falling clk edge before a rising axi_clk edge
+  task automatic wait_axi_edge();
+    do @(negedge clk); while (axi_clk !== 1'b0);
+  endtask
+
+  // clocks
+  initial begin
+    clk = 1'b0;
+    axi_clk = 1'b0;
+    forever begin
+      #0.471 clk = 1'b1;
+      axi_clk = 1'b1;
+      #0.470 clk = 1'b0;
+      #0.471 clk = 1'b1;
+      axi_clk = 1'b0;
+      #0.470 clk = 1'b0;
+    end
+  end
+
+  // tau port
+  always @(posedge clk) begin
+    logic [63:0] expected;
+
+    cycle <= cycle + 1;
+    if (core_released) begin
+      if (tau_valid === 1'b1) begin
+        if (events_out >= events_sent)
+          fail($sformatf("tau word %016h with no event in flight", tau_data));
+        expected = {8'h00, 4'(START_COUNT[3:0] + 4'(events_out)), 52'h0};
+        if (tau_data !== expected)
+          fail($sformatf("word %0d of event %0d: expected %016h, got %016h", word_index, events_out, expected,
+                         tau_data));
+        if (tau_last !== (word_index == TAU_WORDS - 1))
+          fail($sformatf("word %0d of event %0d: expected tau_last %b, got %b", word_index, events_out,
+                         word_index == TAU_WORDS - 1, tau_last));
+        if (tau_last) begin
+          word_index = 0;
+          events_out++;
+        end else begin
+          word_index++;
+        end
+      end else begin
+        if (tau_valid !== 1'b0 || tau_last !== 1'b0)
+          fail($sformatf("expected tau_valid 0 and tau_last 0, got %b and %b", tau_valid, tau_last));
+        if (word_index != 0)
+          fail($sformatf("event %0d: expected %0d words, got %0d", events_out, TAU_WORDS, word_index));
+      end
+    end
+  end
+
+  // axi read channel
+  always @(posedge axi_clk) begin
+    seen_ar = s_axi_arvalid && s_axi_arready === 1'b1;
+    seen_r = s_axi_rvalid === 1'b1 && s_axi_rready;
+    seen_rresp = s_axi_rresp;
+    seen_rdata = s_axi_rdata;
+  end
+
+  task automatic axi_read(input logic [11:0] address, output logic [1:0] resp, output logic [31:0] data);
+    int count;
+
+    wait_axi_edge();
+    s_axi_arvalid <= 1'b1;
+    s_axi_araddr  <= address;
+    count = 0;
+    do begin
+      wait_axi_edge();
+      if (++count > AXI_TIMEOUT) fail($sformatf("read of 0x%03h not taken", address));
+    end while (!seen_ar);
+    s_axi_arvalid <= 1'b0;
+    s_axi_araddr  <= '0;
+
+    count = 0;
+    while (!seen_r) begin
+      wait_axi_edge();
+      if (++count > AXI_TIMEOUT) fail($sformatf("read of 0x%03h not answered", address));
+    end
+    resp = seen_rresp;
+    data = seen_rdata;
+  endtask
+
+  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected,
+                             input string context_text);
+    logic [1:0]  resp;
+    logic [31:0] data;
+
+    axi_read(address, resp, data);
+    if (resp !== OKAY)
+      fail($sformatf("%s %s: expected response %b, got %b", name, context_text, OKAY, resp));
+    if (data !== expected)
+      fail($sformatf("%s %s: expected %08h, got %08h", name, context_text, expected, data));
+  endtask
+
+  // EVENT_COUNT, then two reads whose upper half must not follow it
+  task automatic expect_count(input logic [31:0] expected, input string context_text);
+    expect_read("EVENT_COUNT", ADDR_EVENT_COUNT, expected, context_text);
+    if (expected[31:16] == 16'hFFFF) reads_before_wrap++;
+    if (expected[31:16] == 16'h0000) reads_after_wrap++;
+    $display("cycle %0d: EVENT_COUNT %s reads %08h", cycle, context_text, expected);
+    expect_read("ID", ADDR_ID, ID_VALUE, context_text);
+    expect_read("unmapped 0x014", ADDR_UNMAPPED, 32'h0, context_text);
+  endtask
+
+  task automatic send_empty_event();
+    @(negedge clk);
+    rgn_valid <= '1;
+    rgn_last  <= '1;
+    for (int r = 0; r < REGIONS; r++) rgn_data[r] <= '0;
+    events_sent++;
+    idle(EVENT_CYCLES - 1);
+  endtask
+
+  // resets
+  initial begin
+    s_axi_aresetn = 1'b0;
+    repeat (AXI_RESET_CYCLES) wait_axi_edge();
+    s_axi_aresetn <= 1'b1;
+  end
+
+  initial begin
+    rst_n = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    rgn_valid = '0;
+    rgn_last = '0;
+    for (int r = 0; r < REGIONS; r++) rgn_data[r] = '0;
+    s_axi_awvalid = 1'b0;
+    s_axi_awaddr  = '0;
+    s_axi_wvalid  = 1'b0;
+    s_axi_wdata   = '0;
+    s_axi_wstrb   = '0;
+    s_axi_bready  = 1'b1;
+    s_axi_arvalid = 1'b0;
+    s_axi_araddr  = '0;
+    s_axi_rready  = 1'b1;
+
+    repeat (CORE_RESET_CYCLES) @(negedge clk);
+    rst_n <= 1'b1;
+    core_released = 1'b1;
+    idle(SETTLE_CYCLES);
+
+    // The count is set once, at a falling edge with no tau_last at the
+    // port, so that the counter's gate stays closed until the first event
+    // ends. The register keeps the value after the release.
+    @(negedge clk);
+    if (rst_n !== 1'b1 || tau_last !== 1'b0) fail("counter enabled at the deposit");
+    force dut.u_merge.u_event_counter.count = START_COUNT;
+    #0.1 release dut.u_merge.u_event_counter.count;
+    expect_count(START_COUNT, "after the deposit");
+
+    // events across the wrap
+    for (int n = 1; n <= EVENTS; n++) begin
+      send_empty_event();
+      for (int count = 0; events_out < n; count++) begin
+        if (count > EVENT_TIMEOUT) fail($sformatf("event %0d: no tau_last after %0d cycles", n - 1, count));
+        idle(1);
+      end
+      idle(DRAIN_CYCLES);
+      expect_count(START_COUNT + 32'(n), $sformatf("after event %0d", n - 1));
+    end
+
+    if (reads_before_wrap == 0 || reads_after_wrap == 0)
+      fail($sformatf("expected reads on both sides of the wrap, got %0d before and %0d after", reads_before_wrap,
+                     reads_after_wrap));
+    $display("COUNT HIGH PASS: %0d events, %0d reads with bits 31:16 at 0xFFFF and %0d at 0x0000", events_out,
+             reads_before_wrap, reads_after_wrap);
+    $finish;
+  end
+
+endmodule
