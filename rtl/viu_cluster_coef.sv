module viu_cluster_coef (
  input  logic         clk,
  input  logic         lane_clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         coef_valid,
  input  logic [383:0] coef_data,
  output logic [1:0]   fill,

  input  logic         issue_sel,
  input  logic [1:0]   issue_component,
  output logic [31:0]  issue_c,
  output logic [31:0]  operand_a,
  output logic [31:0]  operand_b,
  output logic [31:0]  sum_c
);

  localparam int SUM_STAGE = 1 + viu_pkg::FP_MUL_LATENCY + viu_pkg::FP_ADD_LATENCY;

  // buffers are filled alternately, in request order
  logic fill_sel_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_sel_q <= 1'b0;
    end else if (coef_valid) begin
      fill_sel_q <= !fill_sel_q;
    end
  end

  assign fill[0] = coef_valid && !fill_sel_q;
  assign fill[1] = coef_valid && fill_sel_q;

  logic [1:0][383:0] buffer_word;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         buffer_clk;
    logic [383:0] data_q;

    viu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data_q <= coef_data;
    end

    assign buffer_word[b] = data_q;
  end

  // operand select
  logic [383:0] word;
  logic [31:0]  issue_a;
  logic [31:0]  issue_b;

  assign word = buffer_word[issue_sel];
  assign issue_a = word[32*issue_component +: 32];
  assign issue_b = word[128 + 32*issue_component +: 32];
  assign issue_c = word[256 + 32*issue_component +: 32];

  // shared by every lane
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic [SUM_STAGE:1][31:0] c_q;

  always_ff @(posedge lane_clk) begin
    operand_a_q <= issue_a;
    operand_b_q <= issue_b;
    c_q <= {c_q[SUM_STAGE-1:1], issue_c};
  end

  assign operand_a = operand_a_q;
  assign operand_b = operand_b_q;
  assign sum_c = c_q[SUM_STAGE];

endmodule
