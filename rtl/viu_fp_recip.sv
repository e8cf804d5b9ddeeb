module viu_fp_recip (
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] y
);

  localparam int STEPS = 24;
  localparam int STAGES = viu_pkg::FP_RECIP_LATENCY - 1;
  localparam int STEPS_PER_STAGE = (STEPS + STAGES - 1) / STAGES;

  typedef enum logic [1:0] {
    KIND_FINITE,
    KIND_ZERO,
    KIND_INFINITY,
    KIND_NAN
  } kind_t;

  // operand class and result exponent
  logic              input_zero;
  logic              input_infinity;
  logic              input_nan;
  logic signed [9:0] exponent;
  kind_t             kind;

  assign input_zero = a[30:23] == 8'd0;
  assign input_infinity = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign input_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign exponent = 10'sd253 - {2'b00, a[30:23]} + {9'd0, a[22:0] == 23'd0};

  always_comb begin
    if (input_nan) begin
      kind = KIND_NAN;
    end else if (input_zero) begin
      kind = KIND_INFINITY;
    end else if (input_infinity || exponent <= 10'sd0) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_FINITE;
    end
  end

  // restoring division of 2 by the significand, one quotient bit per step
  for (genvar stage = 0; stage < STAGES; stage++) begin : pipe
    localparam int FIRST = stage * STEPS_PER_STAGE;
    localparam int COUNT = STEPS - FIRST < STEPS_PER_STAGE ? STEPS - FIRST : STEPS_PER_STAGE;
    localparam int DONE = FIRST + COUNT;

    logic [23:0]       partial [COUNT+1];
    logic [COUNT-1:0]  digits;
    logic [22:0]       divisor;
    logic              sign_q;
    kind_t             kind_q;
    logic [7:0]        exponent_q;
    logic [DONE-1:0]   quotient_q;

    // the first quotient bit is always one, so the remainder starts at 2 - m,
    // and a zero fraction starts from zero, which gives the exact power of two
    if (stage == 0) begin : head
      assign divisor = a[22:0];
      assign partial[0] = {1'b0, 23'd0 - a[22:0]};

      always_ff @(posedge clk) begin
        sign_q <= a[31];
        kind_q <= kind;
        exponent_q <= exponent[7:0];
        quotient_q <= digits;
      end
    end else begin : body
      assign divisor = pipe[stage-1].carry_on.divisor_q;
      assign partial[0] = pipe[stage-1].carry_on.remainder_q;

      always_ff @(posedge clk) begin
        sign_q <= pipe[stage-1].sign_q;
        kind_q <= pipe[stage-1].kind_q;
        exponent_q <= pipe[stage-1].exponent_q;
        quotient_q <= {pipe[stage-1].quotient_q, digits};
      end
    end

    for (genvar i = 0; i < COUNT; i++) begin : digit
      logic [24:0] doubled;
      logic [24:0] trial;
      assign doubled = {partial[i], 1'b0};
      assign trial = doubled - {2'b01, divisor};
      assign digits[COUNT-1-i] = !trial[24];
      assign partial[i+1] = trial[24] ? doubled[23:0] : trial[23:0];
    end

    if (stage < STAGES - 1) begin : carry_on
      logic [22:0] divisor_q;
      logic [23:0] remainder_q;

      always_ff @(posedge clk) begin
        divisor_q <= divisor;
        remainder_q <= partial[COUNT];
      end
    end
  end

  // round and pack
  // 2/m is never a midpoint for a significand other than a power of two,
  // so the remainder is never zero there and the guard bit alone decides
  logic [23:0] quotient;
  logic [22:0] fraction;
  logic [31:0] result;

  assign quotient = pipe[STAGES-1].quotient_q;
  assign fraction = quotient[23:1] + {22'd0, quotient[0]};

  always_comb begin
    case (pipe[STAGES-1].kind_q)
      KIND_NAN: result = viu_pkg::FP_NAN;
      KIND_INFINITY: result = {pipe[STAGES-1].sign_q, 8'hFF, 23'd0};
      KIND_ZERO: result = {pipe[STAGES-1].sign_q, 31'd0};
      default: result = {pipe[STAGES-1].sign_q, pipe[STAGES-1].exponent_q, fraction};
    endcase
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
