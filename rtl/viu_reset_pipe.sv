module viu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic cluster_rst_n,
  output logic top_rst_n,
  output logic ready_rst_n
);

  logic synced_rst_n;
  logic cluster_rst_n_q;
  logic top_rst_n_q;

  viu_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_rst_n)
  );

  // each cluster adds its own stage, so the top takes one more here
  always_ff @(posedge clk) begin
    cluster_rst_n_q <= synced_rst_n;
    top_rst_n_q <= cluster_rst_n_q;
  end

  assign cluster_rst_n = cluster_rst_n_q;
  assign top_rst_n = top_rst_n_q;

  // The input ports' ready registers enter reset one cycle ahead of the logic behind
  // them and leave it with that logic, so a port never takes a transfer at the edge
  // where that logic loads its reset values.
  assign ready_rst_n = cluster_rst_n_q && top_rst_n_q;

endmodule
