--- a/rtl/viu_bank_arbiter.sv
+++ b/rtl/viu_bank_arbiter.sv
@@ -6,6 +6,7 @@
   input  logic [3:0]      req_valid,
   input  logic [3:0][7:0] req_addr,
   input  logic [3:0]      bank_block,
+  input  logic [3:0]      bank_due,
   output logic [3:0]      req_grant,
   output logic [3:0]      read_valid,
   output logic [3:0][5:0] read_word,
@@ -14,9 +15,16 @@
 
   // index order: bank, cluster, other cluster
   logic [3:0][1:0]      pointer_q;
+  logic [3:0][1:0]      refusal_q;
+  logic [3:0]           starved;
   logic [3:0][3:0]      same_addr;
+  logic [3:0][3:0]      request;
+  logic [3:0][3:0]      starved_request;
+  logic [3:0]           starved_waiting;
+  logic [3:0]           bank_open;
   logic [3:0][3:0]      candidate;
   logic [3:0][3:0][3:0] ahead;
+  logic [3:0][3:0]      contender;
   logic [3:0][3:0]      winner;
   logic [3:0][3:0]      grant_bank;
   logic [3:0][1:0]      winner_index;
@@ -30,11 +38,31 @@
     end
   end
 
+  // starved clusters, decoded from registers only
+  always_comb begin
+    for (int c = 0; c < CLUSTERS; c++) begin
+      starved[c] = refusal_q[c] == 2'd3;
+    end
+  end
+
   // bank match
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       for (int c = 0; c < CLUSTERS; c++) begin
-        candidate[b][c] = req_valid[c] && req_addr[c][3:2] == 2'(b) && !bank_block[b];
+        request[b][c] = req_valid[c] && req_addr[c][3:2] == 2'(b);
+        starved_request[b][c] = request[b][c] && starved[c];
+      end
+      starved_waiting[b] = starved_request[b] != 4'b0000;
+    end
+  end
+
+  // A starved request opens a bank that a waiting write blocks, which puts the write off
+  // by one cycle. A due write has the bank, starved requests or not.
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      bank_open[b] = !bank_due[b] && (starved_waiting[b] || !bank_block[b]);
+      for (int c = 0; c < CLUSTERS; c++) begin
+        candidate[b][c] = request[b][c] && bank_open[b];
       end
     end
   end
@@ -50,11 +78,20 @@
     end
   end
 
+  // starved candidates alone contend where there are any
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      for (int c = 0; c < CLUSTERS; c++) begin
+        contender[b][c] = candidate[b][c] && (starved[c] || !starved_waiting[b]);
+      end
+    end
+  end
+
   // round robin
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       for (int c = 0; c < CLUSTERS; c++) begin
-        winner[b][c] = candidate[b][c] && (candidate[b] & ahead[b][c]) == 4'b0000;
+        winner[b][c] = contender[b][c] && (contender[b] & ahead[b][c]) == 4'b0000;
       end
     end
   end
@@ -101,6 +138,21 @@
         end
       end
     end
+  end
+
+  // refusal counters
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refusal_q <= '0;
+    end else begin
+      for (int c = 0; c < CLUSTERS; c++) begin
+        if (!req_valid[c] || req_grant[c]) begin
+          refusal_q[c] <= 2'd0;
+        end else if (!starved[c]) begin
+          refusal_q[c] <= refusal_q[c] + 2'd1;
+        end
+      end
+    end
   end
 
 endmodule
--- a/rtl/viu_prim_store.sv
+++ b/rtl/viu_prim_store.sv
@@ -29,6 +29,7 @@
 
   input  logic [3:0]      read_valid,
   output logic [3:0]      bank_block,
+  output logic [3:0]      bank_due,
   output logic [3:0]      write_take,
   output logic [5:0]      write_word,
   output logic [383:0]    write_data,
@@ -254,7 +255,7 @@
     write_wait_d = write_wait_q;
     if (accept_c) begin
       write_wait_d = 3'd0;
