module arb_rule_compare_tb;

  localparam int BANK = 1;
  localparam logic [7:0] WORD_A = 8'h04;
  localparam logic [7:0] WORD_B = 8'h14;

  typedef viu_ref_pkg::ref_arb_state_t base_arb_t;
  typedef viu_ref_eco_pkg::ref_arb_state_t eco_arb_t;

  // the clusters and the waiting setup word, as one revision sees them
  typedef struct packed {
    logic [3:0]      held;
    logic [3:0][7:0] address;
    logic [3:0]      granted;
    logic [2:0]      wait_cycle;
    logic [1:0]      recent;
  } side_t;

  typedef struct packed {
    base_arb_t arb_base;
    eco_arb_t  arb_eco;
    side_t     base;
    side_t     eco;
  } node_t;

  // what each cluster would ask for, and a setup word ready to wait
  typedef struct packed {
    logic [3:0]      ask;
    logic [3:0][7:0] address;
    logic            write;
  } stimulus_t;

  typedef struct packed {
    logic [3:0]      valid;
    logic [3:0][7:0] address;
    logic [3:0]      grant;
    logic [2:0]      wait_cycle;
    logic            block;
    logic            due;
    logic            written;
    logic [1:0]      pointer;
  } outcome_t;

  typedef struct packed {
    logic        root;
    logic [63:0] parent;
    stimulus_t   stimulus;
  } link_t;

  bit request_after_grant;
  int failures;

  // bank 1 words; the search uses words 0 to 3, the random run also one of each cluster
  function automatic logic [7:0] word_address(input int label);
    return {2'b00, 2'(label), 2'(BANK), 2'b00};
  endfunction

  function automatic logic [7:0] own_address(input int cluster);
    return {2'b01, 2'(cluster), 2'(BANK), 2'b00};
  endfunction

  function automatic logic [3:0] free_clusters(input side_t side);
    return ~side.held & ~side.granted;
  endfunction

  // one cycle of one revision, before and after its arbiter

  function automatic void present(inout side_t side, input stimulus_t stimulus, output outcome_t out);
    logic [3:0] free;

    out = '0;
    if (stimulus.write && side.wait_cycle == 3'd0 && side.recent == 2'd0) begin
      side.wait_cycle = 3'd1;
    end
    free = free_clusters(side);
    for (int c = 0; c < 4; c++) begin
      if (side.held[c]) begin
        out.valid[c] = 1'b1;
        out.address[c] = side.address[c];
      end else if (free[c] && stimulus.ask[c]) begin
        out.valid[c] = 1'b1;
        out.address[c] = stimulus.address[c];
      end
    end
    out.wait_cycle = side.wait_cycle;
    out.block = side.wait_cycle >= 3'd5;
    out.due = side.wait_cycle == 3'd6;
  endfunction

  // The store writes the word in a cycle without a read at the bank. The next word's
  // A beat is taken in the cycle after the write, so that word waits from three cycles later.
  function automatic void settle(inout side_t side, inout outcome_t out);
    out.written = side.wait_cycle != 3'd0 && out.grant == 4'b0000;
    if (out.written) begin
      side.wait_cycle = 3'd0;
      side.recent = 2'd3;
    end else if (side.wait_cycle != 3'd0) begin
      side.wait_cycle = side.wait_cycle + 3'd1;
    end else if (side.recent != 2'd0) begin
      side.recent = side.recent - 2'd1;
    end

    side.held = out.valid & ~out.grant;
    for (int c = 0; c < 4; c++) begin
      side.address[c] = side.held[c] ? out.address[c] : 8'h00;
    end
    side.granted = request_after_grant ? 4'b0000 : out.grant;
  endfunction

  function automatic logic [3:0] bank_vector(input logic bit_value);
    logic [3:0] vector;
    vector = '0;
    vector[BANK] = bit_value;
    return vector;
  endfunction

  // Both revisions take the same stimulus, and each derives its requests from its own
  // grants. The result names the first output that differs, or is empty.
  function automatic string cycle(inout node_t node, input stimulus_t stimulus,
                                  output outcome_t base_out, output outcome_t eco_out);
    logic [3:0] due_before;

    present(node.base, stimulus, base_out);
    viu_ref_pkg::ref_arb_step(node.arb_base, base_out.valid, base_out.address, bank_vector(base_out.block),
                              base_out.grant);
    base_out.pointer = node.arb_base.ptr[BANK];
    settle(node.base, base_out);

    present(node.eco, stimulus, eco_out);
    due_before = node.arb_eco.write_due;
    viu_ref_eco_pkg::ref_arb_step(node.arb_eco, eco_out.valid, eco_out.address, bank_vector(eco_out.block),
                                  eco_out.grant);
    eco_out.pointer = node.arb_eco.ptr[BANK];
    settle(node.eco, eco_out);

    if (base_out.wait_cycle > 3'd5) begin
      return "base word past its fifth cycle of waiting";
    end
    if (eco_out.wait_cycle > 3'd6) begin
      return "word past its sixth cycle of waiting";
    end
    if (due_before != bank_vector(eco_out.due)) begin
      return "bank_due against the model's write_due";
    end
    for (int b = 0; b < 4; b++) begin
      if (b != BANK && (node.arb_base.ptr[b] != 2'd0 || node.arb_eco.ptr[b] != 2'd0)) begin
        return "pointer of a bank without requests";
      end
    end
    if (base_out.valid != eco_out.valid || base_out.address != eco_out.address) begin
      return "req_valid or req_addr";
    end
    if (base_out.grant != eco_out.grant) begin
      return "req_grant";
    end
    if (base_out.written != eco_out.written) begin
      return "cycle of the setup write";
    end
    if (base_out.pointer != eco_out.pointer) begin
      return "round-robin pointer";
    end
    return "";
  endfunction

  function automatic logic starved_present(input eco_arb_t arb, input logic [3:0] valid);
    for (int c = 0; c < 4; c++) begin
      if (valid[c] && arb.refused[c] == 2'd3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string cycle_text(input int number, input stimulus_t stimulus, input eco_arb_t counters,
                                       input outcome_t base_out, input outcome_t eco_out);
    string words;
    words = "";
    for (int c = 0; c < 4; c++) begin
      words = {words, base_out.valid[c] ? $sformatf(" %h", base_out.address[c]) : " --"};
    end
    return {$sformatf("  cycle %0d: write %0d, requests%s, wait %0d, counters %0d %0d %0d %0d,", number,
                      stimulus.write, words, eco_out.wait_cycle, counters.refused[0], counters.refused[1],
                      counters.refused[2], counters.refused[3]),
            $sformatf(" grant base %b revision %b, pointer base %0d revision %0d, write base %0d revision %0d",
                      base_out.grant, eco_out.grant, base_out.pointer, eco_out.pointer, base_out.written,
                      eco_out.written)};
  endfunction

  function automatic void reset_node(output node_t node);
    node = '0;
    viu_ref_pkg::ref_arb_reset(node.arb_base);
    viu_ref_eco_pkg::ref_arb_reset(node.arb_eco);
  endfunction

  // the search's words are renamed after every cycle, so its traces are too
  function automatic string replay(input stimulus_t trace[$], input int shown, input logic renamed);
    node_t node;
    eco_arb_t previous;
    outcome_t base_out;
    outcome_t eco_out;
    string result;

    reset_node(node);
    foreach (trace[i]) begin
      previous = node.arb_eco;
      result = cycle(node, trace[i], base_out, eco_out);
      if (renamed) begin
        rename(node.base);
        rename(node.eco);
      end
      if (i >= trace.size() - shown) begin
        $display("%s", cycle_text(i + 1, trace[i], previous, base_out, eco_out));
      end
    end
    return result;
  endfunction

  function automatic void show_trace(input string difference, input stimulus_t trace[$], input int shown,
                                     input logic renamed);
    if (replay(trace, shown, renamed) != difference) begin
      $display("FAIL the trace above does not end in the difference");
    end
  endfunction

  // Search. Only equality of words matters to the arbiter, so held words are renamed 0 to 3
  // in order of cluster, and a free cluster either stays idle, joins a word already asked
  // for or takes the lowest unused one. Each partition of the requesters is then tried once.

  function automatic logic [63:0] side_key(input side_t side);
    logic [7:0] labels;
    for (int c = 0; c < 4; c++) begin
      labels[2 * c +: 2] = side.address[c][5:4];
    end
    return {43'd0, side.held, labels, side.granted, side.wait_cycle, side.recent};
  endfunction

  function automatic logic [63:0] node_key(input node_t node);
    return {9'd0, node.arb_base.ptr[BANK], node.arb_eco.ptr[BANK], node.arb_eco.refused,
            node.arb_eco.write_due[BANK], side_key(node.base)[20:0], side_key(node.eco)[20:0]};
  endfunction

  function automatic void rename(inout side_t side);
    logic [3:0] seen;
    logic [1:0] name [4];
    int next_name;

    seen = '0;
    next_name = 0;
    for (int c = 0; c < 4; c++) begin
      if (side.held[c]) begin
        if (!seen[side.address[c][5:4]]) begin
          seen[side.address[c][5:4]] = 1'b1;
          name[side.address[c][5:4]] = 2'(next_name);
          next_name++;
        end
        side.address[c] = word_address(int'(name[side.address[c][5:4]]));
      end
    end
  endfunction

  function automatic logic [3:0] words_in_use(input side_t side);
    logic [3:0] used;
    used = '0;
    for (int c = 0; c < 4; c++) begin
      if (side.held[c]) begin
        used[side.address[c][5:4]] = 1'b1;
      end
    end
    return used;
  endfunction

  stimulus_t choices[$];
  int choice_first [16][16];
  int choice_count [16][16];

  // request choices for each set of free clusters and set of words held
  function automatic void build_choices();
    int code;
    int digit;
    logic [3:0] used;
    logic canonical;
    stimulus_t stimulus;

    for (int free = 0; free < 16; free++) begin
      for (int held_words = 0; held_words < 16; held_words++) begin
        choice_first[free][held_words] = choices.size();
        for (int pattern = 0; pattern < 625; pattern++) begin
          code = pattern;
          used = 4'(held_words);
          canonical = 1'b1;
          stimulus = '0;
          for (int c = 0; c < 4; c++) begin
            digit = code % 5;
            code = code / 5;
            if (digit != 0) begin
              if (!free[c]) begin
                canonical = 1'b0;
              end else if (!used[digit - 1]) begin
                for (int w = 0; w < digit - 1; w++) begin
                  canonical &= used[w];
                end
              end
              used[digit - 1] = 1'b1;
              stimulus.ask[c] = 1'b1;
              stimulus.address[c] = word_address(digit - 1);
            end
          end
          if (canonical) begin
            choices.push_back(stimulus);
          end
        end
        choice_count[free][held_words] = choices.size() - choice_first[free][held_words];
      end
    end
  endfunction

  // statistics of a search or a run
  typedef struct {
    longint cycles;
    longint fifth_cycles;
    longint fifth_starved;
    longint starved_cycles;
    longint puts_off;
  } tally_t;

  function automatic void tally(inout tally_t counts, input eco_arb_t previous, input outcome_t eco_out);
    counts.cycles++;
    if (starved_present(previous, eco_out.valid)) begin
      counts.starved_cycles++;
    end
    if (eco_out.wait_cycle == 3'd5) begin
      counts.fifth_cycles++;
      if (starved_present(previous, eco_out.valid)) begin
        counts.fifth_starved++;
      end
      if (eco_out.grant != 4'b0000) begin
        counts.puts_off++;
      end
    end
  endfunction

  task automatic search(input int depth_limit);
    node_t current [longint];
    real current_paths [longint];
    node_t next_nodes [longint];
    real next_paths [longint];
    link_t seen [longint];
    node_t node;
    node_t next_node;
    stimulus_t stimulus;
    outcome_t base_out;
    outcome_t eco_out;
    tally_t counts;
    string difference;
    logic [3:0] free;
    logic [3:0] used;
    logic [63:0] key;
    logic [63:0] next_key;
    int writes;
    int depth;
    int new_states;
    real patterns;
    logic closed;
    stimulus_t trace[$];
    logic [63:0] walk;

    counts = '{default: 0};
    reset_node(node);
    key = node_key(node);
    current[key] = node;
    current_paths[key] = 1.0;
    seen[key] = '{root: 1'b1, parent: '0, stimulus: '0};
    closed = 1'b0;
    difference = "";
    depth = 0;
    patterns = 1.0;

    while (depth < depth_limit && !closed && difference == "") begin
      depth++;
      next_nodes.delete();
      next_paths.delete();
      new_states = 0;
      foreach (current[state_key]) begin
        node = current[state_key];
        free = free_clusters(node.base) | free_clusters(node.eco);
        used = words_in_use(node.base) | words_in_use(node.eco);
        writes = (node.base.wait_cycle == 3'd0 && node.base.recent == 2'd0)
                 || (node.eco.wait_cycle == 3'd0 && node.eco.recent == 2'd0) ? 2 : 1;
        for (int write = 0; write < writes && difference == ""; write++) begin
          for (int i = 0; i < choice_count[free][used] && difference == ""; i++) begin
            stimulus = choices[choice_first[free][used] + i];
            stimulus.write = write == 1;
            next_node = node;
            difference = cycle(next_node, stimulus, base_out, eco_out);
            tally(counts, node.arb_eco, eco_out);
            if (difference != "") begin
              key = state_key;
              break;
            end
            rename(next_node.base);
            rename(next_node.eco);
            next_key = node_key(next_node);
            if (next_nodes.exists(next_key)) begin
              next_paths[next_key] += current_paths[state_key];
            end else begin
              next_nodes[next_key] = next_node;
              next_paths[next_key] = current_paths[state_key];
            end
            if (!seen.exists(next_key)) begin
              seen[next_key] = '{root: 1'b0, parent: state_key, stimulus: stimulus};
              new_states++;
            end
          end
        end
        if (difference != "") begin
          break;
        end
      end
      if (difference != "") begin
        break;
      end
      patterns = 0.0;
      foreach (next_paths[state_key]) begin
        patterns += next_paths[state_key];
      end
      closed = new_states == 0;
      current = next_nodes;
      current_paths = next_paths;
    end

    if (difference != "") begin
      failures++;
      trace.push_front(stimulus);
      walk = key;
      while (!seen[walk].root) begin
        trace.push_front(seen[walk].stimulus);
        walk = seen[walk].parent;
      end
      $display("FAIL first difference in the search, %s, cycle %0d after a core reset:", difference, trace.size());
      show_trace(difference, trace, trace.size(), 1'b1);
      return;
    end

    $display("search: depth %0d, %0d states, %.4g patterns of %0d cycles, %0d cycles compared", depth, seen.num(),
             patterns, depth, counts.cycles);
    $display("search: %0d cycles with a write in its fifth cycle of waiting, %0d of them with a starved cluster",
             counts.fifth_cycles, counts.fifth_starved);
    $display("search: %0d cycles with a starved cluster requesting, %0d writes put off", counts.starved_cycles,
             counts.puts_off);
    if (closed) begin
      $display("search: depth %0d reached no new state, so every depth is covered", depth);
    end else begin
      $display("search: stopped at depth %0d with new states still found", depth);
    end
    if (counts.fifth_cycles == 0 || counts.starved_cycles == 0) begin
      failures++;
      $display("FAIL search never had a write in its fifth cycle or a starved cluster");
    end
  endtask

  // Random run with whole addresses, own words and two shared words, and no renaming.

  logic [31:0] seed;

  function automatic logic [31:0] draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  task automatic random_run(input int cycles);
    node_t node;
    eco_arb_t previous;
    stimulus_t stimulus;
    stimulus_t trace[$];
    outcome_t base_out;
    outcome_t eco_out;
    tally_t counts;
    string difference;
    int ask_percent;
    int write_percent;
    int pick;

    counts = '{default: 0};
    reset_node(node);
    for (int i = 0; i < cycles; i++) begin
      // load and write rate change every 500 cycles, with a core reset
      if (i % 500 == 0) begin
        ask_percent = 20 + int'(draw() % 81);
        write_percent = 10 + int'(draw() % 91);
        reset_node(node);
        trace.delete();
      end

      stimulus = '0;
      for (int c = 0; c < 4; c++) begin
        stimulus.ask[c] = int'(draw() % 100) < ask_percent;
        pick = int'(draw() % 10);
        stimulus.address[c] = pick < 5 ? own_address(c) : (pick < 8 ? WORD_A : WORD_B);
      end
      stimulus.write = int'(draw() % 100) < write_percent;
      trace.push_back(stimulus);

      previous = node.arb_eco;
      difference = cycle(node, stimulus, base_out, eco_out);
      tally(counts, previous, eco_out);
      if (difference != "") begin
        failures++;
        $display("FAIL first difference in the random run, %s, cycle %0d after a core reset:", difference, trace.size());
        show_trace(difference, trace, 12, 1'b0);
        return;
      end
    end
    $display("random: %0d cycles compared", counts.cycles);
    $display("random: %0d cycles with a write in its fifth cycle of waiting, %0d of them with a starved cluster",
             counts.fifth_cycles, counts.fifth_starved);
    $display("random: %0d cycles with a starved cluster requesting, %0d writes put off", counts.starved_cycles,
             counts.puts_off);
    if (cycles != 0 && (counts.fifth_cycles == 0 || counts.starved_cycles == 0)) begin
      failures++;
      $display("FAIL random run never had a write in its fifth cycle or a starved cluster");
    end
  endtask

  int depth_limit;
  int cycles;

  initial begin
    failures = 0;
    request_after_grant = $test$plusargs("request_after_grant");
    if (!$value$plusargs("depth=%d", depth_limit)) begin
      depth_limit = 64;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 10000000;
    end
    if (!$value$plusargs("seed=%d", seed) || seed == 0) begin
      seed = 1;
    end

    // the base package must come without the revision's fields
    if ($bits(base_arb_t) != 8 || $bits(eco_arb_t) != 20) begin
      $display("FAIL arbiter state of %0d and %0d bits, expected 8 without and 20 with starvation priority",
               $bits(base_arb_t), $bits(eco_arb_t));
      $fatal(1, "packages compiled with the wrong rules");
    end

    $display("requests %s in the cycle after a grant", request_after_grant ? "may rise" : "stay low");
    build_choices();
    search(depth_limit);
    $display("random: seed %0d", seed);
    random_run(cycles);

    if (failures != 0) begin
      $display("arbiter rules compared: FAIL");
      $fatal(1, "arbitration rules compared with failures");
    end
    $display("arbiter rules compared: PASS");
    $finish;
  end

endmodule
