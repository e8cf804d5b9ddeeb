module viu_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam int ROWS = 24;
  localparam int LEVELS = 7;

  function automatic int row_count(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  typedef enum logic [1:0] {
    KIND_FINITE,
    KIND_ZERO,
    KIND_INFINITY,
    KIND_NAN
  } kind_t;

  // operand classes
  logic        zero_a;
  logic        zero_b;
  logic        infinity_a;
  logic        infinity_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  kind_t       kind;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign infinity_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign infinity_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign mant_a = {1'b1, a[22:0]};
  assign mant_b = {1'b1, b[22:0]};

  always_comb begin
    if (nan_a || nan_b || (infinity_a && zero_b) || (zero_a && infinity_b)) begin
      kind = KIND_NAN;
    end else if (infinity_a || infinity_b) begin
      kind = KIND_INFINITY;
    end else if (zero_a || zero_b) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_FINITE;
    end
  end

  // partial products and carry-save tree
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = row_count(level);
    logic [47:0] row [COUNT];

    if (level == 0) begin : partial
      for (genvar i = 0; i < ROWS; i++) begin : product
        assign row[i] = mant_b[i] ? {24'd0, mant_a} << i : 48'd0;
      end
    end else begin : compress
      localparam int PREVIOUS = row_count(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [47:0] in0;
        logic [47:0] in1;
        logic [47:0] in2;
        assign in0 = tree[level-1].row[3*g];
        assign in1 = tree[level-1].row[3*g+1];
        assign in2 = tree[level-1].row[3*g+2];
        assign row[2*g] = in0 ^ in1 ^ in2;
        assign row[2*g+1] = ((in0 & in1) | (in0 & in2) | (in1 & in2)) << 1;
      end

      for (genvar i = 3 * GROUPS; i < PREVIOUS; i++) begin : pass
        assign row[i - GROUPS] = tree[level-1].row[i];
      end
    end
  end

  // stage 1
  logic        stage1_sign;
  kind_t       stage1_kind;
  logic [9:0]  stage1_exponent;
  logic [47:0] stage1_sum;
  logic [47:0] stage1_carry;

  always_ff @(posedge clk) begin
    stage1_sign <= a[31] ^ b[31];
    stage1_kind <= kind;
    stage1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    stage1_sum <= tree[LEVELS].row[0];
    stage1_carry <= tree[LEVELS].row[1];
  end

  // final add and normalize
  logic [47:0] product;
  logic [22:0] fraction_normal;
  logic        guard;
  logic        sticky;

  assign product = stage1_sum + stage1_carry;

  always_comb begin
    if (product[47]) begin
      fraction_normal = product[46:24];
      guard = product[23];
      sticky = product[22:0] != 23'd0;
    end else begin
      fraction_normal = product[45:23];
      guard = product[22];
      sticky = product[21:0] != 22'd0;
    end
  end

  // stage 2
  logic        stage2_sign;
  kind_t       stage2_kind;
  logic [9:0]  stage2_exponent;
  logic [22:0] stage2_fraction;
  logic        stage2_round_up;

  always_ff @(posedge clk) begin
    stage2_sign <= stage1_sign;
    stage2_kind <= stage1_kind;
    stage2_exponent <= stage1_exponent + {9'd0, product[47]};
    stage2_fraction <= fraction_normal;
    stage2_round_up <= guard && (sticky || fraction_normal[0]);
  end

  // round and pack
  logic [23:0] fraction_rounded;
  logic signed [9:0] exponent_rounded;
  logic [31:0] result;

  assign fraction_rounded = {1'b0, stage2_fraction} + {23'd0, stage2_round_up};
  assign exponent_rounded = stage2_exponent + {9'd0, fraction_rounded[23]};

  always_comb begin
    case (stage2_kind)
      KIND_NAN: result = viu_pkg::FP_NAN;
      KIND_INFINITY: result = {stage2_sign, 8'hFF, 23'd0};
      KIND_ZERO: result = {stage2_sign, 31'd0};
      default: begin
        if (exponent_rounded >= 10'sd255) begin
          result = {stage2_sign, 8'hFF, 23'd0};
        end else if (exponent_rounded <= 10'sd0) begin
          result = {stage2_sign, 31'd0};
        end else begin
          result = {stage2_sign, exponent_rounded[7:0], fraction_rounded[22:0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
