module fp_model_tb;
  import viu_ref_pkg::*;

  int passed;
  int failed;
  string cases;

  function automatic void check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: got %08h, expected %08h", what, got, expected);
      end
    end
  endfunction

  // A file that is missing, empty or malformed counts as a failure.
  function automatic void fail_file(input string path, input string reason);
    failed++;
    $display("FAIL %s: %s", path, reason);
  endfunction

  function automatic int open_cases(input string name);
    int handle;

    handle = $fopen({cases, "/", name}, "r");
    if (handle == 0) begin
      fail_file(name, "cannot open");
    end
    return handle;
  endfunction

  function automatic logic comment_line(input string line);
    return line.len() < 2 || line[0] == "#";
  endfunction

  // vector files
  task automatic run_binary(input string name);
    int handle;
    int count;
    int fields;
    int failed_at_start;
    string line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;

    failed_at_start = failed;
    handle = open_cases(name);
    if (handle == 0) begin
      return;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (comment_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h", a, b, expected);
      if (fields != 3) begin
        fail_file(name, {"bad line: ", line});
        continue;
      end
      count++;
      if (name == "fp_mul.txt") begin
        check($sformatf("mul %08h %08h", a, b), ref_mul(a, b), expected);
      end else begin
        check($sformatf("add %08h %08h", a, b), ref_add(a, b), expected);
      end
    end
    $fclose(handle);
    if (count == 0) begin
      fail_file(name, "no vectors");
    end
    $display("%s: %0d vectors, %0d failed", name, count, failed - failed_at_start);
  endtask

  task automatic run_recip_file();
    int handle;
    int count;
    int failed_at_start;
    string line;
    logic [31:0] a;
    logic [31:0] expected;

    failed_at_start = failed;
    handle = open_cases("fp_recip.txt");
    if (handle == 0) begin
      return;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (comment_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h", a, expected) != 2) begin
        fail_file("fp_recip.txt", {"bad line: ", line});
        continue;
      end
      count++;
      check($sformatf("recip %08h", a), ref_recip(a), expected);
    end
    $fclose(handle);
    if (count == 0) begin
      fail_file("fp_recip.txt", "no vectors");
    end
    $display("fp_recip.txt: %0d vectors, %0d failed", count, failed - failed_at_start);
  endtask

  task automatic run_interp();
    int handle;
    int count;
    int failed_at_start;
    string line;
    logic [1:0] mode;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] w;
    logic [31:0] expected;

    failed_at_start = failed;
    handle = open_cases("interp.txt");
    if (handle == 0) begin
      return;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (comment_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h", mode, a, b, c, x, y, w, expected) != 8) begin
        fail_file("interp.txt", {"bad line: ", line});
        continue;
      end
      count++;
      check($sformatf("component %0d %08h %08h %08h %08h %08h %08h", mode, a, b, c, x, y, w),
            ref_component(mode, a, b, c, x, y, w), expected);
    end
    $fclose(handle);
    if (count == 0) begin
      fail_file("interp.txt", "no vectors");
    end
    $display("interp.txt: %0d vectors, %0d failed", count, failed - failed_at_start);

    failed_at_start = failed;
    handle = open_cases("interp_w.txt");
    if (handle == 0) begin
      return;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (comment_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h", a, b, c, x, y, expected) != 6) begin
        fail_file("interp_w.txt", {"bad line: ", line});
        continue;
      end
      count++;
      check($sformatf("w %08h %08h %08h %08h %08h", a, b, c, x, y), ref_w(a, b, c, x, y), expected);
    end
    $fclose(handle);
    if (count == 0) begin
      fail_file("interp_w.txt", "no vectors");
    end
    $display("interp_w.txt: %0d vectors, %0d failed", count, failed - failed_at_start);
  endtask

  // Every significand of one binade, checked against the quotient 2^47 / m
  // rounded half to even, which needs no shared code with the model.
  task automatic run_recip_sweep(input logic [7:0] exponent);
    logic [63:0] significand;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [31:0] a;
    logic [31:0] expected;
    logic [31:0] got;
    logic sign;
    int failed_at_start;

    failed_at_start = failed;
    for (int fraction = 0; fraction < (1 << 23); fraction++) begin
      sign = fraction[0] ^ fraction[11];
      a = {sign, exponent, 23'(fraction)};
      significand = 64'(fraction) | (64'h1 << 23);
      if (fraction == 0) begin
        expected = {sign, 8'(254 - int'(exponent)), 23'h0};
      end else begin
        quotient = (64'h1 << 47) / significand;
        remainder = (64'h1 << 47) % significand;
        if (2 * remainder > significand || (2 * remainder == significand && quotient[0])) begin
          quotient++;
        end
        expected = {sign, 8'(253 - int'(exponent)), quotient[22:0]};
      end
      got = ref_recip(a);
      if (got === expected) begin
        passed++;
      end else begin
        check($sformatf("recip sweep %08h", a), got, expected);
      end
    end
    $display("reciprocal sweep, exponent field %0d: %0d significands, %0d failed", exponent, 1 << 23,
             failed - failed_at_start);
  endtask

  // evaluation points
  function automatic logic [2:0] expected_code(input int location, input logic [1:0] sample, input logic [3:0] covered);
    if (location == 2) begin
      return {1'b0, sample};
    end
    if (location != 1 || covered == 4'h0 || covered == 4'hF) begin
      return 3'd4;
    end
    casez (covered)
      4'b???1: return 3'd0;
      4'b??10: return 3'd1;
      4'b?100: return 3'd2;
      default: return 3'd3;
    endcase
  endfunction

  // exact conversion of a point coordinate through double precision
  function automatic logic [31:0] single_bits(input real value);
    logic [63:0] double_bits;

    // a coordinate that needs more than 24 bits fails the compare
    double_bits = $realtobits(value);
    if (double_bits[28:0] != 29'h0) begin
      return 32'hxxxx_xxxx;
    end
    return {double_bits[63], 8'(int'(double_bits[62:52]) - 1023 + 127), double_bits[51:29]};
  endfunction

  function automatic real expected_coordinate(input int quad, input int half, input logic [2:0] code, input logic y_axis);
    real offset [4][2];

    offset[0] = '{-0.125, -0.375};
    offset[1] = '{0.375, -0.125};
    offset[2] = '{-0.375, 0.125};
    offset[3] = '{0.125, 0.375};
    return 2.0 * quad + half + 0.5 + (code[2] ? 0.0 : offset[code[1:0]][y_axis]);
  endfunction

  task automatic run_points();
    int quads [];
    logic [1:0] location;
    logic [1:0] sample;
    logic [3:0] coverage;
    logic [3:0] mask;
    logic [2:0] code;
    int failed_at_start;

    failed_at_start = failed;
    quads = '{0, 1, 2, 1023, 1500, 2047};
    for (int index = 0; index < 4096; index++) begin
      {location, sample, coverage, mask} = 12'(index);
      code = ref_point_code(location, sample, coverage, mask);
      check($sformatf("point code location %0d sample %0d coverage %h mask %h", location, sample, coverage, mask),
            {29'h0, code}, {29'h0, expected_code(int'(location), sample, coverage & mask)});

      foreach (quads[i]) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          check($sformatf("point x quad %0d pixel %0d code %0d", quads[i], pixel, code),
                ref_point_x(11'(quads[i]), 2'(pixel), code),
                single_bits(expected_coordinate(quads[i], pixel % 2, code, 1'b0)));
          check($sformatf("point y quad %0d pixel %0d code %0d", quads[i], pixel, code),
                ref_point_y(11'(quads[i]), 2'(pixel), code),
                single_bits(expected_coordinate(quads[i], pixel / 2, code, 1'b1)));
        end
      end
    end
    $display("points: %0d failed", failed - failed_at_start);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end

    run_binary("fp_mul.txt");
    run_binary("fp_add.txt");
    run_recip_file();
    run_interp();
    run_points();
    run_recip_sweep(8'd127);
    run_recip_sweep(8'd252);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reference model check failed");
    end
    $finish;
  end

endmodule
