module viu_lane #(
  parameter int LANE = 0
) (
  input  logic         lane_clk,

  input  logic [1:0]   issue_pixel,
  input  logic         issue_flat,
  input  logic [31:0]  issue_c,
  input  logic [10:0]  quad_x,
  input  logic [10:0]  quad_y,
  input  logic [11:0]  quad_points,
  input  logic [127:0] quad_w,

  input  logic [31:0]  operand_a,
  input  logic [31:0]  operand_b,
  input  logic [31:0]  sum_c,
  input  logic         plane_flat,
  input  logic         result_smooth,
  output logic [31:0]  result
);

  localparam int PLANE_STAGE = 1 + viu_pkg::FP_MUL_LATENCY + 2 * viu_pkg::FP_ADD_LATENCY;

  logic [1:0] pixel;
  logic [2:0] point;

  assign pixel = issue_pixel | 2'(LANE);
  assign point = quad_points[3*pixel +: 3];

  // evaluation point within the pixel, in sixteenths
  logic [3:0] offset_x;
  logic [3:0] offset_y;

  always_comb begin
    if (point[2]) begin
      offset_x = 4'd8;
      offset_y = 4'd8;
    end else begin
      case (point[1:0])
        2'd0: begin
          offset_x = 4'd6;
          offset_y = 4'd2;
        end
        2'd1: begin
          offset_x = 4'd14;
          offset_y = 4'd6;
        end
        2'd2: begin
          offset_x = 4'd2;
          offset_y = 4'd10;
        end
        default: begin
          offset_x = 4'd10;
          offset_y = 4'd14;
        end
      endcase
    end
  end

  // A coordinate is positive and has at most 16 significant bits, so only its
  // exponent and the top 15 fraction bits are kept.
  logic [22:0] issue_x;
  logic [22:0] issue_y;

  viu_lane_coord u_coord_x (
    .quad     (quad_x),
    .odd      (pixel[0]),
    .offset   (offset_x),
    .exponent (issue_x[22:15]),
    .fraction (issue_x[14:0])
  );

  viu_lane_coord u_coord_y (
    .quad     (quad_y),
    .odd      (pixel[1]),
    .offset   (offset_y),
    .exponent (issue_y[22:15]),
    .fraction (issue_y[14:0])
  );

  // operands
  logic [22:0] x_q;
  logic [22:0] y_q;

  // A flat attribute needs no w, so its c rides in the w pipeline to the result.
  logic [PLANE_STAGE:1][31:0] w_q;

  always_ff @(posedge lane_clk) begin
    x_q <= issue_x;
    y_q <= issue_y;
    w_q <= {w_q[PLANE_STAGE-1:1], issue_flat ? issue_c : quad_w[32*pixel +: 32]};
  end

  // plane and perspective
  logic [31:0] product_x;
  logic [31:0] product_y;
  logic [31:0] partial;
  logic [31:0] plane;
  logic [31:0] perspective;

  viu_fp_mul u_mul_x (
    .clk (lane_clk),
    .a   (operand_a),
    .b   ({1'b0, x_q, 8'd0}),
    .y   (product_x)
  );

  viu_fp_mul u_mul_y (
    .clk (lane_clk),
    .a   (operand_b),
    .b   ({1'b0, y_q, 8'd0}),
    .y   (product_y)
  );

  viu_fp_add u_add_xy (
    .clk (lane_clk),
    .a   (product_x),
    .b   (product_y),
    .y   (partial)
  );

  viu_fp_add u_add_c (
    .clk (lane_clk),
    .a   (partial),
    .b   (sum_c),
    .y   (plane)
  );

  viu_fp_mul u_mul_w (
    .clk (lane_clk),
    .a   (plane),
    .b   (w_q[PLANE_STAGE]),
    .y   (perspective)
  );

  // flat and no-perspective results wait for the multiplier
  logic [viu_pkg::FP_MUL_LATENCY:1][31:0] bypass_q;

  always_ff @(posedge lane_clk) begin
    bypass_q <= {bypass_q[viu_pkg::FP_MUL_LATENCY-1:1], plane_flat ? w_q[PLANE_STAGE] : plane};
  end

  assign result = result_smooth ? perspective : bypass_q[viu_pkg::FP_MUL_LATENCY];

endmodule
