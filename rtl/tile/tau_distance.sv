module tau_distance (
  input  logic [9:0] a,
  input  logic [9:0] b,
  output logic [6:0] distance
);

  logic [10:0] difference;
  logic [10:0] size;

  assign difference = {a[9], a} - {b[9], b};
  assign size = difference[10] ? -difference : difference;
  assign distance = (size > 11'd127) ? 7'd127 : size[6:0];

endmodule
