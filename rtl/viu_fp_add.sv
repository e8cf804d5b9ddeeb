module viu_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  typedef enum logic [1:0] {
    KIND_FINITE,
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
  kind_t       kind;
  logic        infinity_sign;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign infinity_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign infinity_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign infinity_sign = infinity_a ? a[31] : b[31];

  always_comb begin
    if (nan_a || nan_b || (infinity_a && infinity_b && a[31] != b[31])) begin
      kind = KIND_NAN;
    end else if (infinity_a || infinity_b) begin
      kind = KIND_INFINITY;
    end else begin
      kind = KIND_FINITE;
    end
  end

  // order by magnitude
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        a_larger;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        sign_large;
  logic [7:0]  exponent_large;
  logic [23:0] mant_large;
  logic [23:0] mant_small;
  logic [7:0]  difference;

  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];
  assign a_larger = magnitude_a >= magnitude_b;
  assign difference_ab = magnitude_a[30:23] - magnitude_b[30:23];
  assign difference_ba = magnitude_b[30:23] - magnitude_a[30:23];

  always_comb begin
    if (a_larger) begin
      sign_large = a[31];
      exponent_large = magnitude_a[30:23];
      mant_large = {!zero_a, magnitude_a[22:0]};
      mant_small = {!zero_b, magnitude_b[22:0]};
      difference = difference_ab;
    end else begin
      sign_large = b[31];
      exponent_large = magnitude_b[30:23];
      mant_large = {!zero_b, magnitude_b[22:0]};
      mant_small = {!zero_a, magnitude_a[22:0]};
      difference = difference_ba;
    end
  end

  // align with guard, round and sticky
  logic [4:0]  shift;
  logic [53:0] shifted;
  logic [26:0] aligned;

  assign shift = difference > 8'd31 ? 5'd31 : difference[4:0];
  assign shifted = {mant_small, 30'd0} >> shift;
  assign aligned = {shifted[53:28], shifted[27:0] != 28'd0};

  // stage 1
  kind_t       stage1_kind;
  logic        stage1_infinity_sign;
  logic        stage1_zero_sign;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_mant_large;
  logic [26:0] stage1_aligned;

  always_ff @(posedge clk) begin
    stage1_kind <= kind;
    stage1_infinity_sign <= infinity_sign;
    stage1_zero_sign <= a[31] && b[31];
    stage1_sign <= sign_large;
    stage1_subtract <= a[31] != b[31];
    stage1_exponent <= exponent_large;
    stage1_mant_large <= mant_large;
    stage1_aligned <= aligned;
  end

  // add and count leading zeros
  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign sum = stage1_subtract ? {1'b0, stage1_mant_large, 3'd0} - {1'b0, stage1_aligned}
                               : {1'b0, stage1_mant_large, 3'd0} + {1'b0, stage1_aligned};

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 28; i++) begin
      if (sum[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // stage 2
  kind_t       stage2_kind;
  logic        stage2_infinity_sign;
  logic        stage2_zero_sign;
  logic        stage2_sign;
  logic [7:0]  stage2_exponent;
  logic [27:0] stage2_sum;
  logic [4:0]  stage2_leading_zeros;

  always_ff @(posedge clk) begin
    stage2_kind <= stage1_kind;
    stage2_infinity_sign <= stage1_infinity_sign;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_sign <= stage1_sign;
    stage2_exponent <= stage1_exponent;
    stage2_sum <= sum;
    stage2_leading_zeros <= leading_zeros;
  end

  // normalize, round and pack
  logic [26:0]       normalized;
  logic              round_up;
  logic [23:0]       fraction_rounded;
  logic signed [9:0] exponent_rounded;
  logic [31:0]       result;

  assign normalized = stage2_sum[26:0] << stage2_leading_zeros;
  assign round_up = normalized[3] && (normalized[2:0] != 3'd0 || normalized[4]);
  assign fraction_rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign exponent_rounded = {2'b00, stage2_exponent} + 10'd1 - {5'd0, stage2_leading_zeros}
                          + {9'd0, fraction_rounded[23]};

  always_comb begin
    case (stage2_kind)
      KIND_NAN: result = viu_pkg::FP_NAN;
      KIND_INFINITY: result = {stage2_infinity_sign, 8'hFF, 23'd0};
      default: begin
        if (stage2_sum == 28'd0) begin
          result = {stage2_zero_sign, 31'd0};
        end else if (exponent_rounded >= 10'sd255) begin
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
