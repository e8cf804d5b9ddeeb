module viu_cluster #(
  parameter int LANES = viu_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dsp_valid,
  input  logic [95:0]  dsp_data,
  output logic         dsp_credit,

  output logic         req_valid,
  output logic [7:0]   req_addr,
  output logic         req_final,
  input  logic         req_grant,

  input  logic         coef_valid,
  input  logic [383:0] coef_data,

  output logic         rf_valid,
  output logic [127:0] rf_data,
  output logic [7:0]   rf_tag,
  output logic [1:0]   rf_pixel,
  output logic [1:0]   rf_attr,
  output logic         rf_last,
  input  logic         rf_ready,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  // reset
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // quad queue
  logic         head_valid;
  logic [5:0]   head_prim;
  logic [1:0]   head_count;
  logic         head_take;
  logic         quad_prefetch;
  logic         quad_done;
  logic         quad_valid;
  logic [1:0]   quad_count;
  logic [7:0]   quad_modes;
  logic [7:0]   quad_tag;
  logic [10:0]  quad_x;
  logic [10:0]  quad_y;
  logic [11:0]  quad_points;
  logic [127:0] quad_w;

  viu_cluster_queue u_queue (
    .clk           (clk),
    .reset         (reset),
    .dsp_valid     (dsp_valid),
    .dsp_data      (dsp_data),
    .dsp_credit    (dsp_credit),
    .head_valid    (head_valid),
    .head_prim     (head_prim),
    .head_count    (head_count),
    .head_take     (head_take),
    .quad_prefetch (quad_prefetch),
    .quad_done     (quad_done),
    .quad_valid    (quad_valid),
    .quad_count    (quad_count),
    .quad_modes    (quad_modes),
    .quad_tag      (quad_tag),
    .quad_x        (quad_x),
    .quad_y        (quad_y),
    .quad_points   (quad_points),
    .quad_w        (quad_w)
  );

  // coefficient requests
  logic buffer_free;
  logic reserve;

  viu_cluster_request u_request (
    .clk         (clk),
    .reset       (reset),
    .head_valid  (head_valid),
    .head_prim   (head_prim),
    .head_count  (head_count),
    .head_take   (head_take),
    .buffer_free (buffer_free),
    .reserve     (reserve),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_final   (req_final),
    .req_grant   (req_grant)
  );

  // lane control
  logic [1:0] fill;
  logic       slot_free;
  logic       slot_alloc;
  logic       issue_sel;
  logic [1:0] issue_component;
  logic [1:0] issue_pixel;
  logic       issue_flat;
  logic       lane_clk;
  logic       plane_flat;
  logic       result_smooth;
  logic       result_valid;

  viu_cluster_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .quad_valid      (quad_valid),
    .quad_count      (quad_count),
    .quad_modes      (quad_modes),
    .quad_prefetch   (quad_prefetch),
    .quad_done       (quad_done),
    .reserve         (reserve),
    .buffer_free     (buffer_free),
    .fill            (fill),
    .slot_free       (slot_free),
    .slot_alloc      (slot_alloc),
    .issue_sel       (issue_sel),
    .issue_component (issue_component),
    .issue_pixel     (issue_pixel),
    .issue_flat      (issue_flat),
    .lane_clk        (lane_clk),
    .plane_flat      (plane_flat),
    .result_smooth   (result_smooth),
    .result_valid    (result_valid)
  );

  // coefficient buffers
  logic [31:0] issue_c;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] sum_c;

  viu_cluster_coef u_coef (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .coef_valid      (coef_valid),
    .coef_data       (coef_data),
    .fill            (fill),
    .issue_sel       (issue_sel),
    .issue_component (issue_component),
    .issue_c         (issue_c),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .sum_c           (sum_c)
  );

  // lanes
  logic [LANES-1:0][31:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    viu_lane #(
      .LANE (lane)
    ) u_lane (
      .lane_clk      (lane_clk),
      .issue_pixel   (issue_pixel),
      .issue_flat    (issue_flat),
      .issue_c       (issue_c),
      .quad_x        (quad_x),
      .quad_y        (quad_y),
      .quad_points   (quad_points),
      .quad_w        (quad_w),
      .operand_a     (operand_a),
      .operand_b     (operand_b),
      .sum_c         (sum_c),
      .plane_flat    (plane_flat),
      .result_smooth (result_smooth),
      .result        (result[lane])
    );
  end

  // output buffer
  viu_cluster_outbuf #(
    .LANES (LANES)
  ) u_outbuf (
    .clk          (clk),
    .reset        (reset),
    .slot_alloc   (slot_alloc),
    .alloc_tag    (quad_tag),
    .alloc_count  (quad_count),
    .slot_free    (slot_free),
    .result_valid (result_valid),
    .result       (result),
    .rf_valid     (rf_valid),
    .rf_data      (rf_data),
    .rf_tag       (rf_tag),
    .rf_pixel     (rf_pixel),
    .rf_attr      (rf_attr),
    .rf_last      (rf_last),
    .rf_ready     (rf_ready)
  );

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
