module viu_dispatch_lane (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] aq,
  input  logic [31:0] bq,
  input  logic [31:0] cq,
  output logic [31:0] w
);

  logic [31:0] product_x;
  logic [31:0] product_y;
  logic [31:0] sum_xy;
  logic [31:0] q;

  viu_fp_mul u_mul_x (
    .clk (clk),
    .a   (aq),
    .b   (x),
    .y   (product_x)
  );

  viu_fp_mul u_mul_y (
    .clk (clk),
    .a   (bq),
    .b   (y),
    .y   (product_y)
  );

  viu_fp_add u_add_xy (
    .clk (clk),
    .a   (product_x),
    .b   (product_y),
    .y   (sum_xy)
  );

  // cq arrives delayed to meet the first sum
  viu_fp_add u_add_c (
    .clk (clk),
    .a   (sum_xy),
    .b   (cq),
    .y   (q)
  );

  viu_fp_recip u_recip (
    .clk (clk),
    .a   (q),
    .y   (w)
  );

endmodule
