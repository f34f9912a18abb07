module tau_write_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [83:0] pair_entry,
  input  logic [83:0] shared_entry,
  input  logic        first_pair,
  input  logic        push_first,
  input  logic        first_end,
  input  logic        push_second,
  input  logic        second_end,
  input  logic        mark_end,

  input  logic        pop,
  output logic        nonempty,
  output logic        settled,
  output logic        high,
  output logic [83:0] head_entry,
  output logic        head_end
);

  // The queue grows only in a read phase, where a 12-word event leaves the
  // port free every second cycle. The slot being read leaves 15 for new
  // events. The worst burst spends them on one event whose last candidate
  // completes a full word and the shared word together, then on 14
  // one-candidate events back to back with a shared word each: 16 entries in
  // 15 cycles, of which 7 are written, leaves 9. Longer events add at most a
  // word every second cycle, and once the slots are full new events are cut.
  localparam int DEPTH = 9;
  localparam int HALF = DEPTH / 2;

  logic [DEPTH-1:0] head;
  logic [3:0]       tail;
  logic [3:0]       count;
  logic [3:0]       tail_next;
  logic [3:0]       tail_newest;
  logic [3:0]       count_next;
  logic [83:0]      entry [DEPTH];
  logic [DEPTH-1:0] end_flag;

  assign tail_next   = (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
  assign tail_newest = (tail == 4'd0) ? 4'(DEPTH - 1) : tail - 4'd1;
  assign count_next  = count + 4'(push_first) + 4'(push_second) - 4'(pop);

  assign nonempty = count != 4'd0;
  assign settled  = (count == 4'd0) || (count == 4'd1 && pop);

  // head, one-hot to keep the SRAM inputs and the table update short
  always_comb begin
    head_entry = '0;
    head_end   = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry[i] & {84{head[i]}});
      head_end   = head_end | (end_flag[i] & head[i]);
    end
  end

  // Entry i loads only from bus i mod 3. The depth is a multiple of 3, so the
  // two entries of a double push sit on different buses and the choice
  // between the pair and the shared word is made once a bus, not once an
  // entry. A second entry is always the shared word.
  logic [2:0]       tail_bus;
  logic [2:0][83:0] bus_entry;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      bus_entry[k] = (first_pair && tail_bus[k]) ? pair_entry : shared_entry;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        load_first;
    logic        load_second;
    logic        entry_clk;
    logic [83:0] data;

    assign load_first  = push_first && tail == 4'(i);
    assign load_second = push_second && tail_next == 4'(i);

    tau_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load_first | load_second),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= bus_entry[i % 3];
    end

    assign entry[i] = data;

    always_ff @(posedge clk) begin
      if (load_first) begin
        end_flag[i] <= first_end;
      end else if (load_second) begin
        end_flag[i] <= second_end;
      end else if (mark_end && tail_newest == 4'(i)) begin
        end_flag[i] <= 1'b1;
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= DEPTH'(1);
      tail     <= '0;
      tail_bus <= 3'b001;
      count    <= '0;
      high     <= 1'b0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push_second) begin
        tail     <= (tail_next == 4'(DEPTH - 1)) ? 4'd0 : tail_next + 4'd1;
        tail_bus <= {tail_bus[0], tail_bus[2:1]};
      end else if (push_first) begin
        tail     <= tail_next;
        tail_bus <= {tail_bus[1:0], tail_bus[2]};
      end
      count <= count_next;
      high  <= count_next > 4'(HALF);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 4'(DEPTH));
      assert (!(push_second && !push_first));
      assert (!(pop && count == 4'd0));
      assert (tail_bus == 3'b001 << (tail % 4'd3));
    end
  end

endmodule
