module tau_output_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        insert,
  input  logic [50:0] tau_word,
  input  logic        flush,
  output logic        tau_valid,
  output logic        tau_last,
  output logic [50:0] tau_data
);

  logic [50:0] entry [4];
  logic [50:0] next_entry [4];
  logic [3:0]  ahead;
  logic [1:0]  send_count;

  // entries of equal or higher pt stay ahead, and empty entries have pt 0
  always_comb begin
    for (int e = 0; e < 4; e++)
      ahead[e] = entry[e][13:0] >= tau_word[13:0];
  end

  always_comb begin
    for (int e = 0; e < 4; e++)
      next_entry[e] = entry[e];
    if (insert) begin
      if (!ahead[0])
        next_entry[0] = tau_word;
      for (int e = 1; e < 4; e++) begin
        if (!ahead[e])
          next_entry[e] = ahead[e-1] ? tau_word : entry[e-1];
      end
    end
  end

  // the last seed's insert goes straight to the first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++)
        entry[e] <= '0;
      send_count <= 2'd0;
      tau_valid  <= 1'b0;
      tau_last   <= 1'b0;
      tau_data   <= '0;
    end else if (send_count != 2'd0) begin
      tau_valid <= 1'b1;
      tau_last  <= send_count == 2'd3;
      tau_data  <= entry[0];
      for (int e = 0; e < 3; e++)
        entry[e] <= entry[e+1];
      entry[3]   <= '0;
      send_count <= send_count + 2'd1;
    end else if (flush) begin
      tau_valid <= 1'b1;
      tau_last  <= 1'b0;
      tau_data  <= next_entry[0];
      for (int e = 0; e < 3; e++)
        entry[e] <= next_entry[e+1];
      entry[3]   <= '0;
      send_count <= 2'd1;
    end else begin
      tau_valid <= 1'b0;
      tau_last  <= 1'b0;
      tau_data  <= '0;
      for (int e = 0; e < 4; e++)
        entry[e] <= next_entry[e];
    end
  end

endmodule
