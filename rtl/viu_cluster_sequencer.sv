module viu_cluster_sequencer #(
  parameter int LANES = viu_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 quad_valid,
  input  logic [1:0]           quad_count,
  input  logic [7:0]           quad_modes,
  output logic                 quad_prefetch,
  output logic                 quad_done,

  input  logic                 reserve,
  output logic                 buffer_free,
  input  logic [1:0]           fill,

  input  logic                 slot_free,
  output logic                 slot_alloc,

  output logic                 issue_sel,
  output logic [1:0]           issue_component,
  output logic [1:0]           issue_pixel,
  output logic                 issue_flat,

  output logic                 lane_clk,
  output logic                 plane_flat,
  output logic                 result_smooth,
  output logic                 result_valid
);

  localparam int STEPS = 16 / LANES;
  localparam int STEP_BITS = LANES == 1 ? 4 : 3;
  localparam int PLANE_STAGE = 1 + viu_pkg::FP_MUL_LATENCY + 2 * viu_pkg::FP_ADD_LATENCY;
  localparam int RESULT_STAGE = PLANE_STAGE + viu_pkg::FP_MUL_LATENCY;

  // A buffer is handed back to the request side while the lane still reads it.
  // Its next word lands at least FETCH_LATENCY + 2 cycles later, after the last read.
  localparam int RELEASE_STEP = STEPS - viu_pkg::FETCH_LATENCY - 2;
  localparam int PREFETCH_STEP = STEPS - 3;

  logic [1:0]           attr_q;
  logic [STEP_BITS-1:0] step_q;
  logic                 use_sel_q;
  logic                 reserve_sel_q;
  logic [1:0]           ready_q;
  logic [1:0]           free_q;

  logic       issue;
  logic       quad_start;
  logic       last_step;
  logic       last_attr;
  logic [1:0] mode;

  assign quad_start = attr_q == 2'd0 && step_q == '0;
  assign last_step = step_q == STEP_BITS'(STEPS - 1);
  assign last_attr = attr_q == quad_count;
  assign mode = quad_modes[2*attr_q +: 2];

  // issue
  assign issue = quad_valid && ready_q[use_sel_q] && (!quad_start || slot_free);
  assign slot_alloc = issue && quad_start;
  assign quad_done = issue && last_step && last_attr;
  assign quad_prefetch = quad_valid && last_attr && step_q >= STEP_BITS'(PREFETCH_STEP);
  assign issue_sel = use_sel_q;
  assign issue_component = step_q[1:0];
  assign issue_flat = mode[1];

  if (LANES == 1) begin : g_one_lane
    assign issue_pixel = step_q[3:2];
  end else begin : g_two_lanes
    assign issue_pixel = {step_q[2], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_q <= '0;
      attr_q <= 2'd0;
      use_sel_q <= 1'b0;
    end else if (issue) begin
      step_q <= last_step ? '0 : step_q + 1'b1;
      if (last_step) begin
        attr_q <= last_attr ? 2'd0 : attr_q + 2'd1;
        use_sel_q <= !use_sel_q;
      end
    end
  end

  // coefficient buffers
  logic release_now;

  assign release_now = issue && step_q == STEP_BITS'(RELEASE_STEP);
  assign buffer_free = free_q[reserve_sel_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_sel_q <= 1'b0;
    end else if (reserve) begin
      reserve_sel_q <= !reserve_sel_q;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (reset) begin
        free_q[b] <= 1'b1;
        ready_q[b] <= 1'b0;
      end else begin
        if (reserve && reserve_sel_q == 1'(b)) begin
          free_q[b] <= 1'b0;
        end else if (release_now && use_sel_q == 1'(b)) begin
          free_q[b] <= 1'b1;
        end
        if (fill[b]) begin
          ready_q[b] <= 1'b1;
        end else if (issue && last_step && use_sel_q == 1'(b)) begin
          ready_q[b] <= 1'b0;
        end
      end
    end
  end

  // stage flags
  logic [RESULT_STAGE:1] valid_q;
  logic [PLANE_STAGE:1]  flat_q;
  logic [RESULT_STAGE:1] smooth_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[RESULT_STAGE-1:1], issue};
    end
  end

  always_ff @(posedge lane_clk) begin
    flat_q <= {flat_q[PLANE_STAGE-1:1], mode[1]};
    smooth_q <= {smooth_q[RESULT_STAGE-1:1], mode == viu_pkg::MODE_SMOOTH};
  end

  assign plane_flat = flat_q[PLANE_STAGE];
  assign result_smooth = smooth_q[RESULT_STAGE];
  assign result_valid = valid_q[RESULT_STAGE];

  // lane clock runs while anything is in flight
  logic lane_enable;

  assign lane_enable = issue || valid_q[RESULT_STAGE-1:1] != '0;

  viu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

endmodule
