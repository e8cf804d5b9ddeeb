module viu_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [63:0]  quad_data,

  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [127:0] setup_data,
  output logic         setup_free_valid,
  output logic [5:0]   setup_free_id,

  output logic         rf0_valid,
  input  logic         rf0_ready,
  output logic [127:0] rf0_data,
  output logic [7:0]   rf0_tag,
  output logic [1:0]   rf0_pixel,
  output logic [1:0]   rf0_attr,
  output logic         rf0_last,

  output logic         rf1_valid,
  input  logic         rf1_ready,
  output logic [127:0] rf1_data,
  output logic [7:0]   rf1_tag,
  output logic [1:0]   rf1_pixel,
  output logic [1:0]   rf1_attr,
  output logic         rf1_last,

  output logic         rf2_valid,
  input  logic         rf2_ready,
  output logic [127:0] rf2_data,
  output logic [7:0]   rf2_tag,
  output logic [1:0]   rf2_pixel,
  output logic [1:0]   rf2_attr,
  output logic         rf2_last,

  output logic         rf3_valid,
  input  logic         rf3_ready,
  output logic [127:0] rf3_data,
  output logic [7:0]   rf3_tag,
  output logic [1:0]   rf3_pixel,
  output logic [1:0]   rf3_attr,
  output logic         rf3_last,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // chains are stitched after placement
  logic [8:0]      unused_inputs;
  logic [3:0][1:0] unused_cluster_scan_out;

  assign unused_inputs = {hsize, haddr[1:0], scan_in[11:8]};
  assign scan_out = '0;

  // reset pipeline
  logic cluster_rst_n;
  logic top_rst_n;
  logic ready_rst_n;

  viu_reset_pipe u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .cluster_rst_n (cluster_rst_n),
    .top_rst_n     (top_rst_n),
    .ready_rst_n   (ready_rst_n)
  );

  // cluster interfaces
  logic [3:0]        dsp_valid;
  logic [3:0][95:0]  dsp_data;
  logic [3:0]        dsp_credit;
  logic [3:0]        req_valid;
  logic [3:0][7:0]   req_addr;
  logic [3:0]        req_final;
  logic [3:0]        req_grant;
  logic [3:0]        coef_valid;
  logic [3:0][383:0] coef_data;

  // quad dispatcher
  logic [63:0]  prim_valid;
  logic         hdr_rd_valid;
  logic [5:0]   hdr_rd_id;
  logic         hdr_rd_ready;
  logic [113:0] hdr_rd_data;
  logic         quad_done_valid;
  logic [5:0]   quad_done_id;
  logic         quad_done_sent;
  logic         quad_done_last;
  logic         err_attr_count;
  logic         err_location;
  logic         quad_accepted;
  logic         dispatch_idle;

  viu_quad_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .ready_rst_n     (ready_rst_n),
    .scan_en         (scan_en),
    .quad_valid      (quad_valid),
    .quad_data       (quad_data),
    .quad_ready      (quad_ready),
    .prim_valid      (prim_valid),
    .hdr_rd_valid    (hdr_rd_valid),
    .hdr_rd_id       (hdr_rd_id),
    .hdr_rd_ready    (hdr_rd_ready),
    .hdr_rd_data     (hdr_rd_data),
    .quad_done_valid (quad_done_valid),
    .quad_done_id    (quad_done_id),
    .quad_done_sent  (quad_done_sent),
    .quad_done_last  (quad_done_last),
    .dsp_valid       (dsp_valid),
    .dsp_data        (dsp_data),
    .dsp_credit      (dsp_credit),
    .err_attr_count  (err_attr_count),
    .err_location    (err_location),
    .quad_accepted   (quad_accepted),
    .idle            (dispatch_idle)
  );

  // primitive store
  logic [3:0]   read_valid;
  logic [3:0]   bank_block;
  logic [3:0]   write_take;
  logic [5:0]   write_word;
  logic [383:0] write_data;
  logic         err_header;
  logic [5:0]   err_header_id;

  viu_prim_store u_store (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .ready_rst_n      (ready_rst_n),
    .scan_en          (scan_en),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_data       (setup_data),
    .setup_free_valid (setup_free_valid),
    .setup_free_id    (setup_free_id),
    .prim_valid       (prim_valid),
    .hdr_rd_valid     (hdr_rd_valid),
    .hdr_rd_id        (hdr_rd_id),
    .hdr_rd_ready     (hdr_rd_ready),
    .hdr_rd_data      (hdr_rd_data),
    .quad_done_valid  (quad_done_valid),
    .quad_done_id     (quad_done_id),
    .quad_done_sent   (quad_done_sent),
    .quad_done_last   (quad_done_last),
    .req_valid        (req_valid),
    .req_addr         (req_addr),
    .req_final        (req_final),
    .req_grant        (req_grant),
    .read_valid       (read_valid),
    .bank_block       (bank_block),
    .write_take       (write_take),
    .write_word       (write_word),
    .write_data       (write_data),
    .err_header       (err_header),
    .err_header_id    (err_header_id)
  );

  // bank arbiter
  logic [3:0][5:0] read_word;
  logic [3:0][3:0] read_clusters;

  viu_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .bank_block    (bank_block),
    .req_grant     (req_grant),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .read_clusters (read_clusters)
  );

  // coefficient banks
  logic [3:0]        port_read;
  logic [3:0][3:0]   port_clusters;
  logic [3:0][383:0] bank_data;

  viu_coef_bank u_bank0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .read_valid    (read_valid[0]),
    .read_word     (read_word[0]),
    .read_clusters (read_clusters[0]),
    .write_take    (write_take[0]),
    .write_word    (write_word),
    .write_data    (write_data),
    .port_read     (port_read[0]),
    .port_clusters (port_clusters[0]),
    .read_data     (bank_data[0])
  );

  viu_coef_bank u_bank1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .read_valid    (read_valid[1]),
    .read_word     (read_word[1]),
    .read_clusters (read_clusters[1]),
    .write_take    (write_take[1]),
    .write_word    (write_word),
    .write_data    (write_data),
    .port_read     (port_read[1]),
    .port_clusters (port_clusters[1]),
    .read_data     (bank_data[1])
  );

  viu_coef_bank u_bank2 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .read_valid    (read_valid[2]),
    .read_word     (read_word[2]),
    .read_clusters (read_clusters[2]),
    .write_take    (write_take[2]),
    .write_word    (write_word),
    .write_data    (write_data),
    .port_read     (port_read[2]),
    .port_clusters (port_clusters[2]),
    .read_data     (bank_data[2])
  );

  viu_coef_bank u_bank3 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .read_valid    (read_valid[3]),
    .read_word     (read_word[3]),
    .read_clusters (read_clusters[3]),
    .write_take    (write_take[3]),
    .write_word    (write_word),
    .write_data    (write_data),
    .port_read     (port_read[3]),
    .port_clusters (port_clusters[3]),
    .read_data     (bank_data[3])
  );

  // coefficient crossbar
  viu_coef_xbar u_xbar (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_read     (port_read),
    .port_clusters (port_clusters),
    .bank_data     (bank_data),
    .coef_valid    (coef_valid),
    .coef_data     (coef_data)
  );

  // control registers
  logic        perf_enable;
  logic        core_req;
  logic        core_write;
  logic [3:0]  core_index;
  logic [2:0]  core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_in_reset;

  viu_ahb_regs u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr[11:2]),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .perf_enable   (perf_enable),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_index    (core_index),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset)
  );

  logic [3:0] rf_beat;
  logic [3:0] rf_last_beat;

  assign rf_beat = {rf3_valid && rf3_ready, rf2_valid && rf2_ready, rf1_valid && rf1_ready, rf0_valid && rf0_ready};
  assign rf_last_beat = rf_beat & {rf3_last, rf2_last, rf1_last, rf0_last};

  viu_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_index      (core_index),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_in_reset   (core_in_reset),
    .perf_enable     (perf_enable),
    .prim_valid      (prim_valid),
    .dispatch_idle   (dispatch_idle),
    .quad_done_valid (quad_done_valid),
    .quad_done_sent  (quad_done_sent),
    .quad_accepted   (quad_accepted),
    .rf_beat         (rf_beat),
    .rf_last_beat    (rf_last_beat),
    .req_valid       (req_valid),
    .req_grant       (req_grant),
    .read_valid      (read_valid),
    .err_header      (err_header),
    .err_header_id   (err_header_id),
    .err_attr_count  (err_attr_count),
    .err_location    (err_location)
  );

  // clusters
  viu_cluster u_cluster0 (
    .clk        (clk),
    .rst_n      (cluster_rst_n),
    .dsp_valid  (dsp_valid[0]),
    .dsp_data   (dsp_data[0]),
    .dsp_credit (dsp_credit[0]),
    .req_valid  (req_valid[0]),
    .req_addr   (req_addr[0]),
    .req_final  (req_final[0]),
    .req_grant  (req_grant[0]),
    .coef_valid (coef_valid[0]),
    .coef_data  (coef_data[0]),
    .rf_valid   (rf0_valid),
    .rf_data    (rf0_data),
    .rf_tag     (rf0_tag),
    .rf_pixel   (rf0_pixel),
    .rf_attr    (rf0_attr),
    .rf_last    (rf0_last),
    .rf_ready   (rf0_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (unused_cluster_scan_out[0])
  );

  viu_cluster u_cluster1 (
    .clk        (clk),
    .rst_n      (cluster_rst_n),
    .dsp_valid  (dsp_valid[1]),
    .dsp_data   (dsp_data[1]),
    .dsp_credit (dsp_credit[1]),
    .req_valid  (req_valid[1]),
    .req_addr   (req_addr[1]),
    .req_final  (req_final[1]),
    .req_grant  (req_grant[1]),
    .coef_valid (coef_valid[1]),
    .coef_data  (coef_data[1]),
    .rf_valid   (rf1_valid),
    .rf_data    (rf1_data),
    .rf_tag     (rf1_tag),
    .rf_pixel   (rf1_pixel),
    .rf_attr    (rf1_attr),
    .rf_last    (rf1_last),
    .rf_ready   (rf1_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (unused_cluster_scan_out[1])
  );

  viu_cluster u_cluster2 (
    .clk        (clk),
    .rst_n      (cluster_rst_n),
    .dsp_valid  (dsp_valid[2]),
    .dsp_data   (dsp_data[2]),
    .dsp_credit (dsp_credit[2]),
    .req_valid  (req_valid[2]),
    .req_addr   (req_addr[2]),
    .req_final  (req_final[2]),
    .req_grant  (req_grant[2]),
    .coef_valid (coef_valid[2]),
    .coef_data  (coef_data[2]),
    .rf_valid   (rf2_valid),
    .rf_data    (rf2_data),
    .rf_tag     (rf2_tag),
    .rf_pixel   (rf2_pixel),
    .rf_attr    (rf2_attr),
    .rf_last    (rf2_last),
    .rf_ready   (rf2_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (unused_cluster_scan_out[2])
  );

  viu_cluster u_cluster3 (
    .clk        (clk),
    .rst_n      (cluster_rst_n),
    .dsp_valid  (dsp_valid[3]),
    .dsp_data   (dsp_data[3]),
    .dsp_credit (dsp_credit[3]),
    .req_valid  (req_valid[3]),
    .req_addr   (req_addr[3]),
    .req_final  (req_final[3]),
    .req_grant  (req_grant[3]),
    .coef_valid (coef_valid[3]),
    .coef_data  (coef_data[3]),
    .rf_valid   (rf3_valid),
    .rf_data    (rf3_data),
    .rf_tag     (rf3_tag),
    .rf_pixel   (rf3_pixel),
    .rf_attr    (rf3_attr),
    .rf_last    (rf3_last),
    .rf_ready   (rf3_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (unused_cluster_scan_out[3])
  );

endmodule
