`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECK_FROM = 8;
  localparam int FABRIC_CHECK_FROM = 2;
  localparam int PRIMITIVES = 24;
  localparam int MAX_CYCLES = 6000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         quad_valid = 1'bx;
  wire          quad_ready;
  logic [63:0]  quad_data = 'x;
  logic         setup_valid = 1'bx;
  wire          setup_ready;
  logic [127:0] setup_data = 'x;
  wire          setup_free_valid;
  wire  [5:0]   setup_free_id;

  logic         rf0_ready = 1'bx;
  logic         rf1_ready = 1'bx;
  logic         rf2_ready = 1'bx;
  logic         rf3_ready = 1'bx;
  wire          rf0_valid, rf1_valid, rf2_valid, rf3_valid;
  wire          rf0_last, rf1_last, rf2_last, rf3_last;
  wire  [127:0] rf0_data, rf1_data, rf2_data, rf3_data;
  wire  [7:0]   rf0_tag, rf1_tag, rf2_tag, rf3_tag;
  wire  [1:0]   rf0_pixel, rf1_pixel, rf2_pixel, rf3_pixel;
  wire  [1:0]   rf0_attr, rf1_attr, rf2_attr, rf3_attr;

  logic         hsel = 1'bx;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 'x;
  logic         hwrite = 1'bx;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  wire          hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;

  // scan stays off, so its data inputs may float
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 'x;
  wire  [11:0]  scan_out;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // one slave on the bus
  assign hready = hreadyout;

  viu_top dut (.*);

  // control outputs, checked at each falling edge of their clock
  int core_cycle = 0;
  int fabric_cycle = 0;
  logic [10:0] core_controls;
  logic [1:0] fabric_controls;
  string core_names [11] = '{"quad_ready", "setup_ready", "setup_free_valid", "rf0_valid", "rf1_valid",
    "rf2_valid", "rf3_valid", "rf0_last", "rf1_last", "rf2_last", "rf3_last"};
  string fabric_names [2] = '{"hreadyout", "hresp"};
  int unknown_cycles [11];
  int first_unknown [11];
  int last_unknown_before [11];
  int fabric_unknown_cycles [2];
  int fabric_first_unknown [2];

  assign core_controls = {rf3_last, rf2_last, rf1_last, rf0_last, rf3_valid, rf2_valid, rf1_valid, rf0_valid,
    setup_free_valid, setup_ready, quad_ready};
  assign fabric_controls = {hresp, hreadyout};

  initial begin
    foreach (unknown_cycles[i]) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
      last_unknown_before[i] = -1;
    end
    foreach (fabric_unknown_cycles[i]) begin
      fabric_unknown_cycles[i] = 0;
      fabric_first_unknown[i] = -1;
    end
  end

  always @(negedge clk) begin
    core_cycle <= core_cycle + 1;
    for (int i = 0; i < 11; i++) begin
      if ($isunknown(core_controls[i])) begin
        if (core_cycle < CHECK_FROM) begin
          last_unknown_before[i] = core_cycle;
        end else begin
          unknown_cycles[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = core_cycle;
          end
        end
      end
    end
  end

  always @(negedge hclk) begin
    fabric_cycle <= fabric_cycle + 1;
    for (int i = 0; i < 2; i++) begin
      if ($isunknown(fabric_controls[i]) && fabric_cycle >= FABRIC_CHECK_FROM) begin
        fabric_unknown_cycles[i]++;
        if (fabric_first_unknown[i] < 0) begin
          fabric_first_unknown[i] = fabric_cycle;
        end
      end
    end
  end

  // resets, held from time 0 with every register and input unknown
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  end

  // traffic counts
  int setup_beats = 0;
  int quads_sent = 0;
  int expected_beats = 0;
  int beats = 0;
  int releases = 0;
  int ahb_transfers = 0;
  int ahb_errors = 0;
  bit traffic_done = 1'b0;
  bit ahb_done = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      rf0_ready = $urandom_range(3) != 0;
      rf1_ready = $urandom_range(3) != 0;
      rf2_ready = $urandom_range(1) != 0;
      rf3_ready = $urandom_range(7) != 0;
      beats += (rf0_valid & rf0_ready) + (rf1_valid & rf1_ready) + (rf2_valid & rf2_ready) + (rf3_valid & rf3_ready);
      releases += setup_free_valid === 1'b1;
    end
  end

  // a beat is taken at the rising edge after a falling edge that saw ready
  task automatic send_setup(input logic [127:0] beat);
    logic ready_seen;
    setup_valid = 1'b1;
    setup_data = beat;
    do begin
      ready_seen = setup_ready;
      @(negedge clk);
    end while (ready_seen !== 1'b1);
    setup_valid = 1'b0;
    setup_data = 'x;
    setup_beats++;
  endtask

  task automatic send_quad(input logic [63:0] word);
    logic ready_seen;
    quad_valid = 1'b1;
    quad_data = word;
    do begin
      ready_seen = quad_ready;
      @(negedge clk);
    end while (ready_seen !== 1'b1);
    quad_valid = 1'b0;
    quad_data = 'x;
    quads_sent++;
  endtask

  function automatic logic [31:0] coefficient();
    // moderate exponents, so that most results are normal numbers
    return {1'($urandom), 8'(120 + $urandom_range(15)), 23'($urandom)};
  endfunction

  // primitives of one to four attributes, each followed by its quads
  initial begin
    wait (rst_n === 1'b1);
    quad_valid = 1'b0;
    setup_valid = 1'b0;
    repeat (4) @(negedge clk);
    for (int id = 0; id < PRIMITIVES; id++) begin
      int attrs;
      int quads;
      logic [127:0] header;
      attrs = $urandom_range(3) + 1;
      quads = $urandom_range(3) + 1;
      header = '0;
      header[31:0] = coefficient();
      header[63:32] = coefficient();
      header[95:64] = {1'b0, 8'd127, 23'($urandom)};
      header[101:96] = 6'(id);
      header[103:102] = 2'(attrs - 1);
      header[111:104] = 8'($urandom);
      header[113:112] = 2'($urandom);
      send_setup(header);
      for (int k = 0; k < 3 * attrs; k++) begin
        send_setup({coefficient(), coefficient(), coefficient(), coefficient()});
        repeat ($urandom_range(1)) @(negedge clk);
      end
      for (int q = 0; q < quads; q++) begin
        logic [63:0] word;
        word = '0;
        word[5:0] = 6'(id);
        word[16:6] = 11'($urandom_range(200));
        word[27:17] = 11'($urandom_range(200));
        word[43:28] = $urandom_range(7) == 0 ? 16'h0 : 16'($urandom);
        word[47:44] = 4'($urandom);
        word[49:48] = 2'($urandom_range(2));
        word[51:50] = 2'($urandom);
        word[53:52] = 2'(attrs - 1);
        word[61:54] = 8'(quads_sent);
        word[62] = q == quads - 1;
        if (word[43:28] != 16'h0) begin
          expected_beats += 4 * attrs;
        end
        send_quad(word);
        repeat ($urandom_range(2)) @(negedge clk);
      end
    end
    traffic_done = 1'b1;
  end

  // AHB-Lite transfers: address phase, then data phase, each held until hreadyout
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic ready_seen;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    do begin
      ready_seen = hreadyout;
      @(negedge hclk);
    end while (ready_seen !== 1'b1);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = write ? data : 'x;
    do begin
      ready_seen = hreadyout;
      ahb_errors += hresp === 1'b1;
      @(negedge hclk);
    end while (ready_seen !== 1'b1);
    hwdata = 'x;
    ahb_transfers++;
  endtask

  initial begin
    wait (hresetn === 1'b1);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    ahb_transfer(1'b0, 12'h008, 'x);
    ahb_transfer(1'b1, 12'h004, 32'h1);
    ahb_transfer(1'b0, 12'h000, 'x);
    ahb_transfer(1'b1, 12'h00C, 32'h1234_5678);
    ahb_transfer(1'b0, 12'h00C, 'x);
    repeat (40) @(negedge hclk);
    ahb_transfer(1'b0, 12'h010, 'x);
    ahb_transfer(1'b0, 12'h018, 'x);
    repeat (100) @(negedge hclk);
    ahb_transfer(1'b0, 12'h014, 'x);
    ahb_transfer(1'b1, 12'h014, 32'hFFFF_FFFF);
    ahb_transfer(1'b0, 12'h024, 'x);
    ahb_transfer(1'b0, 12'h040, 'x);
    ahb_done = 1'b1;
  end

  // end of the run and the report
  initial begin
    int passed;
    int failed;
    // a run that stalls ends at MAX_CYCLES and fails on its traffic
    while (!(traffic_done && ahb_done && beats >= expected_beats && releases >= PRIMITIVES) && core_cycle < MAX_CYCLES) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    passed = 0;
    failed = 0;
    for (int i = 0; i < 11; i++) begin
      if (unknown_cycles[i] == 0) begin
        passed++;
        $display("PASS %s: 0 or 1 in clk cycles %0d to %0d, rst_n low in cycles 0 to %0d, last unknown in cycle %0d",
          core_names[i], CHECK_FROM, core_cycle - 1, RESET_CYCLES - 1, last_unknown_before[i]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d clk cycles from cycle %0d on, first in cycle %0d, rst_n low in cycles 0 to %0d",
          core_names[i], unknown_cycles[i], CHECK_FROM, first_unknown[i], RESET_CYCLES - 1);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (fabric_unknown_cycles[i] == 0) begin
        passed++;
        $display("PASS %s: 0 or 1 in hclk cycles %0d to %0d, hresetn low in cycles 0 to %0d", fabric_names[i],
          FABRIC_CHECK_FROM, fabric_cycle - 1, FABRIC_RESET_CYCLES - 1);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d hclk cycles from cycle %0d on, first in cycle %0d", fabric_names[i],
          fabric_unknown_cycles[i], FABRIC_CHECK_FROM, fabric_first_unknown[i]);
      end
    end
    if (beats == expected_beats && releases == PRIMITIVES && ahb_done) begin
      passed++;
      $display("PASS traffic: %0d primitives in %0d setup beats, all released, %0d quads, %0d result beats, %0d AHB transfers (%0d ERROR responses)",
        PRIMITIVES, setup_beats, quads_sent, beats, ahb_transfers, ahb_errors);
    end else begin
      failed++;
      $display("FAIL traffic: %0d of %0d primitives released, %0d of %0d result beats, %0d AHB transfers after %0d cycles",
        releases, PRIMITIVES, beats, expected_beats, ahb_transfers, core_cycle);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("control outputs unknown or traffic incomplete");
    end
    $finish;
  end

endmodule
