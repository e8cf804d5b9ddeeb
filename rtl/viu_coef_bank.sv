module viu_coef_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic [5:0]   read_word,
  input  logic [3:0]   read_clusters,
  input  logic         write_take,
  input  logic [5:0]   write_word,
  input  logic [383:0] write_data,
  output logic         port_read,
  output logic [3:0]   port_clusters,
  output logic [383:0] read_data
);

  logic       port_write_q;
  logic       port_read_q;
  logic [5:0] port_word_q;
  logic [3:0] port_clusters_q;

  // bank port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read_q <= 1'b0;
      port_write_q <= 1'b0;
    end else begin
      port_read_q <= read_valid;
      port_write_q <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      port_word_q <= read_word;
      port_clusters_q <= read_clusters;
    end else if (write_take) begin
      port_word_q <= write_word;
    end
  end

  assign port_read = port_read_q;
  assign port_clusters = port_clusters_q;

  // write data is held by the store until the write edge, so it is not registered here
  viu_sram_64x256 u_sram_low (
    .clk   (clk),
    .ce    (port_read_q || port_write_q),
    .we    (port_write_q),
    .addr  (port_word_q),
    .wdata (write_data[255:0]),
    .rdata (read_data[255:0])
  );

  logic [127:0] unused_high_rdata;

  viu_sram_64x256 u_sram_high (
    .clk   (clk),
    .ce    (port_read_q || port_write_q),
    .we    (port_write_q),
    .addr  (port_word_q),
    .wdata ({128'd0, write_data[383:256]}),
    .rdata ({unused_high_rdata, read_data[383:256]})
  );

endmodule
