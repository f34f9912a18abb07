module write_queue_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [83:0] pair_entry,
  input  logic [83:0] shared_entry,
  input  logic        pair,
  input  logic        shared,
  input  logic        stored_end,
  input  logic        mark_end,
  input  logic        read_now,
  output logic        nonempty,
  output logic        settled,
  output logic        high,
  output logic [83:0] written_entry,
  output logic        written_end
);

  logic [83:0] head_entry;
  logic        head_end;

  // wired as in the ingress
  tau_write_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_entry   (pair_entry),
    .shared_entry (shared_entry),
    .first_pair   (pair),
    .push_first   (pair || shared),
    .first_end    (stored_end && !(pair && shared)),
    .push_second  (pair && shared),
    .second_end   (1'b1),
    .mark_end     (mark_end),
    .pop          (nonempty && !read_now),
    .nonempty     (nonempty),
    .settled      (settled),
    .high         (high),
    .head_entry   (head_entry),
    .head_end     (head_end)
  );

  // the head counts only while the queue holds a word
  assign written_entry = head_entry & {84{nonempty}};
  assign written_end   = head_end & nonempty;

endmodule
