module arb_metal_tb;
  import viu_ref_pkg::*;

  localparam int CYCLES = 40000;
  localparam int RESET_AT = 20000;

  logic clk;
  logic rst_n;
  logic [3:0] req_valid;
  logic [3:0][7:0] req_addr;
  logic [3:0] bank_block;
  logic merge_disable;
  logic model_disable;
  logic [3:0] req_grant;
  logic [3:0] read_valid;
  logic [3:0][5:0] read_word;
  logic [3:0][3:0] read_clusters;

  viu_bank_arbiter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .bank_block    (bank_block),
    .merge_disable (merge_disable),
    .req_grant     (req_grant),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .read_clusters (read_clusters)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int passed;
  int failed;
  logic [31:0] seed;

  // xorshift, so that every simulator draws the same sequence
  function automatic logic [31:0] draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic logic chance(input int percent);
    return int'(draw() % 100) < percent;
  endfunction

  // A few addresses per bank make collisions and merges frequent, and a
  // share of fully random addresses reaches every word.
  function automatic logic [7:0] pick_address(input int phase);
    logic [7:0] address;

    address = 8'(draw());
    if (phase == 0 || chance(70)) begin
      address[7:4] = 4'(draw() % 2);
      address[1:0] = 2'(draw() % 2);
    end
    return address;
  endfunction

  function automatic void check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0t %s: got %h, expected %h", $time / 10, what, got, expected);
      end
    end
  endfunction

  // coverage
  int merges;
  int collisions;
  int blocked_refusals;
  int resets;
  int disabled_cycles;
  int merges_disabled;
  int merge_refusals;
  int force_merge;
  bit ignore_disable;
  int bank_wins [4][4];

  ref_arb_state_t state;
  logic [3:0] expected;
  logic [3:0] held;
  logic [3:0] in_bank;
  logic [3:0] granted_in_bank;
  int percent_valid;
  int percent_block;

  initial begin
    passed = 0;
    failed = 0;
    merges = 0;
    collisions = 0;
    blocked_refusals = 0;
    resets = 0;
    foreach (bank_wins[b, c]) begin
      bank_wins[b][c] = 0;
    end
    disabled_cycles = 0; merges_disabled = 0; merge_refusals = 0;
    if (!$value$plusargs("force=%d", force_merge)) force_merge = -1;
    ignore_disable = $test$plusargs("model_ignores_disable");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd2463534242;
    end

    rst_n = 1'b0;
    req_valid = '0;
    req_addr = '0;
    bank_block = '0;
    merge_disable = 1'b0;
    held = '0;
    ref_arb_reset(state);
    repeat (3) @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // reset in mid-traffic, requests again in the first cycle after it
      if (cycle == RESET_AT) begin
        rst_n = 1'b0;
        req_valid = '0;
        held = '0;
        resets++;
        repeat (3) @(posedge clk);
        ref_arb_reset(state);
        @(negedge clk);
      end
      rst_n = 1'b1;

      // load changes every 2,000 cycles
      percent_valid = 40 + 15 * ((cycle / 2000) % 4);
      percent_block = (cycle / 2000) % 3 == 0 ? 0 : 5 * ((cycle / 2000) % 3);

      // a refused request is held unchanged
      for (int c = 0; c < 4; c++) begin
        if (!held[c]) begin
          req_valid[c] = chance(percent_valid);
          req_addr[c] = pick_address((cycle / 1000) % 2);
        end
      end
      for (int b = 0; b < 4; b++) begin
        bank_block[b] = chance(percent_block);
      end
      if (force_merge >= 0) merge_disable = 1'(force_merge);
      else if (chance(3)) merge_disable = !merge_disable;
      if (merge_disable) disabled_cycles++;
      #1;

      // grants against the model, which the failing variant keeps merging
      model_disable = ignore_disable ? 1'b0 : merge_disable;
      ref_arb_step(state, req_valid, req_addr, bank_block, expected, model_disable);
      check($sformatf("grant valid %b addr %h block %b", req_valid, req_addr, bank_block),
            {28'h0, req_grant}, {28'h0, expected});

      // bank reads follow the grants
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          in_bank[c] = req_valid[c] && int'(req_addr[c][3:2]) == b;
        end
        granted_in_bank = expected & in_bank;
        check($sformatf("read clusters bank %0d", b), {28'h0, read_clusters[b]}, {28'h0, granted_in_bank});
        check($sformatf("read valid bank %0d", b), {31'h0, read_valid[b]}, {31'h0, granted_in_bank != 4'h0});
        for (int c = 0; c < 4; c++) begin
          if (granted_in_bank[c]) begin
            check($sformatf("read word bank %0d", b), {26'h0, read_word[b]},
                  {26'h0, req_addr[c][7:4], req_addr[c][1:0]});
          end
        end

        if ($countones(granted_in_bank) > 1) begin
          merges++;
          if (merge_disable) merges_disabled++;
        end
        if (merge_disable && $countones(in_bank & expected) == 1) for (int c = 0; c < 4; c++) for (int o = 0; o < 4; o++) if (c != o && in_bank[c] && in_bank[o] && req_addr[c] == req_addr[o] && (expected[c] || expected[o])) merge_refusals++;
        for (int c = 0; c < 4; c++) begin
          for (int o = c + 1; o < 4; o++) begin
            if (in_bank[c] && in_bank[o] && req_addr[c] != req_addr[o]) begin
              collisions++;
            end
          end
        end
        if (bank_block[b] && in_bank != 4'h0) begin
          blocked_refusals++;
        end
        if (granted_in_bank != 4'h0) begin
          bank_wins[b][(int'(state.ptr[b]) + 3) % 4]++;
        end
      end

      // clusters react to the grant they see, so a mismatch cannot break the hold rule
      held = req_valid & ~req_grant;
    end

    // every bank must have been won by every cluster
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        check($sformatf("bank %0d won by cluster %0d", b, c), {31'h0, bank_wins[b][c] > 0}, 32'h1);
      end
    end
    check("merges seen", {31'h0, merges > 0}, 32'h1);
    check("collisions seen", {31'h0, collisions > 0}, 32'h1);
    check("blocked requests seen", {31'h0, blocked_refusals > 0}, 32'h1);
    $display("%0d cycles, %0d merged reads, %0d bank collisions, %0d blocked banks with requests, %0d resets",
             CYCLES, merges, collisions, blocked_refusals, resets);

    $display("merge_disable set in %0d cycles, merged reads then %0d, refused merge candidates %0d", disabled_cycles, merges_disabled, merge_refusals);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "arbiter check failed");
    end
    $finish;
  end

endmodule
