package prach_pkg;

  // hypotheses per partition, and at the top
  localparam int LANES = 4;

  localparam int SUBCARRIERS = 839;
  localparam int BRANCHES = 4;

endpackage
