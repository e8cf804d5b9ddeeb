package viu_ref_pkg;

  localparam logic [31:0] REF_NAN = 32'h7FC0_0000;

  // Any binary32 value fits as a whole number of 2^-149, so sums and products
  // stay exact until the one rounding step.
  localparam int REF_WIDE = 288;

  typedef logic [REF_WIDE-1:0] ref_wide_t;

  typedef struct packed {
    logic [3:0][1:0] ptr;
`ifdef VIU_STARVATION
    logic [3:0][1:0] refused;
    logic [3:0]      write_due;
`endif
  } ref_arb_state_t;

  // operand classes
  function automatic logic ref_is_nan(input logic [30:0] magnitude);
    return magnitude[30:23] == 8'hFF && magnitude[22:0] != 23'h0;
  endfunction

  function automatic logic ref_is_inf(input logic [30:0] magnitude);
    return magnitude == {8'hFF, 23'h0};
  endfunction

  // subnormals read as zero
  function automatic logic ref_is_zero(input logic [7:0] exponent);
    return exponent == 8'h00;
  endfunction

  function automatic logic [23:0] ref_significand(input logic [22:0] fraction);
    return {1'b1, fraction};
  endfunction

  // Rounds sign * magnitude * 2^scale to nearest even as if the exponent were
  // unbounded, then flushes a result below 2^-126 and saturates one above the
  // largest finite value.
  function automatic logic [31:0] ref_round(input logic sign, input ref_wide_t magnitude, input int scale);
    ref_wide_t kept;
    ref_wide_t below;
    int word;
    int msb;
    int shift;
    int exponent;
    logic round_bit;
    logic sticky;

    // leading one, word first
    msb = -1;
    word = 0;
    for (int i = 0; i < REF_WIDE / 32; i++) begin
      if (magnitude[32*i +: 32] != 32'h0) begin
        word = i;
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (magnitude[32*word + i]) begin
        msb = 32 * word + i;
      end
    end
    if (msb < 0) begin
      return {sign, 31'h0};
    end
    exponent = msb + scale;

    if (msb > 23) begin
      shift = msb - 23;
      kept = magnitude >> shift;
      below = magnitude & ((ref_wide_t'(1) << shift) - ref_wide_t'(1));
      round_bit = below[shift-1];
      sticky = (below & ((ref_wide_t'(1) << (shift - 1)) - ref_wide_t'(1))) != '0;
      if (round_bit && (sticky || kept[0])) begin
        kept = kept + ref_wide_t'(1);
      end
      if (kept[24]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
    end else begin
      kept = magnitude << (23 - msb);
    end

    if (exponent > 127) begin
      return {sign, 8'hFF, 23'h0};
    end
    if (exponent < -126) begin
      return {sign, 31'h0};
    end
    return {sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic logic [31:0] ref_mul(input logic [31:0] a, input logic [31:0] b);
    logic sign;
    ref_wide_t product;

    sign = a[31] ^ b[31];
    if (ref_is_nan(a[30:0]) || ref_is_nan(b[30:0])) begin
      return REF_NAN;
    end
    if ((ref_is_inf(a[30:0]) && ref_is_zero(b[30:23])) || (ref_is_zero(a[30:23]) && ref_is_inf(b[30:0]))) begin
      return REF_NAN;
    end
    if (ref_is_inf(a[30:0]) || ref_is_inf(b[30:0])) begin
      return {sign, 8'hFF, 23'h0};
    end
    if (ref_is_zero(a[30:23]) || ref_is_zero(b[30:23])) begin
      return {sign, 31'h0};
    end

    product = ref_wide_t'(ref_significand(a[22:0])) * ref_wide_t'(ref_significand(b[22:0]));
    return ref_round(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  function automatic logic [31:0] ref_add(input logic [31:0] a, input logic [31:0] b);
    ref_wide_t a_scaled;
    ref_wide_t b_scaled;

    if (ref_is_nan(a[30:0]) || ref_is_nan(b[30:0])) begin
      return REF_NAN;
    end
    if (ref_is_inf(a[30:0]) && ref_is_inf(b[30:0]) && a[31] != b[31]) begin
      return REF_NAN;
    end
    if (ref_is_inf(a[30:0])) begin
      return a;
    end
    if (ref_is_inf(b[30:0])) begin
      return b;
    end
    if (ref_is_zero(a[30:23]) && ref_is_zero(b[30:23])) begin
      return {a[31] & b[31], 31'h0};
    end
    if (ref_is_zero(a[30:23])) begin
      return b;
    end
    if (ref_is_zero(b[30:23])) begin
      return a;
    end

    // exact sum in units of 2^-149
    a_scaled = ref_wide_t'(ref_significand(a[22:0])) << (int'(a[30:23]) - 1);
    b_scaled = ref_wide_t'(ref_significand(b[22:0])) << (int'(b[30:23]) - 1);
    if (a[31] == b[31]) begin
      return ref_round(a[31], a_scaled + b_scaled, -149);
    end
    if (a_scaled == b_scaled) begin
      return 32'h0;
    end
    if (a_scaled > b_scaled) begin
      return ref_round(a[31], a_scaled - b_scaled, -149);
    end
    return ref_round(b[31], b_scaled - a_scaled, -149);
  endfunction

  function automatic logic [31:0] ref_recip(input logic [31:0] a);
    logic [63:0] dividend;
    logic [63:0] quotient;
    logic [63:0] remainder;

    if (ref_is_nan(a[30:0])) begin
      return REF_NAN;
    end
    if (ref_is_inf(a[30:0])) begin
      return {a[31], 31'h0};
    end
    if (ref_is_zero(a[30:23])) begin
      return {a[31], 8'hFF, 23'h0};
    end

    // 27 quotient bits and a sticky bit are enough for a correct rounding to 24
    dividend = 64'h1 << 50;
    quotient = dividend / 64'(ref_significand(a[22:0]));
    remainder = dividend % 64'(ref_significand(a[22:0]));
    return ref_round(a[31], ref_wide_t'({quotient, remainder != 64'h0}), 99 - int'(a[30:23]));
  endfunction

  // evaluation point
  function automatic logic [2:0] ref_point_code(input logic [1:0] location, input logic [1:0] sample,
                                                input logic [3:0] pixel_coverage, input logic [3:0] sample_mask);
    logic [3:0] covered;

    covered = pixel_coverage & sample_mask;
    case (location)
      2'd1: begin
        if (covered == 4'h0 || covered == 4'hF) begin
          return 3'b100;
        end
        for (int s = 0; s < 4; s++) begin
          if (covered[s]) begin
            return {1'b0, 2'(s)};
          end
        end
        return 3'b100;
      end
      2'd2: return {1'b0, sample};
      default: return 3'b100;
    endcase
  endfunction

  // sample offsets in sixteenths of a pixel
  function automatic int ref_sample_dx(input logic [2:0] code);
    if (code[2]) begin
      return 0;
    end
    case (code[1:0])
      2'd0: return -2;
      2'd1: return 6;
      2'd2: return -6;
      default: return 2;
    endcase
  endfunction

  function automatic int ref_sample_dy(input logic [2:0] code);
    if (code[2]) begin
      return 0;
    end
    case (code[1:0])
      2'd0: return -6;
      2'd1: return -2;
      2'd2: return 2;
      default: return 6;
    endcase
  endfunction

  // positive whole number of sixteenths, below 2^24, to binary32
  function automatic logic [31:0] ref_sixteenths(input int value);
    return ref_round(1'b0, ref_wide_t'(value), -4);
  endfunction

  // pixel 0 top left, 1 top right, 2 bottom left, 3 bottom right
  function automatic logic [31:0] ref_point_x(input logic [10:0] quad_x, input logic [1:0] pixel, input logic [2:0] code);
    return ref_sixteenths(32 * int'(quad_x) + 16 * (int'(pixel) % 2) + 8 + ref_sample_dx(code));
  endfunction

  function automatic logic [31:0] ref_point_y(input logic [10:0] quad_y, input logic [1:0] pixel, input logic [2:0] code);
    return ref_sixteenths(32 * int'(quad_y) + 16 * (int'(pixel) / 2) + 8 + ref_sample_dy(code));
  endfunction

  // interpolation
  function automatic logic [31:0] ref_plane(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                            input logic [31:0] x, input logic [31:0] y);
    return ref_add(ref_add(ref_mul(a, x), ref_mul(b, y)), c);
  endfunction

  function automatic logic [31:0] ref_w(input logic [31:0] aq, input logic [31:0] bq, input logic [31:0] cq,
                                        input logic [31:0] x, input logic [31:0] y);
    return ref_recip(ref_plane(aq, bq, cq, x, y));
  endfunction

  function automatic logic [31:0] ref_component(input logic [1:0] mode, input logic [31:0] a, input logic [31:0] b,
                                                input logic [31:0] c, input logic [31:0] x, input logic [31:0] y,
                                                input logic [31:0] w);
    case (mode)
      2'd0: return ref_mul(ref_plane(a, b, c, x, y), w);
      2'd1: return ref_plane(a, b, c, x, y);
      default: return c;
    endcase
  endfunction

  // bank arbiter
  function automatic void ref_arb_reset(output ref_arb_state_t state);
    state = '0;
  endfunction

  // bank_block[b] is set while a setup write to bank b is in its fifth cycle of waiting or
  // later. With starvation priority the model keeps the write that a starved read put off
  // and blocks the bank for it in the next cycle, whatever bank_block says then. In the
  // metal revision merge_disable is the arbiter's synchronized CTRL bit of this cycle.
  function automatic void ref_arb_step(inout ref_arb_state_t state, input logic [3:0] req_valid,
                                       input logic [3:0][7:0] req_addr, input logic [3:0] bank_block,
`ifdef VIU_MERGE_DISABLE
                                       output logic [3:0] grant, input logic merge_disable = 1'b0);
`else
                                       output logic [3:0] grant);
`endif
    ref_arb_state_t next;
    int winner;
    int cluster;
    logic blocked;
`ifdef VIU_STARVATION
    int starved;
`endif

    grant = '0;
    next = state;
    for (int bank = 0; bank < 4; bank++) begin
      blocked = bank_block[bank];
      winner = -1;
      for (int offset = 0; offset < 4; offset++) begin
        cluster = (int'(state.ptr[bank]) + offset) % 4;
        if (winner < 0 && req_valid[cluster] && int'(req_addr[cluster][3:2]) == bank) begin
          winner = cluster;
        end
      end

`ifdef VIU_STARVATION
      // starved clusters first, in the same order
      starved = -1;
      for (int offset = 0; offset < 4; offset++) begin
        cluster = (int'(state.ptr[bank]) + offset) % 4;
        if (starved < 0 && req_valid[cluster] && int'(req_addr[cluster][3:2]) == bank
            && state.refused[cluster] == 2'd3) begin
          starved = cluster;
        end
      end
      if (starved >= 0) begin
        winner = starved;
      end

      // write in its fifth or sixth cycle
      next.write_due[bank] = 1'b0;
      if (state.write_due[bank]) begin
        blocked = 1'b1;
      end else if (blocked && starved >= 0) begin
        blocked = 1'b0;
        next.write_due[bank] = 1'b1;
      end
`endif

      if (winner >= 0 && !blocked) begin
        for (int i = 0; i < 4; i++) begin
          if (req_valid[i] && req_addr[i] == req_addr[winner]) begin
            grant[i] = 1'b1;
          end
        end
`ifdef VIU_MERGE_DISABLE
        // without the merge the winner alone is granted at this bank
        if (merge_disable) begin
          for (int i = 0; i < 4; i++) begin
            if (i != winner && int'(req_addr[i][3:2]) == bank) begin
              grant[i] = 1'b0;
            end
          end
        end
`endif
        next.ptr[bank] = 2'(winner + 1);
      end
    end

`ifdef VIU_STARVATION
    // refusal counters
    for (int i = 0; i < 4; i++) begin
      if (!req_valid[i] || grant[i]) begin
        next.refused[i] = 2'd0;
      end else if (state.refused[i] != 2'd3) begin
        next.refused[i] = state.refused[i] + 2'd1;
      end
    end
`endif

    state = next;
  endfunction

endpackage
