module tau_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   border_window,

  input  logic [127:0] read_data,
  input  logic         read_word,
  input  logic         read_valid,
  input  logic         read_first,

  output logic         lane_start,
  output logic [37:0]  lane_own,
  output logic [37:0]  lane_east,
  output logic [37:0]  lane_west
);

  // border limits, a local copy of the applied window
  logic signed [9:0] east_limit;
  logic signed [9:0] west_limit;

  always_ff @(posedge clk) begin
    east_limit <= 10'sd90 - $signed({2'b00, border_window});
    west_limit <= $signed({2'b00, border_window}) - 10'sd90;
  end

  // The filter of the high half is taken from the SRAM output along with the
  // low half and kept with it, so that only one compare sits behind the SRAM.
  logic [37:0] low_half;
  logic [37:0] high_half;
  logic [37:0] held;
  logic        low_east;
  logic        low_west;
  logic        high_east;
  logic        high_west;
  logic        held_east;
  logic        held_west;
  logic        second_half;

  assign low_half  = read_valid ? read_data[37:0] : 38'd0;
  assign high_half = read_valid ? read_data[101:64] : 38'd0;
  assign low_east  = $signed(low_half[33:24]) >= east_limit;
  assign low_west  = $signed(low_half[33:24]) < west_limit;
  assign high_east = $signed(high_half[33:24]) >= east_limit;
  assign high_west = $signed(high_half[33:24]) < west_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= read_word;
    end
    if (read_word) begin
      held      <= high_half;
      held_east <= high_east;
      held_west <= high_west;
    end
  end

  // candidate of this frame cycle, low half first
  logic [37:0] candidate;
  logic        to_east;
  logic        to_west;

  always_comb begin
    if (read_word) begin
      candidate = low_half;
      to_east   = low_east;
      to_west   = low_west;
    end else begin
      candidate = second_half ? held : 38'd0;
      to_east   = second_half ? held_east : 1'b0;
      to_west   = second_half ? held_west : 1'b0;
    end
  end

  // lane registers, with phi moved into the neighbours' frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start <= 1'b0;
    end else begin
      lane_start <= read_first;
    end
    lane_own  <= candidate;
    lane_east <= to_east ? {candidate[37:34], candidate[33:24] - 10'd180, candidate[23:0]} : 38'd0;
    lane_west <= to_west ? {candidate[37:34], candidate[33:24] + 10'd180, candidate[23:0]} : 38'd0;
  end

endmodule
