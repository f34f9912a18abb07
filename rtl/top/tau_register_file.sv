module tau_register_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              s_axi_aresetn,
  input  logic              scan_en,

  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [9:0]        request_address,
  input  logic [15:0]       request_data,
  input  logic [1:0]        request_strobe,
  output logic              done_toggle,
  output logic              response_id,
  output logic [31:0]       response_data,

  input  logic              apply_busy,
  output logic              apply_start,
  output logic [63:0][15:0] tile_value,
  output logic [7:0]        border_value,

  input  logic [7:0][15:0]  cut_events,
  input  logic [7:0][15:0]  cut_candidates,
  input  logic [31:0]       event_count
);

  // the AXI slave adds the upper half of ID
  localparam logic [15:0] BLOCK_ID_LOW = 16'h5531;

  function automatic int tile_width(input int index);
    if (index == 0) return 14;
    if (index == 1 || index == 2) return 8;
    if (index >= 3 && index <= 8) return 16;
    if (index >= 16 && index <= 39) return 10;
    return 0;
  endfunction

  function automatic int tile_default(input int index);
    case (index)
      0: return 20;
      1: return 12;
      2: return 46;
      3: return 529;
      4: return 4761;
      5: return 74;
      6: return 2458;
      7: return 655;
      8: return 3277;
      default: return 256;
    endcase
  endfunction

  logic request_pending;
  logic write_strobe;
  logic misc_select;
  logic tile_select;
  logic counter_select;
  logic event_count_select;
  logic border_write;
  logic [31:0] read_value;
  logic register_clk;

  // core side of the request hand-off
  assign request_pending = s_axi_aresetn && (request_toggle != done_toggle);

  always_ff @(posedge clk) begin
    if (!s_axi_aresetn) begin
      done_toggle <= 1'b0;
    end else begin
      done_toggle <= request_toggle;
    end
  end

  // address decode
  assign misc_select = request_address[9:2] == 8'h00;
  assign tile_select = request_address[9:6] == 4'h1;
  assign counter_select = request_address[9:4] == 6'h08;
  assign event_count_select = request_address == 10'h004;

  // rst_n here is the register file's own copy of the core reset, which
  // ends its last request before it falls
  assign write_strobe = request_pending && request_write;
  assign apply_start = write_strobe && misc_select && request_address[1:0] == 2'd1 && request_strobe[0] && request_data[0];
  assign border_write = write_strobe && misc_select && request_address[1:0] == 2'd3 && request_strobe[0];

  // registers
  tau_clock_gate u_register_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (request_pending),
    .scan_en (scan_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      border_value <= 8'd20;
    end else if (border_write) begin
      border_value <= request_data[7:0];
    end
  end

  for (genvar index = 0; index < 64; index++) begin : g_tile
    localparam int WIDTH = tile_width(index);

    if (WIDTH == 0) begin : g_unmapped
      assign tile_value[index] = '0;
    end else begin : g_mapped
      logic [WIDTH-1:0] value;
      logic [WIDTH-1:0] merged;

      always_comb begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          merged[bit_index] = request_strobe[bit_index / 8] ? request_data[bit_index] : value[bit_index];
        end
      end

      always_ff @(posedge register_clk) begin
        if (!rst_n) begin
          value <= WIDTH'(tile_default(index));
        end else if (write_strobe && tile_select && request_address[5:0] == 6'(index)) begin
          value <= merged;
        end
      end

      assign tile_value[index] = 16'(value);
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (misc_select) begin
      case (request_address[1:0])
        2'd0: read_value = 32'(BLOCK_ID_LOW);
        2'd2: read_value = {31'd0, apply_busy};
        2'd3: read_value = {24'd0, border_value};
        default: read_value = '0;
      endcase
    end else if (tile_select) begin
      read_value = 32'(tile_value[request_address[5:0]]);
    end else if (counter_select) begin
      read_value = 32'(request_address[3] ? cut_candidates[request_address[2:0]] : cut_events[request_address[2:0]]);
    end else if (event_count_select) begin
      read_value = event_count;
    end
  end

  assert property (@(posedge clk) write_strobe |-> !apply_busy);

  // every transfer taken is performed before this copy of the reset falls
  assert property (@(posedge clk) request_pending |-> rst_n);

  // response
  always_ff @(posedge register_clk) begin
    if (request_pending) begin
      response_id <= misc_select && request_address[1:0] == 2'd0;
      response_data <= read_value;
    end
  end

endmodule
