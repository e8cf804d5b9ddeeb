module viu_coef_xbar
  import viu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        port_read,
  input  logic [3:0][3:0]   port_clusters,
  input  logic [3:0][383:0] bank_data,
  output logic [3:0]        coef_valid,
  output logic [3:0][383:0] coef_data
);

  // index order: cluster, bank
  logic [3:0][3:0] select;
  logic [3:0][3:0] select_q;
  logic [3:0]      fetch_valid_q;
  logic [3:0]      coef_valid_q;

  // bank select, one cycle ahead of the data
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        select[c][b] = port_read[b] && port_clusters[b][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    select_q <= select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= '0;
      coef_valid_q <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        fetch_valid_q[c] <= select[c] != 4'b0000;
      end
      coef_valid_q <= fetch_valid_q;
    end
  end

  // crossbar registers
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic         gated_clk;
    logic [383:0] word;
    logic [383:0] word_q;

    viu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_valid_q[c]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_comb begin
      word = '0;
      for (int b = 0; b < BANKS; b++) begin
        word = word | (bank_data[b] & {384{select_q[c][b]}});
      end
    end

    always_ff @(posedge gated_clk) begin
      word_q <= word;
    end

    assign coef_data[c] = word_q;
  end

  assign coef_valid = coef_valid_q;

endmodule
