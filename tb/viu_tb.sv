module viu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import viu_pkg::*;
  import viu_ref_pkg::*;

  localparam int TAGS = 256;
  localparam int IDS = 64;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FSTATUS = 12'h008;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_QUAD_COUNT = 12'h018;
  localparam logic [11:0] REG_BEAT_COUNT = 12'h01C;
  localparam logic [11:0] REG_REFUSE_COUNT = 12'h020;
  localparam logic [11:0] REG_MERGE_COUNT = 12'h024;

`ifdef VIU_MERGE_DISABLE
  localparam logic [31:0] ID_VALUE = 32'h5649_5502;
  localparam logic [31:0] CTRL_BITS = 32'h0000_0003;
`else
  localparam logic [31:0] ID_VALUE = 32'h5649_5501;
  localparam logic [31:0] CTRL_BITS = 32'h0000_0001;
`endif
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0080;

  // core reset latency in clk edges, counted from the first edge at which rst_n is low
  // (clear and load) or high again (release)
  localparam int READY_CLEAR_EDGE = 4;
  localparam int RESET_LOAD_EDGE = 5;
  localparam int RELEASE_EDGE = 5;
  localparam int FLAG_STRETCH = 10;

  // core side
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic quad_valid = 1'b0;
  wire quad_ready;
  logic [63:0] quad_data = '0;
  logic setup_valid = 1'b0;
  wire setup_ready;
  logic [127:0] setup_data = '0;
  wire setup_free_valid;
  wire [5:0] setup_free_id;
  wire [3:0] rf_valid;
  logic [3:0] rf_ready = '0;
  wire [127:0] rf_data [4];
  wire [7:0] rf_tag [4];
  wire [1:0] rf_pixel [4];
  wire [1:0] rf_attr [4];
  wire [3:0] rf_last;

  // fabric side
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [11:0] scan_out;

  viu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_data        (quad_data),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_data       (setup_data),
    .setup_free_valid (setup_free_valid),
    .setup_free_id    (setup_free_id),
    .rf0_valid        (rf_valid[0]),
    .rf0_ready        (rf_ready[0]),
    .rf0_data         (rf_data[0]),
    .rf0_tag          (rf_tag[0]),
    .rf0_pixel        (rf_pixel[0]),
    .rf0_attr         (rf_attr[0]),
    .rf0_last         (rf_last[0]),
    .rf1_valid        (rf_valid[1]),
    .rf1_ready        (rf_ready[1]),
    .rf1_data         (rf_data[1]),
    .rf1_tag          (rf_tag[1]),
    .rf1_pixel        (rf_pixel[1]),
    .rf1_attr         (rf_attr[1]),
    .rf1_last         (rf_last[1]),
    .rf2_valid        (rf_valid[2]),
    .rf2_ready        (rf_ready[2]),
    .rf2_data         (rf_data[2]),
    .rf2_tag          (rf_tag[2]),
    .rf2_pixel        (rf_pixel[2]),
    .rf2_attr         (rf_attr[2]),
    .rf2_last         (rf_last[2]),
    .rf3_valid        (rf_valid[3]),
    .rf3_ready        (rf_ready[3]),
    .rf3_data         (rf_data[3]),
    .rf3_tag          (rf_tag[3]),
    .rf3_pixel        (rf_pixel[3]),
    .rf3_attr         (rf_attr[3]),
    .rf3_last         (rf_last[3]),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .scan_en          (1'b0),
    .scan_in          (12'h000),
    .scan_out         (scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  int errors = 0;
  int cycle = 0;
  int watchdog_cycles = 60000;
  bit monitor_on = 1'b0;
  bit ahb_monitor_on = 1'b0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  // random numbers
  // A private generator keeps the traffic identical in every simulator.
  int unsigned traffic_state = 32'h1234_5677;
  int unsigned program_state = 32'h0BAD_F00D;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk is 2.5 ns with an offset that is no multiple of the clk period
  // A run moves the phase of hclk against clk by setting hclk_shift, which
  // lengthens one low half period.
  real hclk_offset = 0.37;
  real hclk_shift = 0.0;

  initial begin
    void'($value$plusargs("hclk_offset=%f", hclk_offset));
    #(hclk_offset);
    forever begin
      #1.25;
      hclk = ~hclk;
      if (!hclk && hclk_shift > 0.0) begin
        #(hclk_shift);
        hclk_shift = 0.0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  task automatic tick();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  // primitives
  typedef struct packed {
    logic [31:0] aq;
    logic [31:0] bq;
    logic [31:0] cq;
    logic [1:0] count;
    logic [3:0][1:0] modes;
    logic [1:0] provoking;
    logic [3:0][3:0][31:0] a;
    logic [3:0][3:0][31:0] b;
    logic [3:0][3:0][31:0] c;
  } prim_t;

  typedef struct packed {
    logic [127:0] data;
    logic [5:0] id;
    logic header;
    logic last;
    logic duplicate;
  } beat_t;

  typedef struct packed {
    logic [5:0] id;
    logic [10:0] x;
    logic [10:0] y;
    logic [15:0] coverage;
    logic [3:0] mask;
    logic [1:0] location;
    logic [1:0] sample;
    logic [1:0] count;
    logic last;
    logic spare;
    logic after_packet;
  } quad_t;

  prim_t prim_data [IDS];
  bit prim_used [IDS];
  bit prim_written [IDS];
  bit prim_closed [IDS];
  bit prim_generated [IDS];
  int prim_release_cycle [IDS];
  int prims_created = 0;
  int prims_open = 0;
  int releases = 0;

  beat_t setup_queue [$];
  quad_t quad_queue [$];

  // quads in flight, by tag
  bit tag_busy [TAGS];
  bit tag_accepted [TAGS];
  bit tag_covered [TAGS];
  int tag_arrival [TAGS];
  int tag_port [TAGS];
  int tag_beats [TAGS];
  int tag_next [TAGS];
  int tag_prim [TAGS];
  int tag_expected_port [TAGS];
  logic [127:0] tag_expect [TAGS][16];
  logic [1:0] tag_modes [TAGS][4];
  int tag_pointer = 0;
  int covered_outstanding = 0;
  int empty_tag [$];
  int empty_arrival [$];

  // Covered quads go to clusters 0, 1, 2, 3, 0 and so on while no cluster is
  // short of credits. A queue never holds more than the quads sent to its
  // cluster and not yet finished on its port, so the order is predicted
  // until that count could reach 64.
  int round_robin_next = 0;
  bit round_robin_known = 1'b1;
  int cluster_outstanding [4];

  // per port
  int port_tag [4];
  int port_last_arrival [4];
  bit port_stalled [4];
  logic [140:0] port_held [4];

  // counters
  int arrival_count = 0;
  int quads_accepted = 0;
  int quads_done = 0;
  int beats_total = 0;
  int beats_port [4];
  int early_quads = 0;
  int window_start = -1;
  int window_end = -1;
  int window_beats = 0;
  int first_beat_cycle = -1;

  // beat cycles of each port during a mirrored batch
  bit mirror_on = 1'b0;
  int mirror_beats [4][$];

  // expected ERROR register
  logic [2:0] error_expect = '0;
  logic [5:0] error_id_expect = '0;

  // traffic knobs
  bit traffic_on = 1'b0;
  int traffic_prims_left = 0;
  int traffic_lookahead = 6;
  int traffic_attrs_min = 1;
  int traffic_attrs_max = 4;
  int traffic_quads_min = 1;
  int traffic_quads_max = 8;
  int traffic_special_percent = 0;
  int traffic_empty_percent = 0;
  int traffic_reserved_percent = 0;
  int traffic_mismatch_percent = 0;
  int traffic_early_percent = 0;
  int traffic_spare_percent = 0;
  logic [3:0] traffic_bank_mask = 4'hF;
  int setup_gap_percent = 0;
  int quad_gap_percent = 0;
  int rf_policy [4];
  int rf_stall_percent [4];
  int rf_stall_length [4];
  int rf_burst_left [4];
  bit rf_burst_ready [4];
  logic [3:0] rf_hold = '0;

`ifdef VIU_MERGE_DISABLE
  // CTRL.merge_disable as the run last wrote it
  bit merge_disabled = 1'b0;
  logic [31:0] merge_held = '0;
  int merge_switches = 0;
  int merge_pulses = 0;
