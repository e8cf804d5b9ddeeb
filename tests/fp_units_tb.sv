module fp_units_tb;

  localparam int MAX_VECTORS = 65536;

  logic        clk;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic [31:0] recip_a = '0;
  logic [31:0] mul_y;
  logic [31:0] add_y;
  logic [31:0] recip_y;

  viu_fp_mul u_mul (
    .clk (clk),
    .a   (mul_a),
    .b   (mul_b),
    .y   (mul_y)
  );

  viu_fp_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .y   (add_y)
  );

  viu_fp_recip u_recip (
    .clk (clk),
    .a   (recip_a),
    .y   (recip_y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  int          passed;
  int          failed;
  string       cases;
  logic [31:0] vector_a [MAX_VECTORS];
  logic [31:0] vector_b [MAX_VECTORS];
  logic [31:0] vector_y [MAX_VECTORS];

  // vector file
  function automatic int load(input string name, input int operands);
    int    handle;
    int    count;
    int    fields;
    string line;

    handle = $fopen({cases, "/", name}, "r");
    if (handle == 0) begin
      failed++;
      $display("FAIL %s: cannot open", name);
      return 0;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if (count == MAX_VECTORS) begin
        failed++;
        $display("FAIL %s: more than %0d vectors", name, MAX_VECTORS);
        break;
      end
      vector_b[count] = '0;
      if (operands == 2) begin
        fields = $sscanf(line, "%h %h %h", vector_a[count], vector_b[count], vector_y[count]);
      end else begin
        fields = $sscanf(line, "%h %h", vector_a[count], vector_y[count]);
      end
      if (fields != operands + 1) begin
        failed++;
        $display("FAIL %s: bad line: %s", name, line);
        continue;
      end
      count++;
    end
    $fclose(handle);
    if (count == 0) begin
      failed++;
      $display("FAIL %s: no vectors", name);
    end
    return count;
  endfunction

  // one vector a cycle, result checked after the unit's latency
  task automatic run(input string unit, input int count, input int latency);
    logic [31:0] got;
    int          index;

    for (int cycle = 0; cycle < count + latency; cycle++) begin
      @(negedge clk);
      index = cycle - latency;
      if (index >= 0) begin
        case (unit)
          "mul": got = mul_y;
          "add": got = add_y;
          default: got = recip_y;
        endcase
        if (got === vector_y[index]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL %s %08h %08h: got %08h, expected %08h", unit, vector_a[index],
                     vector_b[index], got, vector_y[index]);
          end
        end
      end
      if (cycle < count) begin
        case (unit)
          "mul": begin
            mul_a = vector_a[cycle];
            mul_b = vector_b[cycle];
          end
          "add": begin
            add_a = vector_a[cycle];
            add_b = vector_b[cycle];
          end
          default: recip_a = vector_a[cycle];
        endcase
      end
    end
    $display("%s: %0d vectors", unit, count);
  endtask

  initial begin
    int count;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end

    count = load("fp_mul.txt", 2);
    run("mul", count, viu_pkg::FP_MUL_LATENCY);
    count = load("fp_add.txt", 2);
    run("add", count, viu_pkg::FP_ADD_LATENCY);
    count = load("fp_recip.txt", 1);
    run("recip", count, viu_pkg::FP_RECIP_LATENCY);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "floating-point unit mismatches");
    end
    $finish;
  end

endmodule
