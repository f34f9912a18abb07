module tau_apply_control (
  input  logic              clk,
  input  logic              core_rst_n,

  input  logic              apply_start,
  input  logic              pipe_empty,
  input  logic [63:0][15:0] tile_value,
  input  logic [7:0]        border_value,

  output logic              applying,
  output logic              cfg_valid,
  output logic [5:0]        cfg_addr,
  output logic [15:0]       cfg_data,
  output logic [7:0]        border_window
);

  localparam int CFG_BUS_DEPTH = 8;
  localparam logic [5:0] LAST_INDEX = 6'd39;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    SEND,
    DRAIN
  } apply_state_t;

  apply_state_t state;
  logic [5:0] index;
  logic [3:0] drain_count;
  logic send;

  // one register a cycle from the first cycle with the pipeline empty
  assign send = (state == HOLD && pipe_empty) || state == SEND;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      applying <= 1'b0;
      index <= '0;
      drain_count <= '0;
      border_window <= 8'd20;
    end else begin
      case (state)
        IDLE: begin
          if (apply_start) begin
            state <= HOLD;
            applying <= 1'b1;
            index <= '0;
          end
        end

        HOLD: begin
          if (pipe_empty) begin
            state <= SEND;
            index <= 6'd1;
          end
        end

        SEND: begin
          if (index == LAST_INDEX) begin
            state <= DRAIN;
            drain_count <= '0;
          end else if (index == 6'd8) begin
            index <= 6'd16;
          end else begin
            index <= index + 6'd1;
          end
        end

        // keep the hold while the last word crosses the top's bus pipeline
        DRAIN: begin
          if (drain_count == 4'd0) begin
            border_window <= border_value;
          end
          if (drain_count == 4'(CFG_BUS_DEPTH)) begin
            state <= IDLE;
            applying <= 1'b0;
          end
          drain_count <= drain_count + 4'd1;
        end
      endcase
    end
  end

  // broadcast port
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= send;
      if (send) begin
        cfg_addr <= index;
        cfg_data <= tile_value[index];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!core_rst_n) apply_start |-> !applying);

endmodule