-    end else if (write_pending_q && !write_taken && !write_wait_q[2]) begin
+    end else if (write_pending_q && !write_taken && write_wait_q != 3'd5) begin
       write_wait_d = write_wait_q + 3'd1;
     end
   end
@@ -284,6 +285,10 @@
   end
 
   assign bank_block = bank_block_q;
+
+  // a blocked bank's wait count reads 4 or 5, so bit 0 marks the sixth cycle
+  assign bank_due = bank_block_q & {BANKS{write_wait_q[0]}};
+
   assign write_word = {write_prim_q[5:2], write_attr_q};
   assign write_data = {c_q, b_q, a_q};
 
--- a/rtl/viu_top.sv
+++ b/rtl/viu_top.sv
@@ -137,6 +137,7 @@
   // primitive store
   logic [3:0]   read_valid;
   logic [3:0]   bank_block;
+  logic [3:0]   bank_due;
   logic [3:0]   write_take;
   logic [5:0]   write_word;
   logic [383:0] write_data;
@@ -168,6 +169,7 @@
     .req_grant        (req_grant),
     .read_valid       (read_valid),
     .bank_block       (bank_block),
+    .bank_due         (bank_due),
     .write_take       (write_take),
     .write_word       (write_word),
     .write_data       (write_data),
@@ -185,6 +187,7 @@
     .req_valid     (req_valid),
     .req_addr      (req_addr),
     .bank_block    (bank_block),
+    .bank_due      (bank_due),
     .req_grant     (req_grant),
     .read_valid    (read_valid),
     .read_word     (read_word),
--- a/tests/arb_eco_tb.sv
+++ b/tests/arb_eco_tb.sv
@@ -0,0 +1,884 @@
+module arb_eco_tb;
+  import viu_ref_pkg::*;
+
+  localparam int BANK = 1;
+  localparam logic [7:0] SHARED_WORD = 8'hE7;
+  localparam int PHASE_CYCLES = 5000;
+
+  logic clk;
+  logic rst_n;
+  logic [3:0] req_valid;
+  logic [3:0][7:0] req_addr;
+  logic [3:0] bank_block;
+  logic [3:0] bank_due;
+  logic [3:0] req_grant;
+  logic [3:0] read_valid;
+  logic [3:0][5:0] read_word;
+  logic [3:0][3:0] read_clusters;
+
+  viu_bank_arbiter dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .req_valid     (req_valid),
+    .req_addr      (req_addr),
+    .bank_block    (bank_block),
+    .bank_due      (bank_due),
+    .req_grant     (req_grant),
+    .read_valid    (read_valid),
+    .read_word     (read_word),
+    .read_clusters (read_clusters)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #5 clk = ~clk;
+  end
+
+  int passed;
+  int failed;
+  int case_failed;
+  int cases_run;
+  int cases_failed;
+  string case_name;
+  longint cycle_number;
+  logic [31:0] seed;
+  logic [31:0] seed_start;
+  int cycles;
+
+  function automatic void check(input string what, input logic [31:0] got, input logic [31:0] expected);
+    if (got === expected) begin
+      passed++;
+    end else begin
+      failed++;
+      case_failed++;
+      if (failed <= 30) begin
+        $display("FAIL %s, cycle %0d, %s: got %h, expected %h", case_name, cycle_number, what, got, expected);
+      end
+    end
+  endfunction
+
+  // xorshift, so that every simulator draws the same sequence
+  function automatic logic [31:0] draw();
+    seed ^= seed << 13;
+    seed ^= seed >> 17;
+    seed ^= seed << 5;
+    return seed;
+  endfunction
+
+  function automatic logic chance(input int percent);
+    return int'(draw() % 100) < percent;
+  endfunction
+
+  // bank words, four for each cluster
+  function automatic logic [7:0] word_at(input int bank, input int cluster, input int index);
+    return {2'(index), 2'(cluster), 2'(bank), 2'b00};
+  endfunction
+
+  function automatic logic [7:0] word(input int cluster, input int index);
+    return word_at(BANK, cluster, index);
+  endfunction
+
+  // model state
+
+  ref_arb_state_t state;
+  ref_arb_state_t previous;
+  logic [3:0] expected;
+  logic [3:0] held;
+  logic [3:0][7:0] held_addr;
+
+  function automatic logic starved(input ref_arb_state_t from, input int cluster);
+    return from.refused[cluster] == 2'd3;
+  endfunction
+
+  // The base rules on the same state, to count the grants that the priority changed.
+  function automatic logic [3:0] base_grant(input ref_arb_state_t from, input logic [3:0] valid,
+                                            input logic [3:0][7:0] address, input logic [3:0] block);
+    logic [3:0] grant;
+    int winner;
+    int cluster;
+
+    grant = '0;
+    for (int b = 0; b < 4; b++) begin
+      winner = -1;
+      for (int offset = 0; offset < 4; offset++) begin
+        cluster = (int'(from.ptr[b]) + offset) % 4;
+        if (winner < 0 && valid[cluster] && int'(address[cluster][3:2]) == b) begin
+          winner = cluster;
+        end
+      end
+      if (winner >= 0 && !block[b]) begin
+        for (int c = 0; c < 4; c++) begin
+          if (valid[c] && address[c] == address[winner]) begin
+            grant[c] = 1'b1;
+          end
+        end
+      end
+    end
+    return grant;
+  endfunction
+
+  // setup words waiting for their banks
+
+  // wait_cycle is the word's cycle of waiting, 0 while no word waits at the bank
+  int wait_cycle [4];
+  longint last_block [4];
+  logic [3:0] written;
+  logic [3:0] setup_done;
+
+  // setup ports: next beat 0 header, 1 A, 2 B, 3 C
+  int port_beat [4];
+  int port_bank [4];
+  int port_words [4];
+  int bank_owner [4];
+
+  task automatic clear_setup();
+    for (int b = 0; b < 4; b++) begin
+      wait_cycle[b] = 0;
+      last_block[b] = -8;
+      bank_owner[b] = -1;
+      port_beat[b] = 0;
+    end
+    written = '0;
+    setup_done = '0;
+  endtask
+
+  // a C beat in this cycle, so the word waits from the next one
+  task automatic setup_word(input int bank);
+    check("setup word on a bank without a waiting word", wait_cycle[bank], 0);
+    setup_done[bank] = 1'b1;
+  endtask
+
+  // Puts a word straight into its fifth cycle of waiting, without the four granted reads
+  // before it. Only the cases of three and four starved clusters use it.
+  task automatic force_block(input int bank);
+    check("forced block on a bank without a waiting word", wait_cycle[bank], 0);
+    wait_cycle[bank] = 5;
+  endtask
+
+  function automatic logic port_owns_bank(input int port);
+    for (int b = 0; b < 4; b++) begin
+      if (bank_owner[b] == port) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // The single port writes any bank. With a port for each bank the top is exceeded, but every
+  // bank still sees the spacing of one setup port.
+  task automatic drive_setup(input logic port_per_bank, input int percent_beat, input int hot_bank);
+    int bank;
+
+    for (int port = 0; port < 4; port++) begin
+      if (port_beat[port] == 0 && port > 0 && !port_per_bank) begin
+        continue;
+      end
+      if (!chance(percent_beat)) begin
+        continue;
+      end
+      bank = port_bank[port];
+      case (port_beat[port])
+        0: begin
+          if (port_per_bank) begin
+            port_bank[port] = port;
+          end else begin
+            port_bank[port] = chance(60) ? hot_bank : int'(draw() % 4);
+          end
+          port_words[port] = 1 + int'(draw() % 4);
+          port_beat[port] = 1;
+        end
+        1: begin
+          // setup_ready is low while this port's last word waits
+          if (bank_owner[bank] < 0 && !port_owns_bank(port)) begin
+            bank_owner[bank] = port;
+            port_beat[port] = 2;
+          end
+        end
+        2: begin
+          port_beat[port] = 3;
+        end
+        default: begin
+          setup_done[bank] = 1'b1;
+          port_words[port]--;
+          port_beat[port] = port_words[port] == 0 ? 0 : 1;
+        end
+      endcase
+    end
+  endtask
+
+  // figures
+
+  longint eco_changed;
+  longint change_delay;
+  longint starved_wins;
+  longint starved_merges;
+  longint put_offs;
+  longint due_refusals;
+  longint starved_cycles [5];
+  longint starved_two_banks;
+  longint first_requests;
+  int most_starved;
+  int longest_run;
+  int refusal_run [4];
+  int resets;
+  logic after_reset;
+
+  task automatic count(input logic [3:0] block);
+    logic [3:0] in_bank;
+    logic [3:0] granted_in_bank;
+    int starved_here;
+    int starved_banks;
+    logic starved_won;
+    logic [3:0] changed;
+
+    changed = expected ^ base_grant(previous, req_valid, req_addr, block);
+    if (changed != 4'h0) begin
+      eco_changed++;
+    end
+
+    starved_banks = 0;
+    for (int b = 0; b < 4; b++) begin
+      starved_here = 0;
+      starved_won = 1'b0;
+      for (int c = 0; c < 4; c++) begin
+        in_bank[c] = req_valid[c] && int'(req_addr[c][3:2]) == b;
+        if (in_bank[c] && starved(previous, c)) begin
+          starved_here++;
+          starved_won |= expected[c];
+        end
+      end
+      granted_in_bank = expected & in_bank;
+      if ((changed & in_bank) != 4'h0 && cycle_number - last_block[b] > change_delay) begin
+        change_delay = cycle_number - last_block[b];
+      end
+      starved_cycles[starved_here]++;
+      most_starved = starved_here > most_starved ? starved_here : most_starved;
+      starved_banks += int'(starved_here > 0);
+      if (starved_won) begin
+        starved_wins++;
+      end
+      for (int c = 0; c < 4; c++) begin
+        if (starved_won && granted_in_bank[c] && !starved(previous, c)) begin
+          starved_merges++;
+          break;
+        end
+      end
+      if (bank_block[b] && !bank_due[b] && granted_in_bank != 4'h0) begin
+        put_offs++;
+      end
+      if (bank_due[b] && starved_here > 0) begin
+        due_refusals++;
+      end
+    end
+    if (starved_banks > 1) begin
+      starved_two_banks++;
+    end
+
+    for (int c = 0; c < 4; c++) begin
+      refusal_run[c] = req_valid[c] && !req_grant[c] ? refusal_run[c] + 1 : 0;
+      longest_run = refusal_run[c] > longest_run ? refusal_run[c] : longest_run;
+    end
+    if (after_reset && req_valid != 4'h0) begin
+      first_requests++;
+    end
+  endtask
+
+  // one arbitration cycle
+
+  task automatic run_cycle(input logic directed, input logic [3:0] want);
+    logic [3:0] in_bank;
+    logic [3:0] granted_in_bank;
+
+    for (int b = 0; b < 4; b++) begin
+      bank_block[b] = wait_cycle[b] >= 5;
+      bank_due[b] = wait_cycle[b] == 6;
+    end
+    #1;
+
+    // a refused request is held unchanged
+    for (int c = 0; c < 4; c++) begin
+      if (held[c]) begin
+        check("held request", {23'h0, req_valid[c], req_addr[c]}, {23'h0, 1'b1, held_addr[c]});
+      end
+    end
+    check("bank_due against the model's put-off write", {28'h0, bank_due}, {28'h0, state.write_due});
+
+    // blocks of one bank at least eight cycles apart in the random run
+    for (int b = 0; b < 4; b++) begin
+      if (!directed && wait_cycle[b] == 5) begin
+        check("cycles since the bank's last block", {31'h0, cycle_number - last_block[b] >= 8}, 32'h1);
+        last_block[b] = cycle_number;
+      end
+    end
+
+    previous = state;
+    ref_arb_step(state, req_valid, req_addr, bank_block, expected);
+    check("req_grant", {28'h0, req_grant}, {28'h0, expected});
+    if (directed) begin
+      check("req_grant against the case", {28'h0, req_grant}, {28'h0, want});
+    end
+    for (int b = 0; b < 4; b++) begin
+      for (int c = 0; c < 4; c++) begin
+        in_bank[c] = req_valid[c] && int'(req_addr[c][3:2]) == b;
+      end
+      granted_in_bank = expected & in_bank;
+      check("read_clusters", {28'h0, read_clusters[b]}, {28'h0, granted_in_bank});
+      check("read_valid", {31'h0, read_valid[b]}, {31'h0, granted_in_bank != 4'h0});
+      for (int c = 0; c < 4; c++) begin
+        if (granted_in_bank[c]) begin
+          check("read_word", {26'h0, read_word[b]}, {26'h0, req_addr[c][7:4], req_addr[c][1:0]});
+        end
+      end
+    end
+    count(bank_block);
+
+    // A word is written in a cycle without a read at its bank and in its sixth cycle. The
+    // store sees the grants of the arbiter, as in the top.
+    for (int b = 0; b < 4; b++) begin
+      written[b] = 1'b0;
+      if (wait_cycle[b] == 6 || (wait_cycle[b] != 0 && !read_valid[b])) begin
+        written[b] = 1'b1;
+        wait_cycle[b] = 0;
+        bank_owner[b] = -1;
+      end else if (wait_cycle[b] != 0) begin
+        wait_cycle[b]++;
+      end
+      if (setup_done[b]) begin
+        wait_cycle[b] = 1;
+      end
+    end
+    setup_done = '0;
+
+    held = req_valid & ~req_grant;
+    held_addr = req_addr;
+    after_reset = 1'b0;
+    @(posedge clk);
+    @(negedge clk);
+    cycle_number++;
+    req_valid = held;
+  endtask
+
+  // Clusters and the primitive store are in the core reset too, so requests are low and the
+  // waiting words are lost.
+  task automatic core_reset(input int length);
+    rst_n = 1'b0;
+    req_valid = '0;
+    held = '0;
+    clear_setup();
+    bank_block = '0;
+    bank_due = '0;
+    repeat (length) begin
+      #1;
+      check("req_grant in reset", {28'h0, req_grant}, 32'h0);
+      check("read_valid in reset", {28'h0, read_valid}, 32'h0);
+      @(posedge clk);
+      @(negedge clk);
+      cycle_number++;
+    end
+    rst_n = 1'b1;
+    ref_arb_reset(state);
+    for (int c = 0; c < 4; c++) begin
+      refusal_run[c] = 0;
+    end
+    after_reset = 1'b1;
+    resets++;
+  endtask
+
+  // directed cases
+
+  longint changed_at_start;
+
+  task automatic begin_case(input string name);
+    case_name = name;
+    case_failed = 0;
+    core_reset(2);
+    changed_at_start = eco_changed;
+  endtask
+
+  task automatic end_case(input int changed);
+    check("grants changed by the priority", 32'(eco_changed - changed_at_start), 32'(changed));
+    core_reset(1);
+    cases_run++;
+    cases_failed += int'(case_failed != 0);
+    $display("%s: %s", case_name, case_failed == 0 ? "pass" : "FAIL");
+  endtask
+
+  task automatic ask(input int cluster, input logic [7:0] address);
+    check($sformatf("cluster %0d asked while held", cluster), {31'h0, held[cluster]}, 32'h0);
+    req_valid[cluster] = 1'b1;
+    req_addr[cluster] = address;
+  endtask
+
+  task automatic cycle(input logic [3:0] want);
+    run_cycle(1'b1, want);
+  endtask
+
+  task automatic expect_counters(input int c0, input int c1, input int c2, input int c3);
+    check("refusal counters, cluster 3 first", {24'h0, state.refused}, {24'h0, 2'(c3), 2'(c2), 2'(c1), 2'(c0)});
+  endtask
+
+  task automatic expect_write(input logic taken, input logic put_off);
+    check("word written in the last cycle", {31'h0, written[BANK]}, {31'h0, taken});
+    check("write put off to the next cycle", {31'h0, state.write_due[BANK]}, {31'h0, put_off});
+  endtask
+
+  task automatic starved_after_block();
+    begin_case("case 1: refused three times with one write block, wins ahead of the pointer");
+    setup_word(BANK);
+    cycle(4'b0000);
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    ask(1, word(1, 0));
+    cycle(4'b0010);
+    ask(2, word(2, 0));
+    cycle(4'b0100);
+    ask(3, word(3, 0));
+    cycle(4'b1000);
+    expect_write(1'b0, 1'b0);
+
+    // fifth cycle of waiting, cluster 3 asks again straight after its grant
+    ask(3, word(3, 1));
+    ask(0, word(0, 0));
+    cycle(4'b0000);
+    expect_write(1'b1, 1'b0);
+    expect_counters(1, 0, 0, 1);
+    ask(1, word(1, 0));
+    cycle(4'b0001);
+    ask(0, word(0, 1));
+    cycle(4'b0010);
+    expect_counters(1, 0, 0, 3);
+
+    // pointer at cluster 2, which the base revision would grant
+    ask(2, word(2, 0));
+    cycle(4'b1000);
+    expect_counters(2, 0, 1, 0);
+    cycle(4'b0001);
+    cycle(4'b0100);
+    end_case(1);
+  endtask
+
+  task automatic two_starved_across_pointer();
+    begin_case("case 2a: two starved clusters, pointer between them");
+    setup_word(BANK);
+    cycle(4'b0000);
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    ask(0, word(0, 1));
+    cycle(4'b0001);
+    ask(0, word(0, 2));
+    ask(1, word(1, 0));
+    ask(3, word(3, 0));
+    cycle(4'b0010);
+    ask(2, word(2, 0));
+    cycle(4'b0100);
+    cycle(4'b0000);
+    expect_write(1'b1, 1'b0);
+    expect_counters(3, 0, 0, 3);
+    cycle(4'b1000);
+    expect_counters(3, 0, 0, 0);
+    cycle(4'b0001);
+    end_case(0);
+  endtask
+
+  task automatic two_starved_behind_pointer();
+    begin_case("case 2b: two starved clusters behind a cluster at the pointer");
+    setup_word(BANK);
+    cycle(4'b0000);
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    ask(0, word(0, 1));
+    cycle(4'b0001);
+    ask(0, word(0, 2));
+    ask(1, word(1, 0));
+    cycle(4'b0010);
+    ask(2, word(2, 0));
+    ask(3, word(3, 0));
+    cycle(4'b0100);
+    ask(1, word(1, 1));
+    ask(2, word(2, 1));
+    cycle(4'b0000);
+    expect_write(1'b1, 1'b0);
+    expect_counters(3, 1, 1, 2);
+    cycle(4'b0001);
+    cycle(4'b1000);
+    expect_counters(0, 3, 3, 0);
+
+    // pointer at cluster 0, which asks again and is passed over twice
+    ask(0, word(0, 3));
+    cycle(4'b0010);
+    cycle(4'b0100);
+    cycle(4'b0001);
+    end_case(3);
+  endtask
+
+  task automatic three_starved();
+    begin_case("case 2c: three starved clusters, blocks closer than the setup port allows");
+    ask(3, word(3, 0));
+    cycle(4'b1000);
+    ask(0, word(0, 0));
+    ask(2, word(2, 0));
+    ask(3, word(3, 1));
+    repeat (3) begin
+      force_block(BANK);
+      cycle(4'b0000);
+      expect_write(1'b1, 1'b0);
+    end
+    expect_counters(3, 0, 3, 3);
+    ask(1, word(1, 0));
+    cycle(4'b0001);
+    expect_counters(0, 1, 3, 3);
+
+    // cluster 1 is at the pointer, and the refused starved ones keep their priority
+    cycle(4'b0100);
+    cycle(4'b1000);
+    cycle(4'b0010);
+    end_case(1);
+  endtask
+
+  task automatic four_starved();
+    begin_case("case 2d: four starved clusters, blocks closer than the setup port allows");
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    ask(0, word(0, 1));
+    ask(1, word(1, 0));
+    ask(2, word(2, 0));
+    ask(3, word(3, 0));
+    repeat (3) begin
+      force_block(BANK);
+      cycle(4'b0000);
+    end
+    expect_counters(3, 3, 3, 3);
+    cycle(4'b0010);
+    expect_counters(3, 0, 3, 3);
+
+    // cluster 1 asks again straight after its grant and waits behind the starved ones
+    ask(1, word(1, 1));
+    cycle(4'b0100);
+    cycle(4'b1000);
+    cycle(4'b0001);
+    expect_counters(0, 3, 0, 0);
+    cycle(4'b0010);
+    end_case(0);
+  endtask
+
+  // Words wait at two banks at once, which one setup port cannot do.
+  task automatic starved_on_two_banks();
+    begin_case("case 2e: starved clusters on two banks, a word waiting at each");
+    setup_word(1);
+    setup_word(2);
+    cycle(4'b0000);
+    ask(0, word_at(2, 0, 0));
+    ask(1, word_at(1, 1, 0));
+    cycle(4'b0011);
+    ask(0, word_at(2, 0, 1));
+    ask(2, word_at(1, 2, 0));
+    cycle(4'b0101);
+    ask(0, word_at(2, 0, 2));
+    ask(1, word_at(2, 1, 0));
+    ask(2, word_at(1, 2, 1));
+    ask(3, word_at(1, 3, 0));
+    cycle(4'b1010);
+    ask(1, word_at(1, 1, 1));
+    ask(3, word_at(2, 3, 0));
+    cycle(4'b1010);
+    ask(1, word_at(1, 1, 2));
+    ask(3, word_at(2, 3, 1));
+    cycle(4'b0000);
+    check("words written at banks 1 and 2", {28'h0, written}, 32'h6);
+    expect_counters(3, 1, 3, 1);
+    cycle(4'b0101);
+    cycle(4'b1010);
+    end_case(0);
+  endtask
+
+  task automatic starved_with_partner();
+    begin_case("case 3a: starved cluster with merge partners on its word");
+    setup_word(BANK);
+    cycle(4'b0000);
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    ask(1, word(1, 0));
+    cycle(4'b0010);
+    ask(2, word(2, 0));
+    cycle(4'b0100);
+    ask(3, word(3, 0));
+    cycle(4'b1000);
+    ask(3, word(3, 1));
+    ask(0, word(0, 0));
+    cycle(4'b0000);
+    ask(1, word(1, 0));
+    cycle(4'b0001);
+    ask(0, word(0, 1));
+    cycle(4'b0010);
+    expect_counters(1, 0, 0, 3);
+
+    // cluster 1 asks again on the starved word straight after its grant
+    ask(1, word(3, 1));
+    ask(2, word(2, 0));
+    cycle(4'b1010);
+    expect_counters(2, 0, 1, 0);
+    cycle(4'b0001);
+    cycle(4'b0100);
+    end_case(1);
+
+    begin_case("case 3b: two starved clusters and a partner on one word");
+    setup_word(BANK);
+    cycle(4'b0000);
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    ask(0, word(0, 1));
+    cycle(4'b0001);
+    ask(0, SHARED_WORD);
+    ask(1, word(1, 0));
+    ask(3, SHARED_WORD);
+    cycle(4'b0010);
+    ask(2, word(2, 0));
+    cycle(4'b0100);
+    cycle(4'b0000);
+    expect_counters(3, 0, 0, 3);
+    ask(1, word(1, 1));
+    ask(2, SHARED_WORD);
+    cycle(4'b1101);
+    expect_counters(0, 1, 0, 0);
+    cycle(4'b0010);
+    end_case(0);
+  endtask
+
+  task automatic starved_against_write();
+    begin_case("case 4: starved cluster against a write in its fifth cycle of waiting");
+    setup_word(BANK);
+    cycle(4'b0000);
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    ask(0, word(0, 1));
+    ask(1, word(1, 0));
+    cycle(4'b0010);
+    ask(1, word(1, 1));
+    ask(2, word(2, 0));
+    cycle(4'b0100);
+    ask(3, word(3, 0));
+    cycle(4'b1000);
+    expect_counters(3, 2, 0, 0);
+    expect_write(1'b0, 1'b0);
+
+    // fifth cycle: cluster 0 wins, cluster 3 rides on its word, the write is put off
+    ask(3, word(0, 1));
+    ask(2, word(2, 1));
+    cycle(4'b1001);
+    expect_write(1'b0, 1'b1);
+    expect_counters(0, 3, 1, 0);
+
+    // sixth cycle: no read at the bank, the starved cluster 1 included
+    ask(0, word(0, 2));
+    ask(3, word(3, 1));
+    cycle(4'b0000);
+    expect_write(1'b1, 1'b0);
+    expect_counters(1, 3, 2, 1);
+    cycle(4'b0010);
+    cycle(4'b0100);
+    cycle(4'b1000);
+    cycle(4'b0001);
+    end_case(1);
+  endtask
+
+  task automatic reset_with_counters();
+    begin_case("case 5: core reset with counters set and a write put off");
+    setup_word(BANK);
+    cycle(4'b0000);
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    ask(0, word(0, 1));
+    ask(1, word(1, 0));
+    cycle(4'b0010);
+    ask(1, word(1, 1));
+    ask(2, word(2, 0));
+    cycle(4'b0100);
+    ask(3, word(3, 0));
+    cycle(4'b1000);
+    ask(2, word(2, 1));
+    cycle(4'b0001);
+    expect_counters(0, 3, 1, 0);
+    expect_write(1'b0, 1'b1);
+    check("pointer of bank 1 before the reset", {30'h0, state.ptr[BANK]}, 32'h1);
+
+    // reset in the cycle the write was due, then requests in the first cycle after it
+    core_reset(2);
+    ask(1, word(1, 1));
+    ask(3, word(3, 0));
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    expect_write(1'b0, 1'b0);
+    expect_counters(0, 1, 0, 1);
+    ask(0, word(0, 1));
+    cycle(4'b0010);
+    cycle(4'b1000);
+    expect_counters(2, 0, 0, 0);
+    cycle(4'b0001);
+    end_case(1);
+  endtask
+
+  // The cluster protocol never drops a refused request, so the clear on an idle cycle is
+  // driven here at the arbiter's ports only.
+  task automatic withdrawn_request();
+    begin_case("case 5b: refused request withdrawn, outside the cluster protocol");
+    ask(1, word(1, 0));
+    ask(2, word(2, 0));
+    ask(3, word(3, 0));
+    cycle(4'b0010);
+    cycle(4'b0100);
+    expect_counters(0, 0, 0, 2);
+    held[3] = 1'b0;
+    req_valid[3] = 1'b0;
+    ask(0, word(0, 0));
+    cycle(4'b0001);
+    expect_counters(0, 0, 0, 0);
+    ask(1, word(1, 1));
+    ask(3, word(3, 1));
+    cycle(4'b0010);
+    expect_counters(0, 0, 0, 1);
+    ask(2, word(2, 1));
+    cycle(4'b0100);
+    cycle(4'b1000);
+    end_case(0);
+  endtask
+
+  // random run
+
+  function automatic logic [7:0] pick_address(input int hot_bank, input int other_bank);
+    logic [7:0] address;
+
+    address = 8'(draw());
+    if (chance(70)) begin
+      address[3:2] = chance(50) ? 2'(hot_bank) : 2'(other_bank);
+    end
+    if (chance(75)) begin
+      address[7:4] = 4'(draw() % 2);
+      address[1:0] = 2'(draw() % 2);
+    end
+    return address;
+  endfunction
+
+  task automatic random_run(input int cycles);
+    int phase;
+    int percent_valid;
+    int percent_beat;
+    int hot_bank;
+    int other_bank;
+    logic port_per_bank;
+
+    case_name = "case 6: random";
+    case_failed = 0;
+    core_reset(2);
+    eco_changed = 0;
+    change_delay = 0;
+    starved_wins = 0;
+    starved_merges = 0;
+    put_offs = 0;
+    due_refusals = 0;
+    starved_two_banks = 0;
+    first_requests = 0;
+    foreach (starved_cycles[i]) begin
+      starved_cycles[i] = 0;
+    end
+    most_starved = 0;
+    longest_run = 0;
+    resets = 0;
+    hot_bank = 0;
+
+    for (int i = 0; i < cycles; i++) begin
+      // load, write streams and the busy bank change every phase
+      if (i % PHASE_CYCLES == 0) begin
+        phase = i / PHASE_CYCLES;
+        percent_valid = 50 + 15 * (phase % 4);
+        percent_beat = 40 + 20 * (phase % 3);
+        port_per_bank = phase % 2 == 1;
+        hot_bank = int'(draw() % 4);
+        other_bank = port_per_bank ? (hot_bank + 1 + int'(draw() % 3)) % 4 : hot_bank;
+      end
+
+      if (i == 1000 || draw() % 20000 == 0) begin
+        core_reset(1 + int'(draw() % 3));
+      end
+
+      // clusters ask again at once after a grant
+      for (int c = 0; c < 4; c++) begin
+        if (!held[c]) begin
+          req_valid[c] = chance(after_reset ? 90 : percent_valid);
+          req_addr[c] = pick_address(hot_bank, other_bank);
+        end
+      end
+      drive_setup(port_per_bank, percent_beat, hot_bank);
+      run_cycle(1'b0, '0);
+    end
+
+    // Legal writes bound the waits, and the priority must have acted.
+    check("longest run of refusals at most 6", {31'h0, longest_run <= 6}, 32'h1);
+    check("at most two starved clusters on a bank", {31'h0, most_starved <= 2}, 32'h1);
+    check("grants changed by the priority", {31'h0, eco_changed >= longint'(cycles) / 1000}, 32'h1);
+    check("starved winners with a merge", {31'h0, starved_merges > 0}, 32'h1);
+    check("writes put off", {31'h0, put_offs > 0}, 32'h1);
+    check("starved clusters refused in a sixth cycle", {31'h0, due_refusals > 0}, 32'h1);
+    check("requests in the first cycle after a reset", {31'h0, first_requests > 0}, 32'h1);
+    cases_run++;
+    cases_failed += int'(case_failed != 0);
+    $display("%s: %s", case_name, case_failed == 0 ? "pass" : "FAIL");
+    $display("random: seed %0d, %0d cycles, %0d resets, %0d grants changed by the priority, %0d starved winners (%0d with a merge)",
+             seed_start, cycles, resets, eco_changed, starved_wins, starved_merges);
+    $display("random: %0d writes put off, %0d sixth cycles with a starved cluster refused, longest run of refusals %0d",
+             put_offs, due_refusals, longest_run);
+    $display("random: grants changed at most %0d cycles after a block in the fifth cycle at the bank", change_delay);
+    $display("random: bank cycles with 1 starved cluster %0d, with 2 %0d, most at once %0d, cycles with starved clusters on two banks %0d",
+             starved_cycles[1], starved_cycles[2], most_starved, starved_two_banks);
+  endtask
+
+  initial begin
+    passed = 0;
+    failed = 0;
+    cases_run = 0;
+    cases_failed = 0;
+    cycle_number = 0;
+    resets = 0;
+    eco_changed = 0;
+    most_starved = 0;
+    longest_run = 0;
+    after_reset = 1'b0;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 32'd1;
+    end
+    if (!$value$plusargs("cycles=%d", cycles)) begin
+      cycles = 200000;
+    end
+    // xorshift never leaves zero, so the seed is spread and made odd
+    seed_start = seed;
+    seed = (seed * 32'd2654435761) | 32'd1;
+
+    req_valid = '0;
+    req_addr = '0;
+    held = '0;
+    held_addr = '0;
+    clear_setup();
+    @(negedge clk);
+
+    starved_after_block();
+    two_starved_across_pointer();
+    two_starved_behind_pointer();
+    three_starved();
+    four_starved();
+    starved_on_two_banks();
+    starved_with_partner();
+    starved_against_write();
+    reset_with_counters();
+    withdrawn_request();
+    random_run(cycles);
+
+    $display("arb_eco_tb: seed %0d, %0d cases, %0d failed, %0d checks passed, %0d failed", seed_start, cases_run,
+             cases_failed, passed, failed);
+    if (failed != 0) begin
+      $display("FAIL");
+      $fatal(1, "arbiter with starvation priority failed");
+    end
+    $display("PASS");
+    $finish;
+  end
+
+endmodule
