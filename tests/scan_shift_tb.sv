`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = 20000;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // shift clock of 100 MHz on both clocks
  always #5 clk = ~clk;

  // Only the clocks and scan ports are driven. Every other input floats, so a
  // flop that takes its functional input instead of the chain shifts an X.
`ifdef SCAN_TOP
  viu_top dut (
    .clk      (clk),
    .hclk     (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  viu_cluster dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_bits = 128;
  logic pattern [CHAINS][];
  logic observed [CHAINS][];
  int shifts;
  int passed;
  int failed;

  initial begin
    // chain table from the netlist trace
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "FAIL chain table: +chains gives %0d, the testbench has %0d", chains, CHAINS);
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "FAIL chain table: no usable +length%0d", c);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        $fatal(1, "FAIL chain table: no +invert%0d", c);
      end
      invert[c] = value[0];
      shifts = length[c] + pattern_bits > shifts ? length[c] + pattern_bits : shifts;
    end

    // random pattern in, X behind it
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[pattern_bits];
      observed[c] = new[shifts + 1];
      for (int i = 0; i < pattern_bits; i++) begin
        pattern[c][i] = 1'($urandom);
      end
    end
    for (int shift = 0; shift < shifts; shift++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = shift < pattern_bits ? pattern[c][shift] : 1'bx;
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][shift + 1] = scan_out[c];
      end
    end

    // After n shifts a chain of L flops shows bit n - L of the pattern, through
    // L QN outputs and whatever inverters repair put on the chain.
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int arrival;
      int wrong;
      arrival = -1;
      for (int n = 1; n <= shifts && arrival < 0; n++) begin
        if (!$isunknown(observed[c][n])) begin
          arrival = n;
        end
      end
      wrong = -1;
      for (int i = 0; i < pattern_bits && wrong < 0; i++) begin
        if (observed[c][length[c] + i] !== (pattern[c][i] ^ invert[c])) begin
          wrong = i;
        end
      end
      if (arrival == length[c] && wrong < 0) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0d bits arrived after %0d shifts, %s", c, length[c], pattern_bits,
          arrival, invert[c] ? "inverted" : "true");
      end else begin
        failed++;
        if (arrival < 0) begin
          $display("FAIL chain %0d: %0d flops, scan_out stayed unknown for %0d shifts", c, length[c], shifts);
        end else if (wrong >= 0) begin
          $display("FAIL chain %0d: %0d flops, first known after %0d shifts, bit %0d reads %b for %b", c, length[c],
            arrival, wrong, observed[c][length[c] + wrong], pattern[c][wrong] ^ invert[c]);
        end else begin
          $display("FAIL chain %0d: %0d flops, first known after %0d shifts", c, length[c], arrival);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
