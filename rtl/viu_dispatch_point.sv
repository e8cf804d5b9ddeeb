module viu_dispatch_point (
  input  logic [10:0] quad,
  input  logic        odd,
  input  logic [3:0]  offset,
  output logic [31:0] value
);

  // sixteenths of a pixel, never zero
  logic [15:0] sixteenths;
  logic [3:0]  lead;
  logic [14:0] fraction;

  assign sixteenths = {quad, odd, offset};

  always_comb begin
    lead = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (sixteenths[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign fraction = 15'(sixteenths << (4'd15 - lead));
  assign value = {1'b0, 8'd123 + {4'd0, lead}, fraction, 8'd0};

endmodule
