module cvt_crossing (
  input  logic [4:0] angle,
  input  logic [4:0] bin_index,
  output logic       crosses,
  output logic [9:0] phi_plus,
  output logic [9:0] phi_minus
);

  logic [9:0] theta;
  logic [9:0] half_angle;

  cvt_theta_table u_theta_table (
    .angle (angle),
    .theta (theta)
  );

  cvt_crossing_table u_crossing_table (
    .bin_index  (bin_index),
    .crosses    (crosses),
    .half_angle (half_angle)
  );

  // both sums wrap modulo 1024
  assign phi_plus  = theta + half_angle;
  assign phi_minus = theta - half_angle;

endmodule
