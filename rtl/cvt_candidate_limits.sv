module cvt_candidate_limits (
  input  logic [4:0]  bin_index,
  input  logic [9:0]  phi_plus,
  input  logic [9:0]  phi_minus,
  input  logic [10:0] ip_cut,
  input  logic [9:0]  azimuth_window,
  output logic        cut,
  output logic [9:0]  plus_low,
  output logic [9:0]  plus_high,
  output logic        plus_wrap,
  output logic [9:0]  minus_low,
  output logic [9:0]  minus_high,
  output logic        minus_wrap
);

  logic [9:0]  scaled_bin;
  logic [9:0]  radius;
  logic        full_turn;
  logic [10:0] plus_below;
  logic [10:0] plus_above;
  logic [10:0] minus_below;
  logic [10:0] minus_above;

  // impact parameter cut on the bin centre
  assign scaled_bin = 10'(bin_index) * 10'd20;
  assign radius     = bin_index[4] ? scaled_bin - 10'd310 : 10'd310 - scaled_bin;
  assign cut        = 11'(radius) >= ip_cut;

  // match intervals, a window of half a turn or more takes every azimuth
  assign full_turn   = azimuth_window[9];
  assign plus_below  = 11'(phi_plus) - 11'(azimuth_window);
  assign plus_above  = 11'(phi_plus) + 11'(azimuth_window);
  assign minus_below = 11'(phi_minus) - 11'(azimuth_window);
  assign minus_above = 11'(phi_minus) + 11'(azimuth_window);

  assign plus_low   = full_turn ? 10'd0 : plus_below[9:0];
  assign plus_high  = full_turn ? 10'd1023 : plus_above[9:0];
  assign plus_wrap  = ~full_turn & (plus_below[10] | plus_above[10]);
  assign minus_low  = full_turn ? 10'd0 : minus_below[9:0];
  assign minus_high = full_turn ? 10'd1023 : minus_above[9:0];
  assign minus_wrap = ~full_turn & (minus_below[10] | minus_above[10]);

endmodule
