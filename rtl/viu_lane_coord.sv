module viu_lane_coord (
  input  logic [10:0] quad,
  input  logic        odd,
  input  logic [3:0]  offset,
  output logic [7:0]  exponent,
  output logic [14:0] fraction
);

  // position in sixteenths of a pixel, never zero
  logic [15:0] sixteenths;
  logic [3:0]  lead;

  assign sixteenths = {quad, odd, offset};

  always_comb begin
    lead = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (sixteenths[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign exponent = 8'd123 + {4'd0, lead};
  assign fraction = 15'(sixteenths << (4'd15 - lead));

endmodule
