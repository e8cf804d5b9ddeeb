package viu_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int CLUSTERS = 4;
  localparam int BANKS = 4;
  localparam int PRIMS = 64;

  // coefficient fetch, request to cluster pins
  localparam int FETCH_LATENCY = 3;

  // floating-point pipeline depths
  localparam int FP_MUL_LATENCY = 3;
  localparam int FP_ADD_LATENCY = 3;
  localparam int FP_RECIP_LATENCY = 13;

  // evaluation point codes
  localparam logic [2:0] POINT_CENTER = 3'b100;

  // attribute modes
  localparam logic [1:0] MODE_SMOOTH = 2'd0;

  // quad locations
  localparam logic [1:0] LOCATION_CENTROID = 2'd1;
  localparam logic [1:0] LOCATION_SAMPLE = 2'd2;

  localparam logic [31:0] FP_NAN = 32'h7FC0_0000;

endpackage