`endif

  // driver state
  bit quad_presented = 1'b0;
  int quad_presented_tag = 0;
  bit setup_presented = 1'b0;
  bit quad_junk = 1'b0;
  bit setup_junk = 1'b0;
  int setup_header_cycle = -1;

  // core reset tracking
  bit rst_n_request = 1'b0;
  bit rst_low = 1'b1;
  bit power_on_done = 1'b0;
  bit reset_seen = 1'b0;
  bit clear_pending = 1'b0;
  int fall_cycle = 0;
  int rise_cycle = 0;
  int ready_delay_quad = -1;
  int ready_delay_setup = -1;
  int ids_at_reset [$];
  int first_quad_cycle = -1;
  int first_setup_cycle = -1;
  bit valid_dropped = 1'b0;
  real flag_set_ns = -1.0;
  real flag_end_ns = -1.0;

  // With reset_hold_valid set, both ports keep valid high with junk from the
  // fall of rst_n until the cycle in which their ready is expected back, and
  // present real traffic from that cycle on.
  bit reset_hold_valid = 1'b0;

  // pixels whose beats are printed, by primitive
  logic [3:0] show_pixels [IDS];

  // random primitives and quads
  // Generators and model calls are class methods, because Verilator inlines a
  // plain function into every caller and the build then takes many minutes.
  typedef struct packed {
    logic [1:0] count;
    logic last;
    logic covered;
    logic [7:0] reserved_percent;
    logic [7:0] mismatch_percent;
    logic [7:0] spare_percent;
    logic [7:0] early_percent;
  } quad_choice_t;

  class stimulus;

    static function int unsigned next_random(inout int unsigned state);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    static function logic [31:0] special_float(inout int unsigned state);
      case (next_random(state) % 18)
        0: return 32'h0000_0000;
        1: return 32'h8000_0000;
        2: return 32'h0000_0001;
        3: return 32'h807F_FFFF;
        4: return 32'h0080_0000;
        5: return 32'h7F80_0000;
        6: return 32'hFF80_0000;
        7: return 32'h7FC0_0000;
        8: return 32'h7F80_0001;
        9: return 32'hFFFF_FFFF;
        10: return 32'h7F7F_FFFF;
        11: return 32'hFF7F_FFFF;
        12: return 32'h3F80_0000;
        13: return 32'h0100_0000;
        14: return 32'h7E80_0000;
        15: return 32'h0080_0001;
        16: return 32'h3400_0000;
        default: return next_random(state);
      endcase
    endfunction

    // sign * value * 2^-shift, for values that binary32 holds exactly
    static function logic [31:0] exact(input bit sign, input int value, input int shift);
      return ref_round(sign, ref_wide_t'(value), -shift);
    endfunction

    static function logic [31:0] coefficient(inout int unsigned state, input int low, input int high,
                                             input bit signed_value, input int special_percent);
      logic sign;
      logic [7:0] exponent;
      if (int'(next_random(state) % 100) < special_percent) begin
        return special_float(state);
      end
      sign = signed_value ? 1'(next_random(state)) : 1'b0;
      exponent = 8'(low + int'(next_random(state) % (high - low + 1)));
      return {sign, exponent, 23'(next_random(state))};
    endfunction

    static function prim_t make_prim(inout int unsigned state, input int attrs, input int special_percent);
      prim_t p;
      p = '0;
      p.count = 2'(attrs - 1);
      p.provoking = 2'(next_random(state));
      p.aq = coefficient(state, 106, 117, 1'b1, special_percent);
      p.bq = coefficient(state, 106, 117, 1'b1, special_percent);
      p.cq = coefficient(state, 126, 127, 1'b0, special_percent);
      for (int attr = 0; attr < 4; attr++) begin
        p.modes[attr] = 2'(next_random(state));
        for (int comp = 0; comp < 4; comp++) begin
          if (attr < attrs) begin
            p.a[attr][comp] = coefficient(state, 105, 124, 1'b1, special_percent);
            p.b[attr][comp] = coefficient(state, 105, 124, 1'b1, special_percent);
            p.c[attr][comp] = coefficient(state, 115, 135, 1'b1, special_percent);
          end
        end
      end
      return p;
    endfunction

    static function quad_t make_quad(inout int unsigned state, input int id, input quad_choice_t choice);
      quad_t q;
      int shape;
      q = '0;
      q.id = 6'(id);
      q.x = 11'(next_random(state));
      q.y = 11'(next_random(state));
      if (next_random(state) % 10 == 0) begin
        q.x = next_random(state) % 2 == 0 ? 11'h000 : 11'h7FF;
      end
      if (next_random(state) % 10 == 0) begin
        q.y = next_random(state) % 2 == 0 ? 11'h000 : 11'h7FF;
      end
      shape = int'(next_random(state) % 100);
      if (!choice.covered) begin
        q.coverage = '0;
      end else if (shape < 30) begin
        q.coverage = 16'hFFFF;
      end else if (shape < 50) begin
        q.coverage = 16'(1 + next_random(state) % 15);
        q.coverage = q.coverage << (4 * (next_random(state) % 4));
      end else begin
        q.coverage = 16'(next_random(state));
        if (q.coverage == '0) begin
          q.coverage = 16'h8000;
        end
      end
      q.mask = next_random(state) % 100 < 60 ? 4'hF : 4'(next_random(state));
      q.location = 2'(next_random(state) % 3);
      if (choice.covered && next_random(state) % 100 < choice.reserved_percent) begin
        q.location = 2'd3;
      end
      q.sample = 2'(next_random(state));
      q.count = choice.count;
      if (choice.covered && next_random(state) % 100 < choice.mismatch_percent) begin
        q.count = 2'(int'(q.count) + 1 + int'(next_random(state) % 3));
      end
      q.last = choice.last;
      q.spare = 1'(next_random(state) % 100 < choice.spare_percent);
      q.after_packet = 1'(next_random(state) % 100 >= choice.early_percent);
      return q;
    endfunction

  endclass

  function automatic int draw(input int limit);
    return int'(stimulus::next_random(traffic_state) % limit);
  endfunction

  function automatic int pick(input int limit);
    return int'(stimulus::next_random(program_state) % limit);
  endfunction

  function automatic prim_t random_prim(input int attrs, input int special_percent);
    return stimulus::make_prim(traffic_state, attrs, special_percent);
  endfunction

  function automatic quad_t random_quad(input int id, input bit last, input bit covered);
    quad_choice_t choice;
    choice.count = prim_data[id].count;
    choice.last = last;
    choice.covered = covered;
    choice.reserved_percent = 8'(traffic_reserved_percent);
    choice.mismatch_percent = 8'(traffic_mismatch_percent);
    choice.spare_percent = 8'(traffic_spare_percent);
    choice.early_percent = 8'(traffic_early_percent);
    return stimulus::make_quad(traffic_state, id, choice);
  endfunction

  function automatic logic [127:0] header_word(input int id, input prim_t p);
    return {14'h0, p.provoking, p.modes, p.count, 6'(id), p.cq, p.bq, p.aq};
  endfunction

  function automatic logic [63:0] quad_word(input quad_t q, input int tag);
    return {q.spare, q.last, 8'(tag), q.count, q.sample, q.location, q.mask, q.coverage, q.y, q.x, q.id};
  endfunction

  // queues toward the ports
  function automatic void queue_packet(input int id, input prim_t p, input bit duplicate);
    beat_t beat;
    if (!duplicate) begin
      prim_data[id] = p;
      prim_used[id] = 1'b1;
      prim_written[id] = 1'b0;
      prim_closed[id] = 1'b0;
      prim_generated[id] = 1'b0;
      prims_created++;
    end
    beat = '0;
    beat.id = 6'(id);
    beat.duplicate = duplicate;
    beat.header = 1'b1;
    beat.data = header_word(id, p);
    setup_queue.push_back(beat);
    beat.header = 1'b0;
    for (int attr = 0; attr <= int'(p.count); attr++) begin
      beat.data = p.a[attr];
      setup_queue.push_back(beat);
      beat.data = p.b[attr];
      setup_queue.push_back(beat);
      beat.data = p.c[attr];
      beat.last = 1'(attr == int'(p.count));
      setup_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_quad(input quad_t q);
    quad_queue.push_back(q);
  endfunction

  function automatic int pick_free_id(input logic [3:0] banks);
    int candidates [$];
    for (int id = 0; id < IDS; id++) begin
      if (!prim_used[id] && banks[id % 4]) begin
        candidates.push_back(id);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[draw(candidates.size())];
  endfunction

  function automatic void generate_prim(input int id);
    int attrs;
    int quads;
    prim_t p;
    attrs = traffic_attrs_min + draw(traffic_attrs_max - traffic_attrs_min + 1);
    quads = traffic_quads_min + draw(traffic_quads_max - traffic_quads_min + 1);
    p = random_prim(attrs, traffic_special_percent);
    queue_packet(id, p, 1'b0);
    prim_generated[id] = 1'b1;
    prims_open++;
    for (int i = 0; i < quads; i++) begin
      queue_quad(random_quad(id, 1'(i == quads - 1), 1'(draw(100) >= traffic_empty_percent)));
    end
  endfunction

  // tags
  function automatic int allocate_tag();
    for (int i = 0; i < TAGS; i++) begin
      int tag;
      tag = (tag_pointer + i) % TAGS;
      if (!tag_busy[tag]) begin
        tag_pointer = (tag + 1) % TAGS;
        tag_busy[tag] = 1'b1;
        tag_accepted[tag] = 1'b0;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void free_tag(input int tag);
    tag_busy[tag] = 1'b0;
    tag_accepted[tag] = 1'b0;
  endfunction

  // expected results of a quad, fixed when the quad is accepted
  class expectation;

    static function logic [31:0] pixel_w(input prim_t p, input logic [31:0] x, input logic [31:0] y);
      return ref_w(p.aq, p.bq, p.cq, x, y);
    endfunction

    static function logic [31:0] component(input logic [1:0] mode, input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c, input logic [31:0] x, input logic [31:0] y,
                                           input logic [31:0] w);
      return ref_component(mode, a, b, c, x, y, w);
    endfunction

    static function logic [15:0][127:0] quad_results(input prim_t p, input quad_t q);
      logic [15:0][127:0] results;
      logic [2:0] code;
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] w;
      results = '0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        code = ref_point_code(q.location, q.sample, q.coverage[4*pixel +: 4], q.mask);
        x = ref_point_x(q.x, 2'(pixel), code);
        y = ref_point_y(q.y, 2'(pixel), code);
        w = pixel_w(p, x, y);
        for (int attr = 0; attr <= int'(p.count); attr++) begin
          for (int comp = 0; comp < 4; comp++) begin
            results[4*attr + pixel][32*comp +: 32] =
              component(p.modes[attr], p.a[attr][comp], p.b[attr][comp], p.c[attr][comp], x, y, w);
          end
        end
      end
      return results;
    endfunction

  endclass

  function automatic void expect_quad(input int tag, input quad_t q);
    logic [15:0][127:0] results;
    results = expectation::quad_results(prim_data[q.id], q);
    tag_beats[tag] = 4 * (int'(prim_data[q.id].count) + 1);
    tag_prim[tag] = int'(q.id);
    for (int attr = 0; attr < 4; attr++) begin
      tag_modes[tag][attr] = prim_data[q.id].modes[attr];
    end
    for (int index = 0; index < 16; index++) begin
      tag_expect[tag][index] = results[index];
    end
  endfunction

  // scoreboard after a core reset
  function automatic void clear_scoreboard();
    ids_at_reset.delete();
    for (int id = 0; id < IDS; id++) begin
      if (prim_used[id]) begin
        ids_at_reset.push_back(id);
      end
      prim_used[id] = 1'b0;
      prim_written[id] = 1'b0;
      prim_closed[id] = 1'b0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      free_tag(tag);
    end
    for (int port = 0; port < 4; port++) begin
      port_tag[port] = -1;
      port_stalled[port] = 1'b0;
      cluster_outstanding[port] = 0;
    end
    round_robin_next = 0;
    round_robin_known = 1'b1;
    setup_queue.delete();
    quad_queue.delete();
    empty_tag.delete();
    empty_arrival.delete();
    quad_presented = 1'b0;
    setup_presented = 1'b0;
    covered_outstanding = 0;
    prims_open = 0;
    error_expect = '0;
    clear_pending = 1'b0;
  endfunction

  // core drivers, a fifth of a period after the rising edge
  function automatic void drive_core();
    bit junk;

    // core reset pin
    if (rst_n_request != rst_n) begin
      rst_n = rst_n_request;
      if (!rst_n_request) begin
        fall_cycle = cycle;
        rst_low = 1'b1;
        if (power_on_done) begin
          reset_seen = 1'b1;
          clear_pending = 1'b1;
        end
      end else begin
        rise_cycle = cycle;
        rst_low = 1'b0;
        if (!power_on_done) begin
          monitor_on = 1'b1;
        end
      end
    end

    // the reset has emptied the block by now, so new traffic can be queued
    if (clear_pending && cycle >= fall_cycle + RESET_LOAD_EDGE + 1) begin
      clear_scoreboard();
    end

    // Inputs stay valid while rst_n is low, to show that nothing is taken, and
    // stay idle from its rise until the scoreboard has been cleared.
    junk = power_on_done && (rst_low || clear_pending);

    // traffic generator
    if (traffic_on && !junk && traffic_prims_left > 0 && prims_open < traffic_lookahead) begin
      int id;
      id = pick_free_id(traffic_bank_mask);
      if (id >= 0) begin
        generate_prim(id);
        traffic_prims_left--;
      end
    end

    // quad port
    quad_junk = junk || (reset_hold_valid && reset_seen && (rst_low || cycle < rise_cycle + RELEASE_EDGE));
    if (quad_junk) begin
      if (quad_presented) begin
        free_tag(quad_presented_tag);
        quad_presented = 1'b0;
      end
      quad_valid = rst_low || reset_hold_valid;
      quad_data = quad_word(random_quad(draw(IDS), 1'b0, 1'b0), TAGS - 1);
    end else if (!quad_presented) begin
      quad_valid = 1'b0;
      if (traffic_on && quad_queue.size() > 0 && draw(100) >= quad_gap_percent) begin
        quad_t q;
        q = quad_queue[0];
        if (!q.after_packet || prim_written[q.id]) begin
          int tag;
          tag = allocate_tag();
          if (tag >= 0) begin
            quad_presented = 1'b1;
            quad_presented_tag = tag;
            quad_valid = 1'b1;
            quad_data = quad_word(q, tag);
          end
        end
      end
    end

    // setup port
    setup_junk = junk || (reset_hold_valid && reset_seen && (rst_low || cycle < rise_cycle + RELEASE_EDGE));
    if (setup_junk) begin
      setup_presented = 1'b0;
      setup_valid = rst_low || reset_hold_valid;
      setup_data = '0;
    end else if (!setup_presented) begin
      setup_valid = 1'b0;
      if (traffic_on && setup_queue.size() > 0 && draw(100) >= setup_gap_percent) begin
        setup_presented = 1'b1;
        setup_valid = 1'b1;
        setup_data = setup_queue[0].data;
        if (setup_queue[0].header) begin
          setup_header_cycle = cycle;
        end
      end
    end

    // register-file ports
    for (int port = 0; port < 4; port++) begin
      bit ready;
      case (rf_policy[port])
        1: ready = draw(100) >= rf_stall_percent[port];
        2: begin
          if (rf_burst_left[port] == 0) begin
            rf_burst_ready[port] = !rf_burst_ready[port];
            rf_burst_left[port] = 1 + draw(rf_burst_ready[port] ? 40 : rf_stall_length[port]);
          end
          rf_burst_left[port]--;
          ready = rf_burst_ready[port];
        end
        default: ready = 1'b1;
      endcase
      rf_ready[port] = ready && !rf_hold[port];
    end
  endfunction

  always @(posedge clk) begin
    #(period_ns * 0.2);
    drive_core();
  end

  // port monitors, on the falling edge
  // At the falling edge, cycle is the number of the last rising edge, and the first
  // rising edge at which rst_n is low is fall_cycle + 1.
  function automatic bit in_reset(input int from_edge);
    if (!reset_seen) begin
      return 1'b0;
    end
    return cycle >= fall_cycle + from_edge && (rst_low || cycle < rise_cycle + RELEASE_EDGE);
  endfunction

  function automatic string reset_edge_text();
    if (rst_low) begin
      return $sformatf("after rising edge %0d since rst_n fell", cycle - fall_cycle);
    end
    return $sformatf("after rising edge %0d since rst_n fell and %0d since it rose (low for %0d cycles)",
                     cycle - fall_cycle, cycle - rise_cycle, rise_cycle - fall_cycle);
  endfunction

  function automatic string taken_text(input logic valid);
    if (valid === 1'b1) begin
      return ", with valid high, so the next edge takes a transfer";
    end
    return "";
  endfunction

  function automatic bit near_reset();
    if (!reset_seen) begin
      return 1'b0;
    end
    return cycle >= fall_cycle && (rst_low || clear_pending || cycle < rise_cycle + RELEASE_EDGE + 2);
  endfunction

  function automatic void accept_quad();
    quad_t q;
    int tag;
    if (first_quad_cycle < 0) begin
      first_quad_cycle = cycle;
    end
    q = quad_queue.pop_front();
    tag = quad_presented_tag;
    quad_presented = 1'b0;
    arrival_count++;
    quads_accepted++;
    tag_accepted[tag] = 1'b1;
    tag_arrival[tag] = arrival_count;
    tag_port[tag] = -1;
    tag_next[tag] = 0;
    tag_covered[tag] = q.coverage != '0;
    if (!prim_used[q.id]) begin
      fail($sformatf("bench sent quad %0d for free primitive %0d", tag, q.id));
    end
    if (!prim_written[q.id]) begin
      early_quads++;
    end
    if (q.last) begin
      if (prim_closed[q.id]) begin
        fail($sformatf("bench sent a second last quad for primitive %0d", q.id));
      end
      prim_closed[q.id] = 1'b1;
      if (prim_generated[q.id]) begin
        prims_open--;
      end
    end
    tag_expected_port[tag] = -1;
    if (tag_covered[tag]) begin
      expect_quad(tag, q);
      covered_outstanding++;
      if (round_robin_known && cluster_outstanding[round_robin_next] < 64) begin
        tag_expected_port[tag] = round_robin_next;
        cluster_outstanding[round_robin_next]++;
        round_robin_next = (round_robin_next + 1) % 4;
      end else begin
        round_robin_known = 1'b0;
      end
      if (q.location == 2'd3) begin
        error_expect[2] = 1'b1;
      end
      if (q.count != prim_data[q.id].count) begin
        error_expect[1] = 1'b1;
      end
    end else begin
      empty_tag.push_back(tag);
      empty_arrival.push_back(arrival_count);
    end
  endfunction

  function automatic void accept_setup_beat();
    beat_t beat;
    if (first_setup_cycle < 0) begin
      first_setup_cycle = cycle;
    end
    beat = setup_queue.pop_front();
    setup_presented = 1'b0;
    if (beat.duplicate && beat.header) begin
      if (!error_expect[0]) begin
        error_id_expect = beat.id;
      end
      error_expect[0] = 1'b1;
    end
    if (!beat.duplicate && beat.last) begin
      prim_written[beat.id] = 1'b1;
    end
  endfunction

  function automatic void take_release();
    int id;
    id = int'(setup_free_id);
    if ($isunknown(setup_free_id)) begin
      fail("setup_free_id unknown while setup_free_valid is high");
    end else if (!prim_used[id]) begin
      fail($sformatf("primitive %0d released but not in use (second release or never written)", id));
    end else if (!prim_written[id]) begin
      fail($sformatf("primitive %0d released before its packet was written", id));
    end else if (!prim_closed[id]) begin
      fail($sformatf("primitive %0d released before its last quad was sent", id));
    end else begin
      prim_used[id] = 1'b0;
      prim_release_cycle[id] = cycle;
      releases++;
    end
  endfunction

  function automatic void free_empty_quads(input int arrival);
    while (empty_arrival.size() > 0 && empty_arrival[0] < arrival) begin
      free_tag(empty_tag[0]);
      void'(empty_tag.pop_front());
      void'(empty_arrival.pop_front());
    end
  endfunction

  function automatic void complete_quad(input int port, input int tag);
    if (tag_expected_port[tag] >= 0) begin
      cluster_outstanding[tag_expected_port[tag]]--;
    end
    port_last_arrival[port] = tag_arrival[tag];
    port_tag[port] = -1;
    covered_outstanding--;
    quads_done++;
    free_tag(tag);
  endfunction

  function automatic void take_beat(input int port);
    int tag;
    int index;
    int attr;
    int pixel;
    logic [127:0] expected;
    tag = int'(rf_tag[port]);
    beats_total++;
    beats_port[port]++;
    if (mirror_on) begin
      mirror_beats[port].push_back(cycle);
    end
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end
    if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
      window_beats++;
    end
    if ($isunknown(rf_tag[port])) begin
      fail($sformatf("rf%0d_tag unknown on a beat", port));
      return;
    end
    if (port_tag[port] < 0) begin
      if (!tag_busy[tag] || !tag_accepted[tag]) begin
        fail($sformatf("rf%0d: beat with tag %0d, which no quad in flight has", port, tag));
        return;
      end
      if (!tag_covered[tag]) begin
        fail($sformatf("rf%0d: results for quad %0d, whose coverage is zero", port, tag));
        return;
      end
      if (tag_port[tag] >= 0) begin
        fail($sformatf("rf%0d: quad %0d already delivered on rf%0d", port, tag, tag_port[tag]));
        return;
      end
      if (tag_arrival[tag] <= port_last_arrival[port]) begin
        fail($sformatf("rf%0d: quad %0d (arrival %0d) after a later quad (arrival %0d)", port, tag, tag_arrival[tag],
                       port_last_arrival[port]));
      end
      if (tag_expected_port[tag] >= 0 && tag_expected_port[tag] != port) begin
        fail($sformatf("quad %0d (arrival %0d) came out on rf%0d, but round robin sends it to cluster %0d", tag,
                       tag_arrival[tag], port, tag_expected_port[tag]));
      end
      tag_port[tag] = port;
      port_tag[port] = tag;
      free_empty_quads(tag_arrival[tag]);
    end else if (tag != port_tag[port]) begin
      fail($sformatf("rf%0d: beat of quad %0d while quad %0d is unfinished", port, tag, port_tag[port]));
      return;
    end
    index = tag_next[tag];
    attr = index / 4;
    pixel = index % 4;
    expected = tag_expect[tag][index];
    if (rf_attr[port] !== 2'(attr) || rf_pixel[port] !== 2'(pixel)) begin
      fail($sformatf("rf%0d: quad %0d beat %0d is attribute %0d pixel %0d, expected attribute %0d pixel %0d", port,
                     tag, index, rf_attr[port], rf_pixel[port], attr, pixel));
    end
    if (show_pixels[tag_prim[tag]][pixel]) begin
      $display("rf%0d: primitive %0d attribute %0d mode %0d pixel %0d, components 0 to 3: got %h %h %h %h, model %h %h %h %h", port,
               tag_prim[tag], attr, tag_modes[tag][attr], pixel, rf_data[port][31:0], rf_data[port][63:32],
               rf_data[port][95:64], rf_data[port][127:96], expected[31:0], expected[63:32], expected[95:64],
               expected[127:96]);
    end
    if (rf_data[port] !== expected) begin
      fail($sformatf("rf%0d: quad %0d (primitive %0d) attribute %0d mode %0d pixel %0d: got %h %h %h %h, expected %h %h %h %h",
                     port, tag, tag_prim[tag], attr, tag_modes[tag][attr], pixel,
                     rf_data[port][127:96], rf_data[port][95:64], rf_data[port][63:32], rf_data[port][31:0],
                     expected[127:96], expected[95:64], expected[63:32], expected[31:0]));
    end
    if (rf_last[port] !== 1'(index == tag_beats[tag] - 1)) begin
      fail($sformatf("rf%0d: quad %0d beat %0d of %0d has last = %b", port, tag, index, tag_beats[tag], rf_last[port]));
    end
    tag_next[tag] = index + 1;
    if (index >= tag_beats[tag] - 1 || rf_last[port] === 1'b1) begin
      complete_quad(port, tag);
    end
  endfunction

  function automatic void sample_core();
    // control outputs are never unknown once reset has acted
    if ($isunknown({quad_ready, setup_ready, setup_free_valid, rf_valid})) begin
      fail($sformatf("unknown control output: quad_ready %b setup_ready %b setup_free_valid %b rf_valid %b", quad_ready,
                     setup_ready, setup_free_valid, rf_valid));
    end

    // reset delay, measured once after power-on
    if (!power_on_done) begin
      if (ready_delay_quad < 0 && quad_ready === 1'b1) begin
        ready_delay_quad = cycle - rise_cycle;
      end
      if (ready_delay_setup < 0 && setup_ready === 1'b1) begin
        ready_delay_setup = cycle - rise_cycle;
      end
    end

    // Ready falls at the fourth edge of a core reset, so that no transfer is taken at
    // the fifth, where the logic behind the port loads its reset values.
    if (in_reset(READY_CLEAR_EDGE)) begin
      if (quad_ready !== 1'b0) begin
        fail($sformatf("quad_ready %b %s%s", quad_ready, reset_edge_text(), taken_text(quad_valid)));
      end
      if (setup_ready !== 1'b0) begin
        fail($sformatf("setup_ready %b %s%s", setup_ready, reset_edge_text(), taken_text(setup_valid)));
      end
      if (quad_valid !== 1'b1 || setup_valid !== 1'b1) begin
        valid_dropped = 1'b1;
      end
    end
    if (in_reset(RESET_LOAD_EDGE) && rf_valid !== 4'b0000) begin
      fail($sformatf("rf valid %b %s", rf_valid, reset_edge_text()));
    end
    if (in_reset(RESET_LOAD_EDGE) && setup_free_valid !== 1'b0) begin
      fail($sformatf("setup_free_valid %b %s", setup_free_valid, reset_edge_text()));
    end

    // both ports are empty after a reset, so ready rises with the release
    if (!rst_low && cycle == rise_cycle + RELEASE_EDGE && (quad_ready !== 1'b1 || setup_ready !== 1'b1)) begin
      fail($sformatf("quad_ready %b setup_ready %b %s, expected both high", quad_ready, setup_ready,
                     reset_edge_text()));
    end

    // quad port
    if (quad_valid && quad_ready === 1'b1 && !quad_junk) begin
      if (quad_presented) begin
        accept_quad();
      end
    end

    // setup port
    if (setup_valid && setup_ready === 1'b1 && !setup_junk) begin
      if (setup_presented) begin
        accept_setup_beat();
      end
    end

    // released primitives
    if (setup_free_valid === 1'b1) begin
      take_release();
    end

    // register-file ports
    for (int port = 0; port < 4; port++) begin
      logic [140:0] held;
      held = {rf_data[port], rf_tag[port], rf_pixel[port], rf_attr[port], rf_last[port]};
      if (near_reset()) begin
        port_stalled[port] = 1'b0;
      end else if (port_stalled[port] && (rf_valid[port] !== 1'b1 || held !== port_held[port])) begin
        fail($sformatf("rf%0d: beat withdrawn or changed while rf%0d_ready was low", port, port));
      end
      if (rf_valid[port] === 1'b1) begin
        if (rf_ready[port]) begin
          take_beat(port);
        end
        port_stalled[port] = !rf_ready[port];
        port_held[port] = held;
      end else begin
        port_stalled[port] = 1'b0;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      sample_core();
    end
  end

  // clk edges at which the core reset flag for the fabric side is set and ends
  always @(posedge clk) begin
    if (reset_seen && cycle + 1 == fall_cycle + RESET_LOAD_EDGE) begin
      flag_set_ns = $realtime;
    end
    if (reset_seen && !rst_low && rise_cycle > fall_cycle && cycle + 1 == rise_cycle + RELEASE_EDGE + FLAG_STRETCH) begin
      flag_end_ns = $realtime;
    end
  end

  // AHB-Lite master, with a second slave that inserts wait states
  typedef struct packed {
    logic ours;
    logic idle;
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [7:0] waits;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_rdata [$];
  logic ahb_resp [$];
  int ahb_waits [$];
  real ahb_start_sample_ns [$];
  real ahb_error_sample_ns [$];
  bit ahb_read_junk = 1'b0;
  bit ahb_data_phase_ours = 1'b0;
  bit ahb_other_ready = 1'b1;
  bit ahb_aborted = 1'b0;
  bit ahb_release_reset = 1'b0;
  int ahb_longest_wait = 0;

  assign hready = ahb_data_phase_ours ? hreadyout : ahb_other_ready;

  int fabric_reset_edges = 0;

  always @(posedge hclk) begin
    fabric_reset_edges <= hresetn ? 0 : fabric_reset_edges + 1;
  end

  // The fabric side acts at an hclk edge on the core reset flag as its two-flop
  // synchronizer took it two edges before. Each access records the time of that
  // edge for its address phase and, if it ends with ERROR, for the edge that decided it.
  real hclk_edge_ns [4];

  always @(posedge hclk) begin
    for (int i = 3; i > 0; i--) begin
      hclk_edge_ns[i] = hclk_edge_ns[i - 1];
    end
    hclk_edge_ns[0] = $realtime;
  end

  always @(negedge hclk) begin
    if (ahb_monitor_on && hresetn && $isunknown({hreadyout, hresp})) begin
      fail($sformatf("unknown AHB response: hreadyout %b hresp %b", hreadyout, hresp));
    end
    if (ahb_monitor_on && !hresetn && fabric_reset_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hreadyout %b hresp %b during hresetn", hreadyout, hresp));
    end
  end

  function automatic ahb_op_t ahb_op(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    ahb_op_t op;
    op.ours = 1'b1;
    op.idle = 1'b0;
    op.write = write;
    op.addr = addr;
    op.size = 3'd2;
    op.wdata = wdata;
    op.waits = 8'd0;
    return op;
  endfunction

  function automatic ahb_op_t ahb_other(input int waits);
    ahb_op_t op;
    op.ours = 1'b0;
    op.idle = 1'b0;
    op.write = 1'b1;
    op.addr = REG_SCRATCH;
    op.size = 3'd2;
    op.wdata = 32'hDEAD_BEEF;
    op.waits = 8'(waits);
    return op;
  endfunction

  // The engine runs as its own process and callers only hand it a list,
  // which keeps each call small after Verilator inlines it.
  bit ahb_start = 1'b0;
  bit ahb_done = 1'b0;

  task automatic ahb_go();
    #0.05;
    ahb_done = 1'b0;
    ahb_start = 1'b1;
    while (!ahb_done) begin
      @(posedge hclk);
    end
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      if (ahb_start) begin
        ahb_start = 1'b0;
        ahb_engine();
        ahb_done = 1'b1;
      end
    end
  end

  task automatic ahb_engine();
    int addr_index;
    int data_index;
    int other_left;
    int stall;
    bit error_first;
    addr_index = 0;
    data_index = -1;
    other_left = 0;
    stall = 0;
    error_first = 1'b0;
    ahb_aborted = 1'b0;
    ahb_rdata.delete();
    ahb_resp.delete();
    ahb_waits.delete();
    ahb_start_sample_ns.delete();
    ahb_error_sample_ns.delete();
    forever begin
      #0.25;
      if (ahb_release_reset) begin
        hresetn = 1'b1;
        ahb_release_reset = 1'b0;
      end

      // data phase
      if (data_index >= 0) begin
        ahb_data_phase_ours = ahb_ops[data_index].ours;
        ahb_other_ready = ahb_ops[data_index].ours || other_left == 0;
        if (ahb_ops[data_index].write) begin
          hwdata = ahb_ops[data_index].wdata;
        end else if (ahb_read_junk) begin
          hwdata = 32'hFFFF_FFFF;
        end
      end else begin
        ahb_data_phase_ours = 1'b0;
        ahb_other_ready = 1'b1;
      end

      // address phase
      if (addr_index < ahb_ops.size()) begin
        hsel = ahb_ops[addr_index].ours;
        haddr = ahb_ops[addr_index].addr;
        htrans = ahb_ops[addr_index].idle ? 2'b00 : 2'b10;
        hwrite = ahb_ops[addr_index].write;
        hsize = ahb_ops[addr_index].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = '0;
        hsize = 3'd2;
      end
      if (addr_index >= ahb_ops.size() && data_index < 0) begin
        break;
      end

      @(negedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        ahb_data_phase_ours = 1'b0;
        ahb_other_ready = 1'b1;
        break;
      end
      if (hready === 1'b1) begin
        if (data_index >= 0) begin
          if (ahb_ops[data_index].ours) begin
            if (hresp === 1'b1 && !error_first) begin
              fail("AHB ERROR response without its first wait cycle");
            end
            if (hresp !== 1'b1 && error_first) begin
              fail("AHB ERROR response not completed in its second cycle");
            end
            if (stall > 16) begin
              fail($sformatf("AHB access to %h waited %0d cycles", ahb_ops[data_index].addr, stall));
            end
            ahb_rdata.push_back(hrdata);
            ahb_resp.push_back(hresp === 1'b1);
            // ERROR is decided two edges before the data phase ends
            ahb_error_sample_ns.push_back(hresp === 1'b1 ? hclk_edge_ns[3] : -1.0);
          end else begin
            ahb_rdata.push_back('0);
            ahb_resp.push_back(1'b0);
            ahb_error_sample_ns.push_back(-1.0);
          end
          ahb_waits.push_back(stall);
        end
        if (stall > ahb_longest_wait) begin
          ahb_longest_wait = stall;
        end
        error_first = 1'b0;
        stall = 0;
        if (addr_index < ahb_ops.size()) begin
          ahb_start_sample_ns.push_back(hclk_edge_ns[1]);
          data_index = addr_index;
          addr_index++;
          other_left = ahb_ops[data_index].ours ? 0 : int'(ahb_ops[data_index].waits);
        end else begin
          data_index = -1;
        end
      end else if (hready === 1'b0) begin
        if (ahb_ops[data_index].ours) begin
          if (ahb_ops[data_index].idle) begin
            fail("wait state on an IDLE transfer");
          end
          if (hresp === 1'b1 && error_first) begin
            fail("AHB ERROR response held for more than one wait cycle");
          end
          error_first = hresp === 1'b1;
          stall++;
          if (stall > 100) begin
            fail($sformatf("AHB bus stalled: hreadyout low for %0d cycles at address %h", stall,
                           ahb_ops[data_index].addr));
            ahb_aborted = 1'b1;
            hsel = 1'b0;
            htrans = 2'b00;
            ahb_data_phase_ours = 1'b0;
            break;
          end
        end else begin
          other_left--;
        end
      end else begin
        fail("hready unknown");
      end
      @(posedge hclk);
    end
  endtask

  task automatic ahb_go_one(input ahb_op_t op);
    ahb_ops.delete();
    ahb_ops.push_back(op);
    ahb_go();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, addr, '0));
    ahb_go();
    data = ahb_rdata.size() > 0 ? ahb_rdata[0] : 32'hXXXX_XXXX;
    error = ahb_resp.size() > 0 ? ahb_resp[0] : 1'bx;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, addr, data));
    ahb_go();
    error = ahb_resp.size() > 0 ? ahb_resp[0] : 1'bx;
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    ahb_read(addr, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("AHB read of %h ended with ERROR (or never ended)", addr));
    end else if (data !== expected) begin
      fail($sformatf("AHB read of %h gave %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic ahb_set(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    ahb_write(addr, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("AHB write of %h ended with ERROR (or never ended)", addr));
    end
  endtask

  task automatic ahb_expect_error_response(input logic [11:0] addr);
    logic [31:0] data;
    logic error;
    ahb_read(addr, data, error);
    if (error !== 1'b1) begin
      fail($sformatf("AHB read of %h during core reset ended OKAY with %h", addr, data));
    end
  endtask

  task automatic wait_core_ready(input int limit);
    logic [31:0] data;
    logic error;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_FSTATUS, data, error);
      if (error === 1'b0 && data === 32'h0) begin
        return;
      end
    end
    fail("FSTATUS still shows the core in reset");
  endtask

  task automatic wait_core_reset(input int limit);
    logic [31:0] data;
    logic error;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_FSTATUS, data, error);
      if (error === 1'b0 && data === 32'h1) begin
        return;
      end
    end
    fail("FSTATUS never showed the core reset");
  endtask

  task automatic expected_status(output logic [31:0] status);
    int valid;
    valid = 0;
    for (int id = 0; id < IDS; id++) begin
      if (prim_used[id] && prim_written[id]) begin
        valid++;
      end
    end
    status = {24'h0, 1'(valid == 0), 7'(valid)};
  endtask

  // program helpers
  task automatic wait_written(input int id, input int limit);
    int start;
    start = cycle;
    while (!prim_written[id]) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("packet of primitive %0d not accepted after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_setup_idle(input int limit);
    int start;
    start = cycle;
    while (setup_queue.size() > 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("setup port still busy after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_quads_sent(input int limit);
    int start;
    start = cycle;
    while (quad_queue.size() > 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("quad port still busy after %0d cycles (%0d queued)", limit, quad_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_free_id(input logic [3:0] banks, input int limit, output int id);
    int start;
    start = cycle;
    id = pick_free_id(banks);
    while (id < 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("no primitive ID released for %0d cycles", limit));
        return;
      end
      id = pick_free_id(banks);
    end
  endtask

  function automatic int unreleased();
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++) begin
      if (prim_used[id] && prim_closed[id]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic drain(input int limit);
    int start;
    start = cycle;
    traffic_prims_left = 0;
    rf_hold = '0;
    while (setup_queue.size() > 0 || quad_queue.size() > 0 || quad_presented || setup_presented
           || covered_outstanding > 0 || unreleased() > 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d setup beats and %0d quads queued, %0d quads and %0d releases outstanding",
                       limit, setup_queue.size(), quad_queue.size(), covered_outstanding, unreleased()));
        return;
      end
    end
    wait_cycles(20);
    free_empty_quads(arrival_count + 1);
  endtask

  task automatic final_checks();
    logic [31:0] status;
    drain(20000);
    expected_status(status);
    ahb_expect(REG_STATUS, status);
    ahb_expect(REG_ERROR, {18'h0, error_expect[0] ? error_id_expect : 6'h0, 5'h0, error_expect});
    ahb_expect(REG_FSTATUS, 32'h0);
    $display("quads %0d, beats %0d (rf0 %0d, rf1 %0d, rf2 %0d, rf3 %0d), primitives %0d, releases %0d, cycles %0d",
             quads_accepted, beats_total, beats_port[0], beats_port[1], beats_port[2], beats_port[3], prims_created,
             releases, cycle);
  endtask

  // power-on
  task automatic power_on();
    rst_n_request = 1'b0;
    repeat (6) @(posedge hclk);
    #0.25;
    hresetn = 1'b1;
    ahb_monitor_on = 1'b1;
    repeat (6) @(posedge hclk);
    ahb_expect(REG_FSTATUS, 32'h1);
    ahb_expect_error_response(REG_STATUS);
    ahb_expect(REG_ID, ID_VALUE);
    tick();
    rst_n_request = 1'b1;
    for (int i = 0; i < 40 && (ready_delay_quad < 0 || ready_delay_setup < 0); i++) begin
      tick();
    end
    if (ready_delay_quad < 0 || ready_delay_setup < 0) begin
      fail("quad_ready or setup_ready never rose after power-on reset");
      finish_run();
    end
    if (ready_delay_quad != RELEASE_EDGE || ready_delay_setup != RELEASE_EDGE) begin
      fail($sformatf("after power-on quad_ready rose at edge %0d and setup_ready at edge %0d with rst_n high, expected %0d",
                     ready_delay_quad, ready_delay_setup, RELEASE_EDGE));
    end
    $display("reset: quad_ready after %0d cycles, setup_ready after %0d cycles", ready_delay_quad, ready_delay_setup);
    power_on_done = 1'b1;
    wait_core_ready(40);
  endtask

  // core reset in mid-traffic, with new traffic from the cycle rst_n rises
  task automatic core_reset(input int length, input bit reuse_old_ids);
    int start;
    int policy [4];
    rst_n_request = 1'b0;
    tick();
    start = cycle;
    while (clear_pending) begin
      tick();
      if (cycle - start > 100) begin
        fail("scoreboard never cleared after the core reset");
        return;
      end
    end
    while (cycle - start < length) begin
      tick();
    end
    if (reuse_old_ids) begin
      // IDs that were valid before the reset come first, with quads ahead of their packets
      for (int i = 0; i < ids_at_reset.size() && i < 6; i++) begin
        int id;
        prim_t p;
        id = ids_at_reset[i];
        p = random_prim(1 + draw(4), 0);
        queue_packet(id, p, 1'b0);
        for (int n = 0; n < 3; n++) begin
          quad_t q;
          q = random_quad(id, 1'(n == 2), 1'b1);
          q.after_packet = 1'b0;
          queue_quad(q);
        end
      end
    end
    for (int port = 0; port < 4; port++) begin
      policy[port] = rf_policy[port];
      rf_policy[port] = 0;
    end
    first_quad_cycle = -1;
    first_setup_cycle = -1;
    rst_n_request = 1'b1;
    wait_cycles(RELEASE_EDGE + 3);
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = policy[port];
    end

    // valid from the cycle rst_n rose, so each port takes its first transfer as soon as it is ready
    if (reuse_old_ids) begin
      if (first_quad_cycle != rise_cycle + RELEASE_EDGE || first_setup_cycle != rise_cycle + RELEASE_EDGE) begin
        fail($sformatf("after the core reset the first quad was taken %0d cycles and the first setup beat %0d cycles after rst_n rose, expected %0d",
                       first_quad_cycle - rise_cycle, first_setup_cycle - rise_cycle, RELEASE_EDGE));
      end
    end
  endtask

  // runs
  task automatic traffic_random();
    traffic_attrs_min = 1;
    traffic_attrs_max = 4;
    traffic_quads_min = 1;
    traffic_quads_max = 8;
    traffic_special_percent = 12;
    traffic_empty_percent = 10;
    traffic_reserved_percent = 3;
    traffic_mismatch_percent = 3;
    traffic_early_percent = 50;
    traffic_spare_percent = 50;
    traffic_lookahead = 6;
    setup_gap_percent = 20;
    quad_gap_percent = 20;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 1;
      rf_stall_percent[port] = 10;
    end
  endtask

  task automatic run_workload();
    real throughput;
    real start_ns;
    real end_ns;
    traffic_attrs_min = 1;
    traffic_attrs_max = 1;
    traffic_quads_min = 2;
    traffic_quads_max = 16;
    traffic_lookahead = 8;
    traffic_prims_left = 1000000;
    traffic_on = 1'b1;
    while (first_beat_cycle < 0) begin
      tick();
    end
    window_start = cycle + 1000;
    window_end = window_start + 5000;
    while (cycle < window_start) begin
      tick();
    end
    start_ns = $realtime;
    while (cycle < window_end) begin
      tick();
    end
    end_ns = $realtime;
    traffic_prims_left = 0;
    throughput = real'(window_beats) / (real'(window_end - window_start) * real'(LANES));
`ifdef VIU_MERGE_DISABLE
    // measured for the record, with no target
    if (merge_disabled) begin
      $display("FIGURE lane_throughput_merge_disabled %.4f", throughput);
      return;
    end
