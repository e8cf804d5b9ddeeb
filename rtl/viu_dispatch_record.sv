module viu_dispatch_record #(
  parameter int LANES = viu_pkg::LANES,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [5:0]             push_id,
  input  logic [1:0]             push_count,
  input  logic [7:0]             push_modes,
  input  logic [7:0]             push_tag,
  input  logic [10:0]            push_x,
  input  logic [10:0]            push_y,
  input  logic [11:0]            push_codes,
  input  logic                   push_last,
  input  logic                   push_empty,
  input  logic [1:0]             push_cluster,
  output logic                   space,
  output logic                   drained,

  input  logic                   group_valid,
  input  logic                   group_empty,
  input  logic                   group_final,
  input  logic [1:0]             group_index,
  input  logic [LANES-1:0][31:0] group_w,

  output logic [3:0]             dsp_valid,
  output logic [3:0][95:0]       dsp_data,
  output logic                   quad_done_valid,
  output logic [5:0]             quad_done_id,
  output logic                   quad_done_sent,
  output logic                   quad_done_last
);

  function automatic int index_bits(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int INDEX = index_bits(DEPTH);

  typedef struct packed {
    logic [5:0]  id;
    logic [1:0]  count;
    logic [7:0]  modes;
    logic [7:0]  tag;
    logic [10:0] x;
    logic [10:0] y;
    logic [11:0] codes;
    logic        last;
    logic        empty;
    logic [1:0]  cluster;
  } entry_t;

  // quads in flight, in issue order
  logic [INDEX:0] write_pointer;
  logic [INDEX:0] read_pointer;
  logic [INDEX:0] occupancy;
  entry_t         incoming;
  entry_t         stored [DEPTH];
  entry_t         head;
  logic           pop;

  assign incoming = '{
    id: push_id,
    count: push_count,
    modes: push_modes,
    tag: push_tag,
    x: push_x,
    y: push_y,
    codes: push_codes,
    last: push_last,
    empty: push_empty,
    cluster: push_cluster
  };

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic   entry_clk;
    entry_t value;

    viu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[INDEX-1:0] == INDEX'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign stored[e] = value;
  end

  assign head = stored[read_pointer[INDEX-1:0]];
  assign pop = group_valid && (group_empty || group_final);
  assign occupancy = write_pointer - read_pointer;
  assign space = occupancy < (INDEX + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // w of each pixel
  logic [31:0] w_hold [4];

  for (genvar p = 0; p < 4; p++) begin : pixel
    logic pixel_clk;

    viu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_valid && !group_empty && group_index == 2'(p / LANES)),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    logic [31:0] value;

    always_ff @(posedge pixel_clk) begin
      value <= group_w[p % LANES];
    end

    assign w_hold[p] = value;
  end

  // record beats
  // beat 1 leaves in the cycle after the final group, so every w is taken
  // from its register
  logic        first_beat;
  logic        second_pending;
  logic [1:0]  second_cluster;
  logic [95:0] beat;

  assign first_beat = group_valid && group_final && !group_empty;

  always_comb begin
    if (second_pending) begin
      beat = {w_hold[3], w_hold[2], w_hold[1]};
    end else begin
      beat = {6'd0, w_hold[0], head.codes, head.y, head.x, head.tag, head.modes, head.count, head.id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= first_beat;
    end
    second_cluster <= head.cluster;
  end

  for (genvar c = 0; c < 4; c++) begin : cluster
    logic load;
    logic data_clk;

    assign load = (first_beat && head.cluster == 2'(c)) || (second_pending && second_cluster == 2'(c));

    viu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [95:0] data;

    always_ff @(posedge data_clk) begin
      data <= beat;
    end

    assign dsp_data[c] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dsp_valid[c] <= 1'b0;
      end else begin
        dsp_valid[c] <= load;
      end
    end
  end

  // quad leaves the dispatcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_done_valid <= 1'b0;
    end else begin
      quad_done_valid <= pop;
    end
    quad_done_id <= head.id;
    quad_done_sent <= !head.empty;
    quad_done_last <= head.last;
  end

  assign drained = occupancy == '0 && !second_pending;

endmodule
