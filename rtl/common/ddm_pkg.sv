package ddm_pkg;

  // lags per point, chosen at the first synthesis to bring the partition nearest its planned size
  localparam int LAGS = 48;

endpackage