`endif
    $display("FIGURE lane_throughput %.4f", throughput);
    $display("FIGURE steady_start_ns %.1f", start_ns);
    $display("FIGURE steady_end_ns %.1f", end_ns);
    if (throughput < 0.995) begin
      fail($sformatf("lane throughput %.4f below 0.995 (%0d beats in %0d cycles)", throughput, window_beats,
                     window_end - window_start));
    end
  endtask

  task automatic run_random();
    traffic_random();
    traffic_prims_left = 220;
    traffic_on = 1'b1;
    while (traffic_prims_left > 0) begin
      tick();
    end
  endtask

  task automatic run_backpressure();
    traffic_random();
    traffic_special_percent = 4;
    traffic_early_percent = 20;
    setup_gap_percent = 5;
    quad_gap_percent = 5;
    rf_policy[0] = 1;
    rf_stall_percent[0] = 50;
    rf_policy[1] = 2;
    rf_stall_length[1] = 60;
    rf_policy[2] = 1;
    rf_stall_percent[2] = 25;
    rf_policy[3] = 2;
    rf_stall_length[3] = 200;
    traffic_prims_left = 1000000;
    traffic_on = 1'b1;
    wait_cycles(3000);

    // one port held until its cluster is full, the others keep going
    rf_hold = 4'b0001;
    wait_cycles(4000);
    rf_hold = 4'b0000;
    wait_cycles(1000);

    // every port held
    rf_hold = 4'b1111;
    wait_cycles(1500);
    rf_hold = 4'b0000;
    wait_cycles(1500);
    traffic_prims_left = 0;
  endtask

  task automatic symmetric_batch(input int prims [4], input int per_cluster);
    // rf ports are held while the batch queues up, then let go in one cycle
    rf_hold = 4'b1111;
    for (int n = 0; n < per_cluster; n++) begin
      for (int k = 0; k < 4; k++) begin
        quad_t q;
        q = random_quad(prims[k], 1'(n == per_cluster - 1 && (k == 3 || prims[k] != prims[3])), 1'b1);
        q.location = 2'd0;
        q.count = prim_data[prims[k]].count;
        q.after_packet = 1'b1;
        queue_quad(q);
      end
    end
    wait_quads_sent(4000);
    wait_cycles(1500);
    rf_hold = 4'b0000;
  endtask

  // Each cluster gets the same three quads, on primitives of its own bank, so that no
  // request meets another cluster's and every port must repeat the beat timing of the
  // others. The third quads follow after a pause. One of the pauses puts the queue's head
  // read of the third quad in the cycle before the lane's prefetch read of the second.
  task automatic mirrored_batch(input int pause);
    int ids [4][3];
    int order [4];
    int first;

    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
      mirror_beats[port].delete();
    end
    for (int cluster = 0; cluster < 4; cluster++) begin
      for (int n = 0; n < 3; n++) begin
        ids[cluster][n] = pick_free_id(4'(1 << cluster));
        if (ids[cluster][n] < 0) begin
          fail($sformatf("mirrored batch: no free primitive ID in bank %0d", cluster));
          return;
        end
        queue_packet(ids[cluster][n], random_prim(n == 0 ? 2 : 1, 0), 1'b0);
      end
    end
    wait_setup_idle(2000);
    wait_cycles(20);

    if (!round_robin_known) begin
      fail("mirrored batch: the round robin is no longer predicted");
      return;
    end
    for (int i = 0; i < 4; i++) begin
      order[i] = (round_robin_next + i) % 4;
    end

    mirror_on = 1'b1;
    for (int n = 0; n < 3; n++) begin
      if (n == 2) begin
        while (quad_queue.size() > 0 || quad_presented) begin
          tick();
        end
        wait_cycles(pause);
      end
      for (int i = 0; i < 4; i++) begin
        quad_t q;
        q = random_quad(ids[order[i]][n], 1'b1, 1'b1);
        q.after_packet = 1'b1;
        queue_quad(q);
      end
    end
    drain(2000);
    mirror_on = 1'b0;

    // each port against the first one served, which leads the next by one dispatch slot
    first = order[0];
    for (int i = 1; i < 4; i++) begin
      int port;
      port = order[i];
      if (mirror_beats[port].size() != mirror_beats[first].size() || mirror_beats[port].size() == 0) begin
        fail($sformatf("mirrored batch, pause %0d: rf%0d sent %0d beats and rf%0d %0d", pause, port,
                       mirror_beats[port].size(), first, mirror_beats[first].size()));
        continue;
      end
      if (mirror_beats[port][0] - mirror_beats[order[i - 1]][0] != 4 / LANES) begin
        fail($sformatf("mirrored batch, pause %0d: first beat on rf%0d in cycle %0d, %0d cycles after rf%0d's, expected %0d",
                       pause, port, mirror_beats[port][0], mirror_beats[port][0] - mirror_beats[order[i - 1]][0],
                       order[i - 1], 4 / LANES));
      end
      for (int b = 0; b < mirror_beats[port].size(); b++) begin
        int offset;
        int expected;
        offset = mirror_beats[port][b] - mirror_beats[port][0];
        expected = mirror_beats[first][b] - mirror_beats[first][0];
        if (offset != expected) begin
          fail($sformatf("mirrored batch, pause %0d: beat %0d on rf%0d came %0d cycles after its first, on rf%0d %0d",
                         pause, b, port, offset, first, expected));
          break;
        end
      end
    end

    // With the port ready, a word leaves as soon as it is complete and its two beats leave
    // back to back. Pixels 2 and 3 of an attribute therefore follow pixels 0 and 1 by the
    // 8 / LANES cycles that the lanes take for two pixels.
    for (int port = 0; port < 4; port++) begin
      for (int b = 0; b + 3 < mirror_beats[port].size(); b += 4) begin
        if (mirror_beats[port][b + 1] != mirror_beats[port][b] + 1 || mirror_beats[port][b + 3] != mirror_beats[port][b + 2] + 1
            || mirror_beats[port][b + 2] != mirror_beats[port][b] + 8 / LANES) begin
          fail($sformatf("mirrored batch, pause %0d: rf%0d beats %0d to %0d, pixels 0 to 3 of one attribute, in cycles %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                         pause, port, b, b + 3, mirror_beats[port][b], mirror_beats[port][b + 1], mirror_beats[port][b + 2],
                         mirror_beats[port][b + 3], mirror_beats[port][b], mirror_beats[port][b] + 1,
                         mirror_beats[port][b] + 8 / LANES, mirror_beats[port][b] + 8 / LANES + 1));
          break;
        end
      end
    end

    $display("mirrored batch, pause %0d: first beats in cycles %0d %0d %0d %0d", pause, mirror_beats[0][0],
             mirror_beats[1][0], mirror_beats[2][0], mirror_beats[3][0]);
  endtask

  task automatic show_counters(input string phase);
    logic [31:0] merges;
    logic [31:0] refusals;
    logic error;
    ahb_read(REG_MERGE_COUNT, merges, error);
    if (error !== 1'b0) begin
      fail("MERGE_COUNT read failed");
    end
    ahb_read(REG_REFUSE_COUNT, refusals, error);
    if (error !== 1'b0) begin
      fail("REFUSE_COUNT read failed");
    end
    $display("conflicts, %s: MERGE_COUNT %0d, REFUSE_COUNT %0d", phase, merges, refusals);
  endtask

  task automatic run_conflicts();
    int prims [4];
    ahb_set(REG_CTRL, 32'h1);
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end
    traffic_on = 1'b1;

    // four clusters on one primitive and attribute
    queue_packet(0, random_prim(4, 0), 1'b0);
    wait_written(0, 200);
    for (int k = 0; k < 4; k++) begin
      prims[k] = 0;
    end
    symmetric_batch(prims, 20);
    drain(4000);
    show_counters("one primitive on four clusters");

    // four last quads in four banks, so four final requests meet in one cycle
    for (int k = 0; k < 4; k++) begin
      prims[k] = 4 + k;
      queue_packet(prims[k], random_prim(4, 0), 1'b0);
    end
    for (int k = 0; k < 4; k++) begin
      wait_written(prims[k], 200);
    end
    symmetric_batch(prims, 20);
    drain(4000);
    $display("conflicts: primitives 4 to 7 released in cycles %0d %0d %0d %0d", prim_release_cycle[4],
             prim_release_cycle[5], prim_release_cycle[6], prim_release_cycle[7]);
    show_counters("four banks");

    // four primitives of one bank, requested together
    for (int k = 0; k < 4; k++) begin
      prims[k] = 8 + 4 * k;
      queue_packet(prims[k], random_prim(4, 0), 1'b0);
    end
    for (int k = 0; k < 4; k++) begin
      wait_written(prims[k], 200);
    end
    symmetric_batch(prims, 20);
    drain(4000);
    show_counters("one bank");

    // many primitives in one bank, with setup writes to it
    traffic_random();
    traffic_special_percent = 0;
    traffic_empty_percent = 0;
    traffic_reserved_percent = 0;
    traffic_mismatch_percent = 0;
    traffic_attrs_min = 3;
    traffic_attrs_max = 4;
    traffic_quads_min = 4;
    traffic_quads_max = 16;
    traffic_lookahead = 10;
    traffic_bank_mask = 4'b0001;
    setup_gap_percent = 0;
    quad_gap_percent = 0;
    traffic_prims_left = 40;
    while (traffic_prims_left > 0) begin
      tick();
    end
    drain(20000);

    // two banks shared by long primitives
    traffic_bank_mask = 4'b0110;
    traffic_attrs_min = 4;
    traffic_quads_min = 12;
    traffic_prims_left = 12;
    while (traffic_prims_left > 0) begin
      tick();
    end
    drain(20000);

    ahb_set(REG_CTRL, 32'h0);
    wait_cycles(20);
    show_counters("all");

    // the same work on every cluster, with head and lane reads of a queue in consecutive cycles
    traffic_reserved_percent = 0;
    traffic_mismatch_percent = 0;
    for (int pause = 0; pause < 16; pause++) begin
      mirrored_batch(pause);
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic error;
    traffic_random();
    traffic_prims_left = 1000000;
    traffic_on = 1'b1;
    wait_cycles(2500);

    // long reset with the fabric side busy
    fork
      core_reset(150, 1'b1);
      begin
        wait_core_reset(30);
        ahb_expect_error_response(REG_STATUS);
        ahb_expect(REG_ID, ID_VALUE);
        ahb_set(REG_SCRATCH, 32'h1357_9BDF);
        ahb_expect(REG_SCRATCH, 32'h1357_9BDF);
        ahb_expect_error_response(REG_ERROR);
      end
    join
    wait_core_ready(60);
    ahb_read(REG_ERROR, data, error);
    if (error !== 1'b0 || (data & ~{29'h0, error_expect}) !== 32'h0) begin
      fail($sformatf("ERROR reads %h after the core reset, with only bits %b caused since", data, error_expect));
    end
    wait_cycles(2500);

    // short reset while the register-file ports stall
    for (int port = 0; port < 4; port++) begin
      rf_stall_percent[port] = 60;
    end
    wait_cycles(300);
    core_reset(12, 1'b1);
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end
    wait_cycles(2000);
    traffic_prims_left = 0;

    hold_valid_resets();
  endtask

  task automatic run_fabric_reset();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic error;
    real nominal_ns;
    traffic_random();
    traffic_prims_left = 1000000;
    traffic_on = 1'b1;
    ahb_set(REG_CTRL, 32'h1);
    ahb_set(REG_SCRATCH, 32'hA5A5_5A5A);
    wait_cycles(800);

    // a core read is waiting when hresetn falls
    fork
      ahb_go_one(ahb_op(1'b0, REG_STATUS, '0));
      begin
        repeat (2) @(posedge hclk);
        #0.25;
        hresetn = 1'b0;
      end
    join
    if (!ahb_aborted) begin
      fail("the STATUS read was over before hresetn fell");
    end
    repeat (4) @(posedge hclk);

    // write and read back in the first cycle after hresetn rises
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_SCRATCH, 32'h0F1E_2D3C));
    ahb_ops.push_back(ahb_op(1'b0, REG_SCRATCH, '0));
    ahb_ops.push_back(ahb_op(1'b0, REG_CTRL, '0));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID, '0));
    ahb_release_reset = 1'b1;
    ahb_go();
    if (ahb_resp.size() != 4 || ahb_resp[0] !== 1'b0 || ahb_resp[1] !== 1'b0 || ahb_rdata[1] !== 32'h0F1E_2D3C) begin
      fail("write and read-back of SCRATCH in the first cycle after hresetn failed");
    end
    if (ahb_resp.size() == 4 && (ahb_rdata[2] !== 32'h0 || ahb_rdata[3] !== ID_VALUE)) begin
      fail($sformatf("after hresetn CTRL reads %h and ID %h", ahb_rdata[2], ahb_rdata[3]));
    end
    wait_core_ready(20);
    ahb_read(REG_QUAD_COUNT, count_before, error);
    if (error !== 1'b0) begin
      fail("core register read failed after hresetn");
    end
    wait_cycles(600);
    ahb_read(REG_QUAD_COUNT, count_after, error);
    if (count_after !== count_before) begin
      fail($sformatf("QUAD_COUNT moved from %0d to %0d after hresetn cleared perf_enable", count_before,
                     count_after));
    end

    // hresetn with the bus idle, then during a core write
    wait_cycles(500);
    @(posedge hclk);
    #0.25;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_SCRATCH, '0));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID, '0));
    ahb_release_reset = 1'b1;
    ahb_go();
    if (ahb_resp.size() != 2 || ahb_rdata[0] !== 32'h0 || ahb_rdata[1] !== ID_VALUE) begin
      fail("SCRATCH or ID wrong in the first cycle after hresetn");
    end
    wait_cycles(500);
    fork
      ahb_go_one(ahb_op(1'b1, REG_ERROR, 32'h0));
      begin
        repeat (3) @(posedge hclk);
        #0.25;
        hresetn = 1'b0;
      end
    join
    repeat (2) @(posedge hclk);
    #0.25;
    hresetn = 1'b1;
    wait_core_ready(20);
    ahb_read(REG_STATUS, count_after, error);
    if (error !== 1'b0) begin
      fail("core register read after an abandoned write failed");
    end
    ahb_set(REG_SCRATCH, 32'h7654_3210);
    ahb_expect(REG_SCRATCH, 32'h7654_3210);
    wait_cycles(1500);
    drain(20000);

    // The cut-off write at the nominal clk period and again at 2.1 ns, where the
    // core side's half of the handshake lasts longer against hclk. The clock
    // generator takes the new period from its next half cycle.
    nominal_ns = period_ns;
    cut_write_sweep();
    drain(4000);
    tick();
    period_ns = 2.1;
    cut_write_sweep();
    drain(4000);
    tick();
    period_ns = nominal_ns;
    wait_cycles(10);
  endtask

  task automatic run_ahb();
    logic [31:0] status;
    int ids [$];
    int quads_before;
    int beats_before;
    int counted_quads;
    int counted_beats;

    // reset values
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_expect(REG_FSTATUS, 32'h0);
    ahb_expect(REG_SCRATCH, 32'h0);
    ahb_expect(REG_STATUS, STATUS_IDLE);
    ahb_expect(REG_ERROR, 32'h0);
    ahb_expect(REG_QUAD_COUNT, 32'h0);
    ahb_expect(REG_BEAT_COUNT, 32'h0);
    ahb_expect(REG_REFUSE_COUNT, 32'h0);
    ahb_expect(REG_MERGE_COUNT, 32'h0);

    // read-only and unmapped words
    ahb_set(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_set(REG_FSTATUS, 32'hFFFF_FFFF);
    ahb_expect(REG_FSTATUS, 32'h0);
    ahb_set(REG_STATUS, 32'hFFFF_FFFF);
    ahb_expect(REG_STATUS, STATUS_IDLE);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      addr = REG_QUAD_COUNT + 12'(4 * i);
      ahb_set(addr, 32'hFFFF_FFFF);
      ahb_expect(addr, 32'h0);
    end
    ahb_set(REG_ERROR, 32'hFFFF_FFFF);
    ahb_expect(REG_ERROR, 32'h0);
    ahb_set(REG_CTRL, 32'hFFFF_FFFE);
    ahb_expect(REG_CTRL, CTRL_BITS & 32'hFFFF_FFFE);
    ahb_set(REG_CTRL, 32'hFFFF_FFFF);
    ahb_expect(REG_CTRL, CTRL_BITS);
    ahb_set(REG_CTRL, 32'h0);
    for (int i = 0; i < 8; i++) begin
      logic [11:0] addr;
      case (i)
        0: addr = 12'h028;
        1: addr = 12'h02C;
        2: addr = 12'h040;
        3: addr = 12'h0FC;
        4: addr = 12'h40C;
        5: addr = 12'h80C;
        6: addr = 12'hC04;
        default: addr = 12'hFFC;
      endcase
      ahb_set(addr, 32'hFFFF_FFFF);
      ahb_expect(addr, 32'h0);
    end
    ahb_expect(REG_SCRATCH, 32'h0);
    ahb_expect(REG_CTRL, 32'h0);

    // any size is a word access
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, 12'h00D, 32'hC3C3_3C3C));
    ahb_ops[0].size = 3'd0;
    ahb_ops.push_back(ahb_op(1'b0, 12'h00E, '0));
    ahb_ops[1].size = 3'd1;
    ahb_go();
    if (ahb_rdata.size() != 2 || ahb_rdata[1] !== 32'hC3C3_3C3C) begin
      fail("byte write and halfword read of SCRATCH are not word accesses");
    end

    // back-to-back transfers
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_SCRATCH, 32'h1111_2222));
    ahb_ops.push_back(ahb_op(1'b0, REG_SCRATCH, '0));
    ahb_ops.push_back(ahb_op(1'b1, REG_SCRATCH, 32'h3333_4444));
    ahb_ops.push_back(ahb_op(1'b0, REG_SCRATCH, '0));
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS, '0));
    ahb_ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h1));
    ahb_ops.push_back(ahb_op(1'b0, REG_CTRL, '0));
    ahb_ops.push_back(ahb_op(1'b0, REG_ERROR, '0));
    ahb_ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID, '0));
    ahb_ops.push_back(ahb_op(1'b0, REG_CTRL, '0));
    ahb_ops.push_back(ahb_op(1'b1, REG_SCRATCH, 32'hFFFF_0000));
    ahb_ops[11].idle = 1'b1;
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS, '0));
    ahb_ops[12].idle = 1'b1;
    ahb_ops.push_back(ahb_op(1'b0, REG_SCRATCH, '0));
    ahb_go();
    if (ahb_rdata.size() != 14 || ahb_rdata[13] !== 32'h3333_4444 || ahb_resp[11] !== 1'b0 || ahb_resp[12] !== 1'b0) begin
      fail("IDLE transfers were not answered OKAY without effect");
    end
    if (ahb_rdata.size() != 14) begin
      fail("back-to-back transfers did not all complete");
    end else begin
      if (ahb_rdata[1] !== 32'h1111_2222 || ahb_rdata[3] !== 32'h3333_4444) begin
        fail($sformatf("back-to-back SCRATCH reads gave %h and %h", ahb_rdata[1], ahb_rdata[3]));
      end
      if (ahb_rdata[4] !== STATUS_IDLE || ahb_rdata[6] !== 32'h1 || ahb_rdata[7] !== 32'h0) begin
        fail($sformatf("back-to-back STATUS %h CTRL %h ERROR %h", ahb_rdata[4], ahb_rdata[6], ahb_rdata[7]));
      end
      if (ahb_rdata[9] !== ID_VALUE || ahb_rdata[10] !== 32'h0) begin
        fail($sformatf("back-to-back ID %h CTRL %h", ahb_rdata[9], ahb_rdata[10]));
      end
      foreach (ahb_resp[i]) begin
        if (ahb_resp[i] !== 1'b0) begin
          fail($sformatf("back-to-back transfer %0d ended with ERROR", i));
        end
      end
    end

    // wait states from another slave
    ahb_ops.delete();
    ahb_ops.push_back(ahb_other(3));
    ahb_ops.push_back(ahb_op(1'b1, REG_SCRATCH, 32'h5555_AAAA));
    ahb_ops.push_back(ahb_other(5));
    ahb_ops.push_back(ahb_op(1'b0, REG_SCRATCH, '0));
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS, '0));
    ahb_ops.push_back(ahb_other(2));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID, '0));
    ahb_ops.push_back(ahb_other(4));
    ahb_ops.push_back(ahb_op(1'b0, REG_ERROR, '0));
    ahb_ops.push_back(ahb_other(1));
    ahb_go();
    if (ahb_rdata.size() != 10) begin
      fail("transfers with wait states did not all complete");
    end else if (ahb_rdata[3] !== 32'h5555_AAAA || ahb_rdata[4] !== STATUS_IDLE || ahb_rdata[6] !== ID_VALUE
                 || ahb_rdata[8] !== 32'h0) begin
      fail($sformatf("with wait states SCRATCH %h STATUS %h ID %h ERROR %h", ahb_rdata[3], ahb_rdata[4],
                     ahb_rdata[6], ahb_rdata[8]));
    end
    ahb_expect(REG_SCRATCH, 32'h5555_AAAA);

    // primitives valid
    traffic_on = 1'b1;
    for (int n = 0; n < 5; n++) begin
      int id;
      id = pick_free_id(4'hF);
      queue_packet(id, random_prim(1 + pick(4), 0), 1'b0);
      ids.push_back(id);
    end
    wait_setup_idle(500);
    wait_cycles(10);
    ahb_expect(REG_STATUS, 32'h5);
    for (int n = 5; n < IDS; n++) begin
      int id;
      id = pick_free_id(4'hF);
      queue_packet(id, random_prim(1 + pick(4), 0), 1'b0);
      ids.push_back(id);
    end
    wait_setup_idle(2000);
    wait_cycles(10);
    ahb_expect(REG_STATUS, 32'h40);

    // header for a valid ID, twice, then cleared
    queue_packet(ids[3], random_prim(2, 10), 1'b1);
    wait_setup_idle(200);
    wait_cycles(10);
    ahb_expect(REG_ERROR, {18'h0, 6'(ids[3]), 8'h01});
    queue_packet(ids[7], random_prim(4, 10), 1'b1);
    wait_setup_idle(200);
    wait_cycles(10);
    ahb_expect(REG_ERROR, {18'h0, 6'(ids[3]), 8'h01});
    ahb_set(REG_ERROR, 32'h0000_0006);
    ahb_expect(REG_ERROR, {18'h0, 6'(ids[3]), 8'h01});
    ahb_set(REG_ERROR, 32'h0000_0001);
    error_expect = '0;
    ahb_expect(REG_ERROR, 32'h0);
    queue_packet(ids[9], random_prim(1, 0), 1'b1);
    wait_setup_idle(200);
    wait_cycles(10);
    ahb_expect(REG_ERROR, {18'h0, 6'(ids[9]), 8'h01});
    ahb_set(REG_ERROR, 32'h0000_0001);
    error_expect = '0;
    ahb_expect(REG_STATUS, 32'h40);

    // counted traffic, one quad at a time so that no two clusters meet
    ahb_set(REG_CTRL, 32'h1);
    wait_cycles(20);
    quads_before = quads_accepted;
    beats_before = beats_total;
    for (int n = 0; n < 24; n++) begin
      int id;
      quad_t q;
      int done_before;
      id = ids[n];
      if (n % 6 == 5) begin
        queue_quad(random_quad(id, 1'b0, 1'b0));
      end
      q = random_quad(id, 1'b1, 1'b1);
      if (n == 4) begin
        q.location = 2'd3;
      end
      if (n == 10) begin
        q.count = q.count + 2'd1;
      end
      if (n == 17) begin
        q.location = 2'd3;
        q.count = q.count + 2'd2;
      end
      done_before = quads_done;
      queue_quad(q);
      while (quads_done == done_before) begin
        tick();
      end
      wait_cycles(5);
    end
    wait_cycles(20);
    ahb_set(REG_CTRL, 32'h0);
    wait_cycles(20);
    counted_quads = quads_accepted - quads_before;
    counted_beats = beats_total - beats_before;
    ahb_expect(REG_QUAD_COUNT, 32'(counted_quads));
    ahb_expect(REG_BEAT_COUNT, 32'(counted_beats));
    ahb_expect(REG_REFUSE_COUNT, 32'h0);
    ahb_expect(REG_MERGE_COUNT, 32'h0);
    ahb_expect(REG_ERROR, 32'h0000_0006);
    ahb_set(REG_ERROR, 32'h0000_0002);
    ahb_expect(REG_ERROR, 32'h0000_0004);
    ahb_set(REG_ERROR, 32'h0000_0004);
    error_expect = '0;
    ahb_expect(REG_ERROR, 32'h0);
    expected_status(status);
    ahb_expect(REG_STATUS, status);

    // traffic with counting off leaves the counters alone
    quads_before = quads_accepted;
    for (int n = 24; n < IDS; n++) begin
      queue_quad(random_quad(ids[n], 1'b0, 1'b1));
      queue_quad(random_quad(ids[n], 1'b1, 1'(pick(3) != 0)));
    end
    drain(10000);
    ahb_expect(REG_QUAD_COUNT, 32'(counted_quads));
    ahb_expect(REG_BEAT_COUNT, 32'(counted_beats));
    ahb_expect(REG_STATUS, STATUS_IDLE);

    // counting on again over free-running traffic
    ahb_set(REG_CTRL, 32'h1);
    wait_cycles(20);
    quads_before = quads_accepted;
    beats_before = beats_total;
    traffic_random();
    traffic_reserved_percent = 0;
    traffic_mismatch_percent = 0;
    traffic_prims_left = 30;
    while (traffic_prims_left > 0) begin
      tick();
    end
    drain(10000);
    ahb_set(REG_CTRL, 32'h0);
    wait_cycles(20);
    ahb_expect(REG_QUAD_COUNT, 32'(counted_quads + quads_accepted - quads_before));
    ahb_expect(REG_BEAT_COUNT, 32'(counted_beats + beats_total - beats_before));
    $display("ahb: longest wait %0d hclk cycles", ahb_longest_wait);
  endtask

  task automatic run_core_reset_ahb();
    logic [31:0] data;
    logic error;
    int error_count;

    // rst_n falls while a core register read waits, at several offsets
    traffic_on = 1'b1;
    error_count = 0;
    for (int offset = 0; offset < 6; offset++) begin
      for (int n = 0; n < 3; n++) begin
        int id;
        id = pick_free_id(4'hF);
        queue_packet(id, random_prim(1 + pick(4), 0), 1'b0);
      end
      wait_setup_idle(200);
      wait_cycles(5);
      fork
        ahb_read(REG_STATUS, data, error);
        begin
          repeat (offset) @(posedge hclk);
          rst_n_request = 1'b0;
        end
      join
      if (error === 1'b1) begin
        error_count++;
      end else if (error !== 1'b0) begin
        fail("core register read never ended after rst_n fell");
      end else if (data !== 32'h3) begin
        fail($sformatf("STATUS read across rst_n ended OKAY with %h", data));
      end
      ahb_expect(REG_ID, ID_VALUE);
      ahb_set(REG_SCRATCH, 32'(offset));
      ahb_expect(REG_SCRATCH, 32'(offset));
      wait_core_reset(40);
      ahb_expect_error_response(REG_STATUS);
      tick();
      rst_n_request = 1'b1;
      wait_core_ready(40);
      ahb_expect(REG_STATUS, STATUS_IDLE);
      ahb_expect(REG_ERROR, 32'h0);
    end
    $display("core_reset_ahb: %0d of 6 reads across rst_n ended with ERROR", error_count);
    if (error_count == 0) begin
      fail("no read across rst_n was still waiting when the reset reached the fabric side");
    end

    // one-cycle pulses, alone and during a read
    error_count = 0;
    for (int offset = -1; offset < 4; offset++) begin
      bit seen;
      for (int n = 0; n < 3; n++) begin
        int id;
        id = pick_free_id(4'hF);
        queue_packet(id, random_prim(1, 0), 1'b0);
      end
      wait_setup_idle(200);
      wait_cycles(5);
      ahb_expect(REG_STATUS, 32'h3);
      ahb_ops.delete();
      if (offset >= 0) begin
        ahb_ops.push_back(ahb_op(1'b0, REG_STATUS, '0));
      end
      for (int n = 0; n < 16; n++) begin
        ahb_ops.push_back(ahb_op(1'b0, REG_FSTATUS, '0));
      end
      fork
        ahb_go();
        begin
          repeat (offset < 0 ? 0 : offset) @(posedge hclk);
          @(posedge clk);
          #(period_ns * 0.1);
          rst_n_request = 1'b0;
          tick();
          rst_n_request = 1'b1;
        end
      join
      seen = 1'b0;
      if (ahb_rdata.size() != ahb_ops.size()) begin
        fail("transfers around a one-cycle rst_n pulse did not complete");
      end else begin
        for (int i = offset >= 0 ? 1 : 0; i < ahb_rdata.size(); i++) begin
          if (ahb_resp[i] !== 1'b0) begin
            fail("FSTATUS read ended with ERROR");
          end
          if (ahb_rdata[i] === 32'h1) begin
            seen = 1'b1;
          end
        end
        if (offset >= 0 && ahb_resp[0] === 1'b0 && ahb_rdata[0] !== 32'h3) begin
          fail($sformatf("STATUS read across a pulse ended OKAY with %h", ahb_rdata[0]));
        end
        if (offset >= 0 && ahb_resp[0] === 1'b1) begin
          error_count++;
        end
      end
      if (!seen) begin
        fail("a one-cycle rst_n pulse never showed in FSTATUS");
      end
      wait_core_ready(40);
      ahb_expect(REG_STATUS, STATUS_IDLE);
      ahb_expect(REG_ID, ID_VALUE);
    end
    $display("core_reset_ahb: %0d of 4 reads across a one-cycle pulse ended with ERROR", error_count);
    if (error_count == 0) begin
      fail("no read across a one-cycle pulse was still waiting when the reset reached the fabric side");
    end

    short_reset_writes();
  endtask

  task automatic push_prim(input int attrs, input int quads, input bit covered);
    int id;
    wait_free_id(4'hF, 3000, id);
    if (id < 0) begin
      return;
    end
    queue_packet(id, random_prim(attrs, 0), 1'b0);
    for (int n = 0; n < quads; n++) begin
      queue_quad(random_quad(id, 1'(n == quads - 1), covered));
    end
  endtask

  task automatic run_slivers();
    traffic_on = 1'b1;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 1;
      rf_stall_percent[port] = 10;
    end
    traffic_early_percent = 30;
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 70; n++) begin
        push_prim(1 + pick(4), 1, 1'b0);
        tick();
      end
      for (int n = 0; n < 6; n++) begin
        int attrs;
        attrs = 1 + pick(4);
        push_prim(attrs, 1 + pick(4), 1'b1);
        tick();
      end
    end
    drain(10000);
    for (int id = 0; id < IDS; id++) begin
      if (prim_used[id]) begin
        fail($sformatf("primitive %0d never came back", id));
      end
    end
  endtask

  task automatic run_reuse();
    int order [IDS];
    int late;
    traffic_on = 1'b1;
    for (int id = 0; id < IDS; id++) begin
      queue_packet(id, random_prim(4, 0), 1'b0);
      order[id] = id;
    end
    for (int i = IDS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = pick(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    wait_setup_idle(2000);
    late = 0;
    for (int n = 0; n < IDS; n++) begin
      int id;
      int start;
      id = order[n];
      queue_quad(random_quad(id, 1'b1, 1'b1));
      start = cycle;
      while (prim_used[id]) begin
        tick();
        if (cycle - start > 3000) begin
          fail($sformatf("primitive %0d never released", id));
          return;
        end
      end

      // new packet in the cycle after the release, quads ahead of its end
      queue_packet(id, random_prim(4, 0), 1'b0);
      for (int k = 0; k < 2; k++) begin
        quad_t q;
        q = random_quad(id, 1'(k == 1), 1'b1);
        q.after_packet = 1'b0;
        queue_quad(q);
      end
      tick();
      if (setup_header_cycle != prim_release_cycle[id] + 1) begin
        late++;
      end
      wait_written(id, 200);
    end
    if (late > 0) begin
      fail($sformatf("%0d packets did not start in the cycle after their release", late));
    end
    $display("reuse: %0d quads accepted before their packet ended", early_quads);
    if (early_quads < IDS) begin
      fail($sformatf("only %0d quads were accepted before their packet ended, expected one for each ID", early_quads));
    end
  endtask

  // Operands whose exponent field has a single bit set, and sums that cancel
  // to a few low bits, in both adders and on both lanes. Pixels of quad
  // column 1 sit at x = 2.5 and 3.5, and pixels of row 0 at y = 0.5 and 1.5.
  task automatic exponent_cases();
    prim_t p;
    int shifts [4];
    shifts = '{3, 7, 15, 20};
    for (int smooth = 0; smooth < 2; smooth++) begin
      p = '0;
      p.count = 2'd3;
      p.cq = 32'h3F80_0000;
      p.modes = smooth == 1 ? 8'h00 : 8'h55;
      for (int comp = 0; comp < 4; comp++) begin
        p.a[0][comp] = {1'b0, 8'(1 << comp), 23'h0};
        p.a[1][comp] = {1'b0, 8'(16 << comp), 23'h0};
        p.b[2][comp] = {1'b0, 8'(1 << comp), 23'h0};
        p.b[3][comp] = {1'b0, 8'(16 << comp), 23'h0};
      end
      queue_packet(5 + 2 * smooth, p, 1'b0);

      p = '0;
      p.count = 2'd3;
      p.cq = 32'h3F80_0000;
      p.modes = smooth == 1 ? 8'h00 : 8'h55;
      for (int comp = 0; comp < 4; comp++) begin
        p.c[0][comp] = {1'b1, 8'(1 << comp), 23'h0};
        p.c[1][comp] = {1'b0, 8'(16 << comp), 23'h0};
        p.a[2][comp] = 32'h3F80_0000;
        p.c[2][comp] = stimulus::exact(1'b1, 5 * (1 << (shifts[comp] - 1)) - 1, shifts[comp]);
        p.a[3][comp] = 32'h3F80_0000;
        p.c[3][comp] = stimulus::exact(1'b1, 7 * (1 << (shifts[comp] - 1)) - 1, shifts[comp]);
      end
      queue_packet(6 + 2 * smooth, p, 1'b0);
    end

    p = '0;
    p.count = 2'd1;
    p.cq = 32'h3F80_0000;
    p.modes = 8'h05;
    for (int comp = 0; comp < 4; comp++) begin
      p.a[0][comp] = 32'h3F80_0000 | (32'h1 << (23 - shifts[comp]));
      p.b[0][comp] = 32'hBF80_0000;
      p.a[1][comp] = 32'hBF80_0000 | (32'h1 << (23 - shifts[comp]));
      p.b[1][comp] = 32'h3F80_0000;
      p.c[1][comp] = 32'h3000_0000;
    end
    queue_packet(9, p, 1'b0);

    for (int id = 5; id < 10; id++) begin
      for (int n = 0; n < 8; n++) begin
        quad_t q;
        q = random_quad(id, 1'(n == 7), 1'b1);
        q.x = id == 9 ? 11'd0 : (id == 6 || id == 8 ? 11'd1 : 11'(n % 2));
        q.y = 11'd0;
        q.location = 2'd0;
        queue_quad(q);
      end
    end
    drain(4000);
  endtask

  task automatic run_modes();
    prim_t p;
    int id;
    traffic_on = 1'b1;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end
    subnormal_cases();

    // three modes in one quad, and integer flat values
    p = random_prim(4, 0);
    p.modes = {2'd3, 2'd2, 2'd1, 2'd0};
    p.c[2] = {32'h7F80_0001, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0005};
    p.a[2] = {32'h7FC0_0000, 32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000};
    p.b[2] = {32'h7F80_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h7FC0_0000};
    p.c[3] = {32'h0000_0005, 32'hFFFF_FFFF, 32'h807F_FFFF, 32'hFFC0_0001};
    queue_packet(0, p, 1'b0);

    p = random_prim(3, 0);
    p.modes = {2'd0, 2'd1, 2'd0, 2'd2};
    p.c[0] = {32'hFFFF_FFFF, 32'h0000_0005, 32'hFFFF_FFFF, 32'h0000_0005};
    queue_packet(1, p, 1'b0);

    p = random_prim(4, 0);
    p.modes = {2'd3, 2'd0, 2'd2, 2'd1};
    queue_packet(2, p, 1'b0);

    // centroid over every coverage nibble and every mask
    for (int mask = 0; mask < 16; mask++) begin
      for (int group = 0; group < 4; group++) begin
        quad_t q;
        q = random_quad(0, 1'b0, 1'b1);
        q.location = 2'd1;
        q.mask = 4'(mask);
        for (int pixel = 0; pixel < 4; pixel++) begin
          q.coverage[4*pixel +: 4] = 4'(4 * group + pixel);
        end
        queue_quad(q);
      end
    end

    // every sample, the center, full coverage and the reserved location
    for (int location = 0; location < 4; location++) begin
      for (int sample = 0; sample < 4; sample++) begin
        for (int id_index = 0; id_index < 3; id_index++) begin
          quad_t q;
          q = random_quad(id_index, 1'b0, 1'b1);
          q.location = 2'(location);
          q.sample = 2'(sample);
          if (sample == 3) begin
            q.coverage = 16'hFFFF;
            q.mask = 4'hF;
          end
          queue_quad(q);
        end
      end
    end
    for (int id_index = 0; id_index < 3; id_index++) begin
      quad_t q;
      q = random_quad(id_index, 1'b1, 1'b1);
      q.location = 2'd1;
      q.coverage = 16'hF0F0;
      q.mask = 4'h5;
      queue_quad(q);
    end
    drain(8000);

    // exact zero sums, infinite products and sums that overflow, on every cluster and lane
    for (int sign = 0; sign < 2; sign++) begin
      p = '0;
      p.count = 2'd3;
      p.modes = {2'd0, 2'd1, 2'd0, 2'd1};
      p.cq = sign == 0 ? 32'h4000_0000 : 32'hC000_0000;
      p.a[0] = {32'h7F80_0000, 32'hFF80_0000, 32'h8000_0000, 32'h3F80_0000};
      p.b[0] = {32'h7F80_0000, 32'h7F80_0000, 32'h8000_0000, 32'hBF80_0000};
      p.c[0] = {32'hFF80_0000, 32'h3F80_0000, 32'h8000_0000, 32'h8000_0000};
      p.a[1] = {32'h7F7F_FFFF, 32'h0000_0000, 32'h3F80_0000, 32'h3F80_0000};
      p.b[1] = {32'hFF7F_FFFF, 32'h8000_0000, 32'h0000_0000, 32'h0000_0000};
      p.c[1] = {32'h0000_0000, 32'h0000_0000, 32'hBFC0_0000, 32'hBF00_0000};
      p.a[2] = {32'h3F80_0000, 32'h0080_0000, 32'h7F80_0000, 32'hFF80_0000};
      p.b[2] = {32'h3F80_0000, 32'h8080_0000, 32'h8000_0000, 32'hFF80_0000};
      p.c[2] = {32'hBF80_0000, 32'h0000_0000, 32'hFF80_0000, 32'h7F80_0000};
      p.a[3] = {32'hBF80_0000, 32'h7F80_0000, 32'h8000_0000, 32'hBF80_0000};
      p.b[3] = {32'hBF80_0000, 32'hFF80_0000, 32'h8000_0000, 32'h3F80_0000};
      p.c[3] = {32'h3F80_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
      if (sign == 1) begin
        p.a[1][3:2] = {32'h7F7F_FFFF, 32'h7F00_0000};
        p.b[1][3:2] = {32'h7F7F_FFFF, 32'h0000_0000};
        p.c[1][3:2] = {32'h7F7F_FFFF, 32'h7F7F_FFFF};
      end
      queue_packet(3 + sign, p, 1'b0);
      for (int n = 0; n < 12; n++) begin
        quad_t q;
        q = random_quad(3 + sign, 1'(n == 11), 1'b1);
        q.x = 11'(n / 8);
        q.y = 11'd0;
        q.location = n % 4 == 3 ? 2'd2 : 2'd0;
        q.sample = 2'(n / 4);
        queue_quad(q);
      end
    end
    drain(4000);
    exponent_cases();

    // the same modes under random stalls
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 1;
      rf_stall_percent[port] = 30;
    end
    for (int n = 0; n < 12; n++) begin
      wait_free_id(4'hF, 2000, id);
      p = random_prim(3 + pick(2), 0);
      p.modes[0] = 2'(n % 3);
      p.modes[1] = 2'((n + 1) % 3);
      p.modes[2] = 2'((n + 2) % 3);
      queue_packet(id, p, 1'b0);
      for (int k = 0; k < 4; k++) begin
        queue_quad(random_quad(id, 1'(k == 3), 1'b1));
      end
    end
  endtask

  // Products next to 2^-126 at the center of pixel 0 of quad (0, 0), where x
  // is 0.5. An exact product of 2^-126 - 2^-150 fits in 24 bits, so it is tiny
  // after rounding and flushes, although rounding on the subnormal grid would
  // give 0x00800000. The second primitive puts the same values on b, so that
  // pixel 1 at y = 0.5 takes them through the other lane.
  task automatic subnormal_cases();
    int done_before;
    logic [31:0] edge_value [16];
    logic [31:0] other_value [16];
    logic [31:0] c_value [16];
    logic [31:0] result [16];
    logic [15:0][127:0] model;
    logic [31:0] w;
    quad_t q;
    traffic_on = 1'b1;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end

    // no perspective, positive
    edge_value[0] = 32'h00FF_FFFF;
    edge_value[1] = 32'h0100_0000;
    edge_value[2] = 32'h0080_0001;
    edge_value[3] = 32'h0100_0001;
    result[0] = 32'h0000_0000;
    result[1] = 32'h0080_0000;
    result[2] = 32'h0000_0000;
    result[3] = 32'h0080_0001;

    // no perspective, negative, where -0 + +0 gives +0
    edge_value[4] = 32'h80FF_FFFF;
    edge_value[5] = 32'h8100_0000;
    edge_value[6] = 32'h8080_0001;
    edge_value[7] = 32'h8100_0001;
    result[4] = 32'h0000_0000;
    result[5] = 32'h8080_0000;
    result[6] = 32'h0000_0000;
    result[7] = 32'h8080_0001;

    // signed zeros, and sums that cancel to one unit of 2^-149
    edge_value[8] = 32'h80FF_FFFF;
    edge_value[9] = 32'h00FF_FFFF;
    edge_value[10] = 32'h0100_0000;
    edge_value[11] = 32'h0100_0001;
    result[8] = 32'h8000_0000;
    result[9] = 32'h0000_0000;
    result[10] = 32'h8000_0000;
    result[11] = 32'h0000_0000;

    // smooth, with w = 0x3F7FFFFE from q = 0x3F800001
    edge_value[12] = 32'h00FF_FFFF;
    edge_value[13] = 32'h0100_0000;
    edge_value[14] = 32'h0100_0001;
    edge_value[15] = 32'h8100_0001;
    result[12] = 32'h0000_0000;
    result[13] = 32'h0000_0000;
    result[14] = 32'h0080_0000;
    result[15] = 32'h8080_0000;

    for (int i = 0; i < 16; i++) begin
      other_value[i] = 32'h0000_0000;
      c_value[i] = 32'h0000_0000;
    end
    other_value[8] = 32'h8000_0000;
    other_value[9] = 32'h8000_0000;
    c_value[8] = 32'h8000_0000;
    c_value[9] = 32'h8000_0000;
    c_value[10] = 32'h8080_0001;
    c_value[11] = 32'h8080_0000;

    done_before = quads_done;
    w = ref_recip(32'h3F80_0001);
    $display("modes: model w for q = 3f800001 is %h, expected 3f7ffffe", w);
    if (w !== 32'h3F7F_FFFE) begin
      fail($sformatf("reference model gives w = %h for q = 3f800001, expected 3f7ffffe", w));
    end

    for (int id = 0; id < 2; id++) begin
      prim_t p;
      p = '0;
      p.count = 2'd3;
      p.cq = 32'h3F80_0001;
      p.modes = {2'd0, 2'd1, 2'd1, 2'd1};
      for (int attr = 0; attr < 4; attr++) begin
        for (int comp = 0; comp < 4; comp++) begin
          if (id == 0) begin
            p.a[attr][comp] = edge_value[4*attr + comp];
            p.b[attr][comp] = other_value[4*attr + comp];
          end else begin
            p.a[attr][comp] = other_value[4*attr + comp];
            p.b[attr][comp] = edge_value[4*attr + comp];
          end
          p.c[attr][comp] = c_value[4*attr + comp];
        end
      end

      // the model must agree with the values worked out by hand
      q = '0;
      q.id = 6'(id);
      q.coverage = 16'hFFFF;
      q.mask = 4'hF;
      q.count = p.count;
      model = expectation::quad_results(p, q);
      for (int attr = 0; attr < 4; attr++) begin
        for (int pixel = 0; pixel < 2; pixel++) begin
          if (id == 0 && pixel == 1) begin
            continue;
          end
          for (int comp = 0; comp < 4; comp++) begin
            if (model[4*attr + pixel][32*comp +: 32] !== result[4*attr + comp]) begin
              fail($sformatf("reference model gives %h for primitive %0d attribute %0d pixel %0d component %0d, expected %h",
                             model[4*attr + pixel][32*comp +: 32], id, attr, pixel, comp, result[4*attr + comp]));
            end
          end
        end
      end

      queue_packet(id, p, 1'b0);
      show_pixels[id] = id == 0 ? 4'b0101 : 4'b0011;
    end

    // four quads a primitive, one on each cluster
    for (int id = 0; id < 2; id++) begin
      for (int n = 0; n < 4; n++) begin
        q = '0;
        q.id = 6'(id);
        q.coverage = 16'hFFFF;
        q.mask = 4'hF;
        q.count = 2'd3;
        q.last = 1'(n == 3);
        q.after_packet = 1'b1;
        queue_quad(q);
      end
    end
    drain(4000);
    if (quads_done != done_before + 8) begin
      fail($sformatf("%0d of 8 quads next to 2^-126 came back", quads_done - done_before));
    end
    show_pixels[0] = '0;
    show_pixels[1] = '0;
  endtask

  // hresetn during a core-domain write
  localparam int ERROR_PRIM = 42;

  function automatic logic [31:0] error_word(input logic [2:0] bits, input logic [5:0] id);
    return {18'h0, id, 5'h0, bits};
  endfunction

  task automatic wait_quads_done(input int count, input int limit);
    int start;
    start = cycle;
    while (quads_done < count) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("quad results missing after %0d cycles", limit));
        return;
      end
    end
  endtask

  // a covered quad with location 3 and a wrong attribute count sets ERROR bits 1 and 2
  task automatic raise_error_bits(input int id, input bit last);
    quad_t q;
    int done_before;
    q = random_quad(id, last, 1'b1);
    q.location = 2'd3;
    q.count = prim_data[id].count + 2'd1;
    done_before = quads_done;
    queue_quad(q);
    wait_quads_done(done_before + 1, 2000);
    wait_cycles(10);
  endtask

  // moves the rising edge of hclk by shift ns against clk, and reports the new phase
  task automatic shift_hclk(input real shift);
    real hclk_edge;
    wait (ahb_start == 1'b0);
    @(posedge hclk);
    hclk_shift = shift;
    repeat (3) @(posedge hclk);
    hclk_edge = $realtime;
    @(posedge clk);
    $display("hclk rises %.2f ns before clk", $realtime - hclk_edge);
  endtask

  // hresetn falls at every hclk edge from the address phase of a W1C write to
  // ERROR until after it completes, and stays low for one or three cycles, at
  // several phases of hclk against clk. The first access after hresetn starts
  // in the first cycle after it rises and is followed by a read of every
  // core-domain register.
  task automatic cut_write_sweep();
    logic [31:0] snapshot [6];
    logic [31:0] data;
    logic error;
    int trials;
    int taken;
    int done_before;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end

    // a primitive that stays valid, and counters away from zero
    queue_packet(ERROR_PRIM, random_prim(2, 0), 1'b0);
    wait_written(ERROR_PRIM, 200);
    ahb_set(REG_CTRL, 32'h1);
    wait_cycles(20);
    done_before = quads_done;
    for (int n = 0; n < 3; n++) begin
      queue_quad(random_quad(ERROR_PRIM, 1'b0, 1'b1));
    end
    wait_quads_done(done_before + 3, 2000);
    wait_cycles(20);
    ahb_set(REG_CTRL, 32'h0);
    wait_cycles(20);

    // all three ERROR bits, with the primitive's ID
    queue_packet(ERROR_PRIM, random_prim(1, 0), 1'b1);
    wait_setup_idle(200);
    raise_error_bits(ERROR_PRIM, 1'b0);
    ahb_expect(REG_ERROR, error_word(3'b111, ERROR_PRIM));
    for (int i = 0; i < 6; i++) begin
      ahb_read(REG_STATUS + 12'(4 * i), snapshot[i], error);
      if (error !== 1'b0) begin
        fail("core register read failed before the sweep");
      end
    end
    $display("fabric_reset: clk %.1f ns, STATUS %h ERROR %h QUAD_COUNT %h BEAT_COUNT %h REFUSE_COUNT %h MERGE_COUNT %h",
             period_ns, snapshot[0], snapshot[1], snapshot[2], snapshot[3], snapshot[4], snapshot[5]);
    if (snapshot[2] == 32'h0 || snapshot[3] == 32'h0) begin
      fail("counters still zero before the sweep");
    end

    ahb_read_junk = 1'b1;
    trials = 0;
    taken = 0;
    for (int phase = 0; phase < 5; phase++) begin
      int waits;
      shift_hclk(phase > 0 ? 0.1 : 0.0);

      // an undisturbed write that clears nothing gives the handshake length
      ahb_go_one(ahb_op(1'b1, REG_ERROR, 32'h0));
      waits = ahb_waits.size() > 0 ? ahb_waits[0] : 0;
      if (ahb_resp.size() != 1 || ahb_resp[0] !== 1'b0) begin
        fail("write of zero to ERROR failed");
      end
      $display("fabric_reset: clk %.1f ns, phase %0d, a core-domain write holds hreadyout low for %0d cycles", period_ns,
               phase, waits);

      for (int trial_index = 0; trial_index < 6 * (waits + 3); trial_index++) begin
        int edge_index;
        int hold;
        int variant;
        bit completed;
        logic [2:0] bits;
        string first_name;
        string trial;
        edge_index = trial_index / 6;
        variant = trial_index % 3;
        hold = (trial_index / 3) % 2 == 0 ? 1 : 3;
        case (variant)
          0: first_name = "QUAD_COUNT read";
          1: first_name = "STATUS read";
          default: first_name = "ERROR write";
        endcase
        trial = $sformatf("clk %.1f ns, phase %0d, hresetn low from edge %0d of the write (last edge %0d) for %0d cycles, then %s",
                          period_ns, phase, edge_index, waits + 1, hold, first_name);

        // The W1C write clears bit 1, and hresetn is low at edge_index edges after
        // its address phase. The engine is restarted as soon as it stops, so that
        // hresetn can be low at one edge only.
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1'b1, REG_ERROR, 32'h0000_0002));
        @(negedge hclk);
        fork
          begin
            #0.05;
            ahb_done = 1'b0;
            ahb_start = 1'b1;
            wait (ahb_done);
          end
          begin
            @(posedge hclk);
            repeat (edge_index) @(posedge hclk);
            #0.25;
            hresetn = 1'b0;
          end
        join
        completed = !ahb_aborted && ahb_resp.size() == 1;
        if (completed && ahb_resp[0] !== 1'b0) begin
          fail($sformatf("%s: the write ended with ERROR before hresetn", trial));
        end
        repeat (hold - 1) @(posedge hclk);

        // first access in the first cycle after hresetn rises, then every core register
        ahb_ops.delete();
        case (variant)
          0: ahb_ops.push_back(ahb_op(1'b0, REG_QUAD_COUNT, '0));
          1: ahb_ops.push_back(ahb_op(1'b0, REG_STATUS, '0));
          default: ahb_ops.push_back(ahb_op(1'b1, REG_ERROR, 32'h0000_0004));
        endcase
        ahb_ops.push_back(ahb_op(1'b0, REG_ERROR, '0));
        for (int i = 0; i < 6; i++) begin
          if (i != 1) begin
            ahb_ops.push_back(ahb_op(1'b0, REG_STATUS + 12'(4 * i), '0));
          end
        end
        ahb_ops.push_back(ahb_op(1'b0, REG_ERROR, '0));
        ahb_ops.push_back(ahb_op(1'b0, REG_CTRL, '0));
        ahb_ops.push_back(ahb_op(1'b0, REG_SCRATCH, '0));
        ahb_release_reset = 1'b1;
        ahb_go();
        wait_cycles(30);

        if (ahb_resp.size() != ahb_ops.size()) begin
          fail($sformatf("%s: only %0d of %0d accesses after hresetn completed", trial, ahb_resp.size(),
                         ahb_ops.size()));
          continue;
        end
        foreach (ahb_resp[i]) begin
          if (ahb_resp[i] !== 1'b0) begin
            fail($sformatf("%s: access %0d after hresetn ended with ERROR", trial, i));
          end
        end
        if (variant == 0 && ahb_rdata[0] !== snapshot[2]) begin
          fail($sformatf("%s: first read after hresetn, of QUAD_COUNT, gave %h, expected %h", trial, ahb_rdata[0],
                         snapshot[2]));
        end
        if (variant == 1 && ahb_rdata[0] !== snapshot[0]) begin
          fail($sformatf("%s: first read after hresetn, of STATUS, gave %h, expected %h", trial, ahb_rdata[0],
                         snapshot[0]));
        end

        // ERROR takes the cut-off write whole or not at all
        data = ahb_rdata[1];
        bits = data[2:0];
        if (data !== ahb_rdata[7]) begin
          fail($sformatf("%s: ERROR read %h and then %h", trial, data, ahb_rdata[7]));
        end
        if (data !== error_word({variant != 2, 1'b0, 1'b1}, ERROR_PRIM)
            && data !== error_word({variant != 2, 1'b1, 1'b1}, ERROR_PRIM)) begin
          fail($sformatf("%s: ERROR reads %h, expected %h or %h", trial, data,
                         error_word({variant != 2, 1'b0, 1'b1}, ERROR_PRIM),
                         error_word({variant != 2, 1'b1, 1'b1}, ERROR_PRIM)));
        end
        if (completed && bits[1] !== 1'b0) begin
          fail($sformatf("%s: the write completed OKAY before hresetn but ERROR bit 1 is still set", trial));
        end

        // the other core registers keep their values
        for (int i = 0; i < 6; i++) begin
          int slot;
          if (i == 1) begin
            continue;
          end
          slot = i == 0 ? 2 : i + 1;
          if (ahb_rdata[slot] !== snapshot[i]) begin
            fail($sformatf("%s: core register %h reads %h after hresetn, %h before", trial, REG_STATUS + 12'(4 * i),
                           ahb_rdata[slot], snapshot[i]));
          end
        end
        if (ahb_rdata[8] !== 32'h0 || ahb_rdata[9] !== 32'h0) begin
          fail($sformatf("%s: CTRL %h and SCRATCH %h after hresetn", trial, ahb_rdata[8], ahb_rdata[9]));
        end

        trials++;
        if (!bits[1]) begin
          taken++;
        end

        // set the cleared bits again
        error_expect = bits;
        if (bits != 3'b111) begin
          raise_error_bits(ERROR_PRIM, 1'b0);
        end
        ahb_expect(REG_ERROR, error_word(3'b111, ERROR_PRIM));
      end
    end
    ahb_read_junk = 1'b0;
    $display("fabric_reset: clk %.1f ns, %0d trials, the cut-off write took effect in %0d", period_ns, trials, taken);

    // clear everything and let the primitive go
    ahb_set(REG_ERROR, 32'h0000_0007);
    error_expect = '0;
    ahb_expect(REG_ERROR, 32'h0);
    queue_quad(random_quad(ERROR_PRIM, 1'b1, 1'b1));
  endtask

  // The core reset flag as the fabric side samples it at an hclk edge: 1 set, 0
  // clear, and -1 for an edge too close to a clk edge at which it changes.
  function automatic int flag_sampled(input real sample_ns);
    if (sample_ns > flag_set_ns + 0.05 && sample_ns < flag_end_ns - 0.05) begin
      return 1;
    end
    if (sample_ns < flag_set_ns - 0.05 || sample_ns > flag_end_ns + 0.05) begin
      return 0;
    end
    return -1;
  endfunction

  // A W1C write to ERROR starts from 20 clk cycles before to 10 after the
  // fall of a short rst_n pulse. Its response must agree with the core reset
  // flag as the fabric side sampled it, and the reset leaves ERROR clear.
  task automatic short_reset_writes();
    int lengths [4];
    int okay_count [4];
    int error_count [4];
    int inside_count [4];
    lengths = '{1, 2, 3, 6};
    traffic_on = 1'b1;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end
    for (int length_index = 0; length_index < 4; length_index++) begin
      okay_count[length_index] = 0;
      error_count[length_index] = 0;
      inside_count[length_index] = 0;
      shift_hclk(length_index > 0 ? 0.13 : 0.0);
      for (int offset = -20; offset <= 10; offset++) begin
        int id;
        real trial_ns;
        real start_sample_ns;
        real error_sample_ns;
        logic write_error;
        quad_t q;
        string trial;
        trial = $sformatf("rst_n low %0d cycles, write %0d cycles after its fall", lengths[length_index], offset);

        // bit 2 set first, so that the write has a bit to clear
        wait_free_id(4'hF, 2000, id);
        queue_packet(id, random_prim(1, 0), 1'b0);
        q = random_quad(id, 1'b1, 1'b1);
        q.location = 2'd3;
        queue_quad(q);
        drain(2000);
        ahb_expect(REG_ERROR, 32'h0000_0004);

        write_error = 1'bx;
        trial_ns = $realtime;
        tick();
        fork
          begin
            if (offset > 0) begin
              wait_cycles(offset);
            end
            ahb_write(REG_ERROR, 32'h0000_0004, write_error);
          end
          begin
            if (offset < 0) begin
              wait_cycles(-offset);
            end
            rst_n_request = 1'b0;
            repeat (lengths[length_index]) begin
              tick();
            end
            rst_n_request = 1'b1;
          end
        join
        start_sample_ns = ahb_start_sample_ns.size() > 0 ? ahb_start_sample_ns[0] : -1.0;
        error_sample_ns = ahb_error_sample_ns.size() > 0 ? ahb_error_sample_ns[0] : -1.0;
        wait_cycles(30);
        wait_core_ready(60);
        wait_cycles(30);

        // ERROR exactly when the fabric side saw the flag
        if (flag_sampled(start_sample_ns) == 1) begin
          inside_count[length_index]++;
        end
        if (flag_set_ns < trial_ns || flag_end_ns < flag_set_ns) begin
          fail($sformatf("%s: no core reset flag recorded", trial));
        end else if (write_error === 1'b1) begin
          error_count[length_index]++;
          if (flag_sampled(error_sample_ns) == 0) begin
            fail($sformatf("%s: the write ended with ERROR on the flag sampled at %.3f ns, but the flag is set only from %.3f to %.3f ns",
                           trial, error_sample_ns, flag_set_ns, flag_end_ns));
          end
        end else if (write_error === 1'b0) begin
          okay_count[length_index]++;
          if (flag_sampled(start_sample_ns) == 1) begin
            fail($sformatf("%s: the write started on the flag sampled at %.3f ns, inside the flag (%.3f to %.3f ns), and ended OKAY",
                           trial, start_sample_ns, flag_set_ns, flag_end_ns));
          end
        end else begin
          fail($sformatf("%s: the write never ended", trial));
        end

        // the reset has cleared ERROR
        ahb_expect(REG_ERROR, 32'h0);
        ahb_expect(REG_STATUS, STATUS_IDLE);
        error_expect = '0;
      end
      $display("core_reset_ahb: rst_n low %0d cycles: %0d writes OKAY, %0d ERROR, %0d started inside the flag",
               lengths[length_index], okay_count[length_index], error_count[length_index], inside_count[length_index]);
      if (okay_count[length_index] == 0 || inside_count[length_index] == 0) begin
        fail($sformatf("rst_n low %0d cycles: no write ended OKAY or none started inside the flag", lengths[length_index]));
      end
    end
  endtask

  // Core resets of one to twenty cycles in mid-traffic, with both input ports
  // kept valid through the reset. Each port must take its first transfer in
  // the cycle its ready returns.
  task automatic hold_valid_resets();
    int lengths [8];
    lengths = '{1, 2, 3, 4, 5, 6, 9, 20};
    traffic_random();
    traffic_special_percent = 0;
    traffic_reserved_percent = 0;
    traffic_mismatch_percent = 0;
    traffic_early_percent = 100;
    setup_gap_percent = 0;
    quad_gap_percent = 0;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end
    reset_hold_valid = 1'b1;
    traffic_prims_left = 1000000;
    traffic_on = 1'b1;
    wait_cycles(300);
    for (int i = 0; i < 16; i++) begin
      wait_cycles(40 + 13 * i);
      tick();
      rst_n_request = 1'b0;
      first_quad_cycle = -1;
      first_setup_cycle = -1;
      valid_dropped = 1'b0;
      repeat (lengths[i % 8]) begin
        tick();
      end
      rst_n_request = 1'b1;
      tick();
      while (cycle < rise_cycle + RELEASE_EDGE + 3) begin
        tick();
      end
      if (valid_dropped) begin
        fail($sformatf("rst_n low %0d cycles: the bench did not hold both valids high while ready had to be low",
                       lengths[i % 8]));
      end
      if (first_quad_cycle != rise_cycle + RELEASE_EDGE || first_setup_cycle != rise_cycle + RELEASE_EDGE) begin
        fail($sformatf("rst_n low %0d cycles: the first quad was taken %0d cycles and the first setup beat %0d cycles after rst_n rose, expected %0d",
                       lengths[i % 8], first_quad_cycle < 0 ? -1 : first_quad_cycle - rise_cycle,
                       first_setup_cycle < 0 ? -1 : first_setup_cycle - rise_cycle, RELEASE_EDGE));
      end
    end
    traffic_prims_left = 0;
    wait_cycles(500);
    reset_hold_valid = 1'b0;
    $display("core_reset: 16 resets with both valids held high, %0d quads taken in all", quads_accepted);
  endtask

`ifdef VIU_MERGE_DISABLE
  // The arbiter sees a CTRL write two or three cycles after the synchronizer's first
  // stage does, in a cycle the bench cannot name. MERGE_COUNT is therefore compared only
  // between reads that start this many cycles after the write that disabled the merge
  // and end before the write that enables it again.
  localparam int MERGE_SETTLE = 10;

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    ahb_read(addr, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("AHB read of %h ended with ERROR (or never ended)", addr));
    end
  endtask

  // perf_enable stays set, and the read in the next cycle must return the new value
  task automatic write_ctrl(input bit disable_merge);
    logic [31:0] value;
    value = {30'h0, disable_merge, 1'b1};
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_CTRL, value));
    ahb_ops.push_back(ahb_op(1'b0, REG_CTRL, '0));
    ahb_go();
    if (ahb_resp.size() != 2 || ahb_resp[0] !== 1'b0 || ahb_resp[1] !== 1'b0) begin
      fail("CTRL write and read-back did not both end OKAY");
    end else if (ahb_rdata[1] !== value) begin
      fail($sformatf("CTRL read in the cycle after a write of %h gave %h", value, ahb_rdata[1]));
    end
    merge_disabled = disable_merge;
  endtask

  // The other value for one hclk cycle, which the synchronizer passes for two or three
  // clk cycles.
  task automatic pulse_ctrl();
    logic [31:0] value;
    value = {30'h0, merge_disabled, 1'b1};
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_CTRL, {30'h0, !merge_disabled, 1'b1}));
    ahb_ops.push_back(ahb_op(1'b1, REG_CTRL, value));
    ahb_ops.push_back(ahb_op(1'b0, REG_CTRL, '0));
    ahb_go();
    if (ahb_resp.size() != 3 || ahb_rdata[2] !== value) begin
      fail($sformatf("CTRL after a pulse of merge_disable reads %h, expected %h",
                     ahb_rdata.size() == 3 ? ahb_rdata[2] : 32'hXXXX_XXXX, value));
    end
  endtask

  task automatic expect_merges_held(input string phase);
    logic [31:0] merges;
    read_register(REG_MERGE_COUNT, merges);
    if (merges !== merge_held) begin
      fail($sformatf("merge_disable, %s: MERGE_COUNT went from %0d to %0d with merge_disable set", phase, merge_held,
                     merges));
    end
  endtask

  // one change of merge_disable, or a pulse, with the check of the period that it ends
  task automatic toggle_merge_disable(input string phase);
    if (pick(4) == 0) begin
      pulse_ctrl();
      merge_pulses++;
      if (merge_disabled) begin
        wait_cycles(MERGE_SETTLE);
        read_register(REG_MERGE_COUNT, merge_held);
      end
    end else if (merge_disabled) begin
      expect_merges_held(phase);
      write_ctrl(1'b0);
      merge_switches++;
    end else begin
      write_ctrl(1'b1);
      merge_switches++;
      wait_cycles(MERGE_SETTLE);
      read_register(REG_MERGE_COUNT, merge_held);
    end
  endtask

  // random traffic while merge_disable is written at random times
  task automatic switch_during_random(input int prims);
    traffic_random();
    traffic_prims_left = prims;
    while (traffic_prims_left > 0) begin
      wait_cycles(1 + pick(300));
      toggle_merge_disable("random traffic");
    end
    if (merge_disabled) begin
      expect_merges_held("random traffic");
    end
    drain(20000);
  endtask

  // Batches whose requests meet on one word, with merge_disable written every few cycles
  // while the clusters drain, so that changes land next to merged reads.
  task automatic switch_during_batches(input int batches);
    int prims [4];
    int id;
    bit busy;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end
    for (int n = 0; n < batches; n++) begin
      wait_free_id(4'hF, 2000, id);
      queue_packet(id, random_prim(4, 0), 1'b0);
      wait_written(id, 200);
      for (int k = 0; k < 4; k++) begin
        prims[k] = id;
      end
      symmetric_batch(prims, 20);
      busy = 1'b1;
      fork
        begin
          drain(4000);
          busy = 1'b0;
        end
        begin
          while (busy) begin
            wait_cycles(pick(12));
            toggle_merge_disable("batch");
          end
        end
      join
    end
    if (merge_disabled) begin
      expect_merges_held("batch");
    end
  endtask

  // Quads of one primitive with one attribute, so every request is for one bank word and
  // nothing but a meeting can refuse one. The ports are held until every lane has stopped,
  // then let go in two groups a few cycles apart, so that all four clusters and then
  // changing sets of them request in the same cycles. Each meeting is a merge, or without
  // the merge a refusal of all but the round-robin winner.
  task automatic one_word_batch(input bit disable_merge, output int merges, output int refusals);
    int id;
    int done_before;
    int release_cycle [4];
    logic [31:0] merges_before;
    logic [31:0] refusals_before;
    logic [31:0] merges_after;
    logic [31:0] refusals_after;
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
    end
    write_ctrl(disable_merge);
    wait_free_id(4'hF, 2000, id);
    queue_packet(id, random_prim(1, 0), 1'b0);
    wait_written(id, 200);
    wait_cycles(MERGE_SETTLE);
    read_register(REG_MERGE_COUNT, merges_before);
    read_register(REG_REFUSE_COUNT, refusals_before);
    for (int round = 0; round < 6; round++) begin
      done_before = quads_done;
      rf_hold = 4'b1111;
      for (int n = 0; n < 160; n++) begin
        quad_t q;
        q = random_quad(id, 1'(round == 5 && n == 159), 1'b1);
        q.count = 2'd0;
        q.location = 2'(pick(3));
        q.after_packet = 1'b1;
        queue_quad(q);
      end
      wait_quads_sent(4000);
      wait_cycles(300);
      for (int port = 0; port < 4; port++) begin
        release_cycle[port] = round == 0 ? 0 : 3 * pick(2);
      end
      for (int offset = 0; offset < 4; offset++) begin
        for (int port = 0; port < 4; port++) begin
          if (release_cycle[port] == offset) begin
            rf_hold[port] = 1'b0;
          end
        end
        tick();
      end
      wait_quads_done(done_before + 160, 4000);
    end
    drain(4000);
    read_register(REG_MERGE_COUNT, merges_after);
    read_register(REG_REFUSE_COUNT, refusals_after);
    merges = int'(merges_after - merges_before);
    refusals = int'(refusals_after - refusals_before);
    $display("merge_disable: one bank word with merge_disable %0d, %0d merges and %0d refusals", disable_merge, merges,
             refusals);
  endtask

  task automatic run_merge_disable();
    logic [31:0] merges;
    int batch_merges [2];
    int batch_refusals [2];
    traffic_on = 1'b1;

    // sustained workload without the merge, counted from its first quad
    write_ctrl(1'b1);
    wait_cycles(MERGE_SETTLE);
    run_workload();
    drain(20000);
    ahb_expect(REG_MERGE_COUNT, 32'h0);
    ahb_expect(REG_QUAD_COUNT, 32'(quads_accepted));
    ahb_expect(REG_BEAT_COUNT, 32'(beats_total));

    // random traffic without the merge
    traffic_random();
    traffic_prims_left = 150;
    while (traffic_prims_left > 0) begin
      tick();
    end
    drain(20000);
    ahb_expect(REG_MERGE_COUNT, 32'h0);

    // merge_disable written during traffic
    switch_during_random(150);
    read_register(REG_MERGE_COUNT, merges);
    $display("merge_disable: %0d switches and %0d pulses during random traffic, MERGE_COUNT %0d", merge_switches,
             merge_pulses, merges);
    switch_during_batches(8);
    read_register(REG_MERGE_COUNT, merges);
    $display("merge_disable: %0d switches and %0d pulses in all after batches, MERGE_COUNT %0d", merge_switches,
             merge_pulses, merges);
    if (merge_switches < 40 || merge_pulses < 10) begin
      fail($sformatf("merge_disable: only %0d switches and %0d pulses", merge_switches, merge_pulses));
    end

    // requests on one word
    one_word_batch(1'b1, batch_merges[1], batch_refusals[1]);
    one_word_batch(1'b0, batch_merges[0], batch_refusals[0]);
    if (batch_merges[1] != 0 || batch_refusals[1] == 0) begin
      fail($sformatf("merge_disable: one word with merge_disable set gave %0d merges and %0d refusals, expected none and some",
                     batch_merges[1], batch_refusals[1]));
    end
    if (batch_merges[0] == 0 || batch_refusals[0] != 0) begin
      fail($sformatf("merge_disable: one word with merge_disable clear gave %0d merges and %0d refusals, expected some and none",
                     batch_merges[0], batch_refusals[0]));
    end

    // a core reset keeps the bit, and the counters restart from zero
    write_ctrl(1'b1);
    traffic_random();
    traffic_prims_left = 1000000;
    wait_cycles(1500);
    core_reset(20, 1'b0);
    wait_core_ready(60);
    ahb_expect(REG_CTRL, 32'h3);
    wait_cycles(1500);
    drain(20000);
    ahb_expect(REG_MERGE_COUNT, 32'h0);

    // hresetn clears it with perf_enable
    @(posedge hclk);
    #0.25;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_CTRL, '0));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID, '0));
    ahb_release_reset = 1'b1;
    ahb_go();
    merge_disabled = 1'b0;
    if (ahb_resp.size() != 2 || ahb_rdata[0] !== 32'h0 || ahb_rdata[1] !== ID_VALUE) begin
      fail($sformatf("after hresetn CTRL reads %h and ID %h", ahb_rdata.size() > 0 ? ahb_rdata[0] : 32'hXXXX_XXXX,
                     ahb_rdata.size() > 1 ? ahb_rdata[1] : 32'hXXXX_XXXX));
    end
    wait_core_ready(20);
  endtask
`endif

  // program
  initial begin
    for (int port = 0; port < 4; port++) begin
      rf_policy[port] = 0;
      rf_stall_percent[port] = 0;
      rf_stall_length[port] = 1;
      rf_burst_left[port] = 0;
      rf_burst_ready[port] = 1'b1;
      port_tag[port] = -1;
      port_last_arrival[port] = 0;
      port_stalled[port] = 1'b0;
      port_held[port] = '0;
      beats_port[port] = 0;
      cluster_outstanding[port] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_accepted[tag] = 1'b0;
      tag_port[tag] = -1;
      tag_expected_port[tag] = -1;
    end
    for (int id = 0; id < IDS; id++) begin
      prim_used[id] = 1'b0;
      prim_written[id] = 1'b0;
      prim_closed[id] = 1'b0;
      prim_release_cycle[id] = -1;
      show_pixels[id] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    traffic_state = traffic_state ^ (32'(seed) * 32'h9E37_79B9);
    program_state = program_state ^ (32'(seed) * 32'h85EB_CA6B);
    for (int i = 0; i < test_name.len(); i++) begin
      traffic_state = (traffic_state ^ 32'(test_name[i])) * 32'h0100_0193;
    end
    if (traffic_state == 0) begin
      traffic_state = 1;
    end
    $display("run %s, seed %0d, clk period %.3f ns, LANES %0d", test_name, seed, period_ns, LANES);

    power_on();
    case (test_name)
      "workload": begin
        watchdog_cycles = 12000;
        run_workload();
      end
      "random": begin
        watchdog_cycles = 40000;
        run_random();
      end
      "backpressure": begin
        watchdog_cycles = 40000;
        run_backpressure();
      end
      "conflicts": begin
        watchdog_cycles = 40000;
        run_conflicts();
      end
      "core_reset": begin
        watchdog_cycles = 40000;
        run_core_reset();
      end
      "fabric_reset": begin
        watchdog_cycles = 200000;
        run_fabric_reset();
      end
      "ahb": begin
        watchdog_cycles = 40000;
        run_ahb();
      end
      "core_reset_ahb": begin
        watchdog_cycles = 60000;
        run_core_reset_ahb();
      end
      "slivers": begin
        watchdog_cycles = 40000;
        run_slivers();
      end
      "reuse": begin
        watchdog_cycles = 40000;
        run_reuse();
      end
      "modes": begin
        watchdog_cycles = 20000;
        run_modes();
      end
`ifdef VIU_MERGE_DISABLE
      "merge_disable": begin
        watchdog_cycles = 100000;
        run_merge_disable();
      end
`endif
      default: begin
        fail($sformatf("unknown run %s", test_name));
      end
    endcase
    final_checks();
    finish_run();
  end

endmodule
