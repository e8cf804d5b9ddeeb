module arb_model_eco_tb;
  import viu_ref_pkg::*;

  localparam logic [7:0] SHARED_WORD = 8'h74;

  ref_arb_state_t state;
  logic [3:0] req_valid;
  logic [3:0][7:0] req_addr;
  logic [3:0] grant;
  string scenario;
  int step_count;
  int passed;
  int failed;

  // word of bank 1 that only this cluster asks for
  function automatic logic [7:0] own_word(input int cluster);
    return {4'(cluster), 2'b01, 2'b00};
  endfunction

  function automatic logic [3:0][1:0] counts(input int c0, input int c1, input int c2, input int c3);
    return {2'(c3), 2'(c2), 2'(c1), 2'(c0)};
  endfunction

  function automatic void check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s, step %0d, %s: got %h, expected %h", scenario, step_count, what, got, expected);
    end
  endfunction

  task automatic begin_case(input string name);
    scenario = name;
    step_count = 0;
    ref_arb_reset(state);
    req_valid = '0;
    req_addr = '0;
  endtask

  task automatic request(input int cluster, input logic [7:0] address);
    req_valid[cluster] = 1'b1;
    req_addr[cluster] = address;
  endtask

  // granted clusters drop their requests and refused ones hold them
  task automatic step(input logic [3:0] block, input logic [3:0] want);
    step_count++;
    ref_arb_step(state, req_valid, req_addr, block, grant);
    check("grant", {28'h0, grant}, {28'h0, want});
    req_valid = req_valid & ~grant;
  endtask

  task automatic cycle(input logic [3:0] raise, input logic [3:0] block, input logic [3:0] want);
    for (int c = 0; c < 4; c++) begin
      if (raise[c]) begin
        request(c, own_word(c));
      end
    end
    step(block, want);
  endtask

  task automatic expect_state(input int bank, input logic [1:0] pointer, input logic [3:0][1:0] refused,
                              input logic [3:0] write_due);
    check($sformatf("pointer of bank %0d", bank), {30'h0, state.ptr[bank]}, {30'h0, pointer});
    check("refusal counters, cluster 3 first", {24'h0, state.refused}, {24'h0, refused});
    check("write due", {28'h0, state.write_due}, {28'h0, write_due});
  endtask

  // Block cycles of successive writes at one bank are at least eight cycles apart, because
  // the next word's A beat waits for the write. Every request pattern on bank 1 is tried.
  typedef struct packed {
    ref_arb_state_t  arb;
    logic [3:0]      held;
    logic [3:0]      shared;
    logic [3:0]      since_write;
    logic [3:0][2:0] refusals;
  } search_node_t;

  task automatic search(output int longest, output int most_starved, output int nodes);
    search_node_t queue[$];
    bit seen[longint];
    search_node_t node;
    search_node_t next_node;
    logic [3:0] valid;
    logic [3:0][7:0] address;
    logic [3:0] shared;
    logic [3:0] block;
    logic [3:0] granted;
    logic taken;
    int choice;
    int starved;

    longest = 0;
    most_starved = 0;
    node = '0;
    ref_arb_reset(node.arb);
    node.since_write = 4'd8;
    queue.push_back(node);
    seen[longint'(node)] = 1'b1;

    while (queue.size() > 0) begin
      node = queue.pop_front();
      for (int pattern = 0; pattern < 81; pattern++) begin
        for (int write = 0; write < 2; write++) begin
          if (write == 1 && (node.since_write != 4'd8 || node.arb.write_due[1])) begin
            continue;
          end

          // an idle cluster stays idle, asks for its own word or for the shared word
          choice = pattern;
          for (int c = 0; c < 4; c++) begin
            valid[c] = node.held[c] || choice % 3 != 0;
            shared[c] = node.held[c] ? node.shared[c] : choice % 3 == 2;
            address[c] = shared[c] ? SHARED_WORD : own_word(c);
            choice = choice / 3;
          end
          block = {2'b00, write == 1 || node.arb.write_due[1], 1'b0};

          next_node = node;
          ref_arb_step(next_node.arb, valid, address, block, granted);
          taken = node.arb.write_due[1] || (write == 1 && !next_node.arb.write_due[1]);
          next_node.since_write = taken ? 4'd0 : (node.since_write == 4'd8 ? 4'd8 : node.since_write + 4'd1);
          next_node.held = valid & ~granted;
          next_node.shared = shared & next_node.held;
          starved = 0;
          for (int c = 0; c < 4; c++) begin
            next_node.refusals[c] = next_node.held[c] ? 3'(node.refusals[c] == 3'd7 ? 3'd7 : node.refusals[c] + 3'd1) : 3'd0;
            longest = int'(next_node.refusals[c]) > longest ? int'(next_node.refusals[c]) : longest;
            starved += int'(next_node.arb.refused[c] == 2'd3);
          end
          most_starved = starved > most_starved ? starved : most_starved;

          if (!seen.exists(longint'(next_node))) begin
            seen[longint'(next_node)] = 1'b1;
            queue.push_back(next_node);
          end
        end
      end
    end
    nodes = seen.num();
  endtask

  int longest;
  int most_starved;
  int nodes;

  initial begin
    passed = 0;
    failed = 0;

    // One refusal by a write and two by round robin make cluster 3 starved while the
    // pointer is at cluster 2, which the base revision would grant.
    begin_case("starved after a write block");
    cycle(4'b1000, 4'b0010, 4'b0000);
    expect_state(1, 2'd0, counts(0, 0, 0, 1), 4'b0000);
    cycle(4'b0001, 4'b0000, 4'b0001);
    cycle(4'b0010, 4'b0000, 4'b0010);
    expect_state(1, 2'd2, counts(0, 0, 0, 3), 4'b0000);
    cycle(4'b0100, 4'b0000, 4'b1000);
    expect_state(1, 2'd0, counts(0, 0, 1, 0), 4'b0000);
    step(4'b0000, 4'b0100);
    expect_state(1, 2'd3, counts(0, 0, 0, 0), 4'b0000);

    begin_case("two starved clusters");
    cycle(4'b0010, 4'b0000, 4'b0010);
    cycle(4'b1001, 4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    expect_state(1, 2'd2, counts(3, 0, 0, 3), 4'b0000);
    cycle(4'b0100, 4'b0000, 4'b1000);
    expect_state(1, 2'd0, counts(3, 0, 1, 0), 4'b0000);
    step(4'b0000, 4'b0001);
    step(4'b0000, 4'b0100);
    expect_state(1, 2'd3, counts(0, 0, 0, 0), 4'b0000);

    begin_case("three starved clusters");
    cycle(4'b0010, 4'b0000, 4'b0010);
    cycle(4'b1011, 4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    expect_state(1, 2'd2, counts(3, 3, 0, 3), 4'b0000);
    step(4'b0000, 4'b1000);
    step(4'b0000, 4'b0001);
    step(4'b0000, 4'b0010);
    expect_state(1, 2'd2, counts(0, 0, 0, 0), 4'b0000);

    begin_case("four starved clusters");
    cycle(4'b0001, 4'b0000, 4'b0001);
    cycle(4'b1111, 4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    expect_state(1, 2'd1, counts(3, 3, 3, 3), 4'b0000);
    step(4'b0000, 4'b0010);
    expect_state(1, 2'd2, counts(3, 0, 3, 3), 4'b0000);
    step(4'b0000, 4'b0100);
    step(4'b0000, 4'b1000);
    step(4'b0000, 4'b0001);
    expect_state(1, 2'd1, counts(0, 0, 0, 0), 4'b0000);

    begin_case("starved winner with a merge partner");
    cycle(4'b0001, 4'b0000, 4'b0001);
    cycle(4'b0100, 4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    request(0, own_word(2));
    request(1, own_word(1));
    step(4'b0000, 4'b0101);
    expect_state(1, 2'd3, counts(0, 1, 0, 0), 4'b0000);
    step(4'b0000, 4'b0010);

    begin_case("starved clusters on one word");
    request(1, SHARED_WORD);
    request(2, own_word(2));
    request(3, SHARED_WORD);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0000, 4'b1010);
    expect_state(1, 2'd2, counts(0, 0, 3, 0), 4'b0000);
    step(4'b0000, 4'b0100);

    begin_case("write in its fifth and sixth cycle");
    cycle(4'b1010, 4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    cycle(4'b0001, 4'b0010, 4'b0010);
    expect_state(1, 2'd2, counts(1, 0, 0, 3), 4'b0010);
    step(4'b0010, 4'b0000);
    expect_state(1, 2'd2, counts(2, 0, 0, 3), 4'b0000);
    step(4'b0000, 4'b1000);
    expect_state(1, 2'd0, counts(3, 0, 0, 0), 4'b0000);
    step(4'b0000, 4'b0001);

    begin_case("write put off, block dropped in its sixth cycle");
    cycle(4'b0010, 4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    cycle(4'b0100, 4'b0010, 4'b0010);
    step(4'b0000, 4'b0000);
    step(4'b0000, 4'b0100);

    begin_case("write in its fifth cycle on another bank");
    cycle(4'b0010, 4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    request(2, 8'h08);
    step(4'b0100, 4'b0010);
    expect_state(1, 2'd2, counts(0, 0, 1, 0), 4'b0000);
    check("pointer of bank 2", {30'h0, state.ptr[2]}, 32'h0);
    step(4'b0000, 4'b0100);

    begin_case("starved clusters on different banks");
    request(0, own_word(0));
    request(1, 8'h18);
    request(2, own_word(2));
    request(3, 8'h38);
    step(4'b0110, 4'b0000);
    step(4'b0110, 4'b0000);
    step(4'b0110, 4'b0000);
    step(4'b0000, 4'b0011);
    expect_state(1, 2'd1, counts(0, 0, 3, 3), 4'b0000);
    check("pointer of bank 2", {30'h0, state.ptr[2]}, 32'h2);
    step(4'b0000, 4'b1100);

    begin_case("cycle without a request");
    cycle(4'b0011, 4'b0000, 4'b0001);
    step(4'b0010, 4'b0000);
    expect_state(1, 2'd1, counts(0, 2, 0, 0), 4'b0000);
    req_valid[1] = 1'b0;
    step(4'b0000, 4'b0000);
    expect_state(1, 2'd1, counts(0, 0, 0, 0), 4'b0000);
    cycle(4'b0010, 4'b0010, 4'b0000);
    expect_state(1, 2'd1, counts(0, 1, 0, 0), 4'b0000);

    begin_case("core reset with counters set");
    cycle(4'b0010, 4'b0000, 4'b0010);
    cycle(4'b1101, 4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    step(4'b0010, 4'b0000);
    cycle(4'b0000, 4'b0010, 4'b0100);
    expect_state(1, 2'd3, counts(3, 0, 0, 3), 4'b0010);
    ref_arb_reset(state);
    req_valid = '0;
    expect_state(1, 2'd0, counts(0, 0, 0, 0), 4'b0000);
    cycle(4'b1100, 4'b0000, 4'b0100);
    expect_state(1, 2'd3, counts(0, 0, 0, 1), 4'b0000);

    // cluster 3 is refused six cycles in a row from step 8, the longest wait
    begin_case("longest wait");
    cycle(4'b1000, 4'b0010, 4'b0000);
    cycle(4'b0001, 4'b0000, 4'b0001);
    cycle(4'b0110, 4'b0000, 4'b0010);
    cycle(4'b0000, 4'b0000, 4'b1000);
    cycle(4'b0011, 4'b0000, 4'b0001);
    cycle(4'b0000, 4'b0000, 4'b0100);
    cycle(4'b1001, 4'b0000, 4'b1000);
    cycle(4'b1000, 4'b0000, 4'b0010);
    cycle(4'b0110, 4'b0000, 4'b0100);
    cycle(4'b0100, 4'b0010, 4'b0001);
    expect_state(1, 2'd1, counts(0, 2, 1, 3), 4'b0010);
    cycle(4'b0001, 4'b0010, 4'b0000);
    cycle(4'b0000, 4'b0000, 4'b0010);
    cycle(4'b0010, 4'b0000, 4'b0100);
    expect_state(1, 2'd3, counts(3, 1, 0, 3), 4'b0000);
    cycle(4'b0100, 4'b0000, 4'b1000);

    scenario = "search";
    step_count = 0;
    search(longest, most_starved, nodes);
    check("longest run of refusals", longest, 6);
    check("most clusters starved at once", most_starved, 2);
    $display("search: %0d states, longest run of refusals %0d, at most %0d starved at once", nodes, longest,
             most_starved);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("arbiter model with starvation priority: FAIL");
      $fatal(1, "model check failed");
    end
    $display("arbiter model with starvation priority: PASS");
    $finish;
  end

endmodule
