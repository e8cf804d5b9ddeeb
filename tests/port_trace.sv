module viu_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         quad_valid,
  input logic         quad_ready,
  input logic [63:0]  quad_data,
  input logic         setup_valid,
  input logic         setup_ready,
  input logic [127:0] setup_data,
  input logic         setup_free_valid,
  input logic [5:0]   setup_free_id,
  input logic         rf0_valid,
  input logic         rf0_ready,
  input logic [127:0] rf0_data,
  input logic [7:0]   rf0_tag,
  input logic [1:0]   rf0_pixel,
  input logic [1:0]   rf0_attr,
  input logic         rf0_last,
  input logic         rf1_valid,
  input logic         rf1_ready,
  input logic [127:0] rf1_data,
  input logic [7:0]   rf1_tag,
  input logic [1:0]   rf1_pixel,
  input logic [1:0]   rf1_attr,
  input logic         rf1_last,
  input logic         rf2_valid,
  input logic         rf2_ready,
  input logic [127:0] rf2_data,
  input logic [7:0]   rf2_tag,
  input logic [1:0]   rf2_pixel,
  input logic [1:0]   rf2_attr,
  input logic         rf2_last,
  input logic         rf3_valid,
  input logic         rf3_ready,
  input logic [127:0] rf3_data,
  input logic [7:0]   rf3_tag,
  input logic [1:0]   rf3_pixel,
  input logic [1:0]   rf3_attr,
  input logic         rf3_last,
  input logic         hclk,
  input logic         hresetn,
  input logic         hsel,
  input logic [11:0]  haddr,
  input logic [1:0]   htrans,
  input logic         hwrite,
  input logic [2:0]   hsize,
  input logic [31:0]  hwdata,
  input logic         hready,
  input logic         hreadyout,
  input logic [31:0]  hrdata,
  input logic         hresp,
  input logic         scan_en,
  input logic [11:0]  scan_in,
  input logic [11:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Ports are sampled as the flops see them, just before the edge, so that the trace
  // does not depend on the order of the processes that run at the edge.
  clocking core_edge @(posedge clk);
    input rst_n, quad_valid, quad_ready, quad_data, setup_valid, setup_ready, setup_data,
      setup_free_valid, setup_free_id,
      rf0_valid, rf0_ready, rf0_data, rf0_tag, rf0_pixel, rf0_attr, rf0_last,
      rf1_valid, rf1_ready, rf1_data, rf1_tag, rf1_pixel, rf1_attr, rf1_last,
      rf2_valid, rf2_ready, rf2_data, rf2_tag, rf2_pixel, rf2_attr, rf2_last,
      rf3_valid, rf3_ready, rf3_data, rf3_tag, rf3_pixel, rf3_attr, rf3_last,
      scan_en, scan_in, scan_out;
  endclocking

  clocking fabric_edge @(posedge hclk);
    input hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hreadyout, hrdata, hresp;
  endclocking

  string prefix;
  int core_file = 0;
  int fabric_file = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // One file a domain, each with a header of port names. The domains stay apart
  // because the order of coincident clk and hclk edges is free.
  initial begin
    if ($value$plusargs("port_trace=%s", prefix)) begin
      core_file = $fopen({prefix, "_core.txt"}, "w");
      fabric_file = $fopen({prefix, "_fabric.txt"}, "w");
      if (core_file == 0 || fabric_file == 0) begin
        $fatal(1, "port trace: cannot write %s_core.txt and %s_fabric.txt", prefix, prefix);
      end
      $fdisplay(core_file, "cycle ns rst_n quad_valid quad_ready quad_data setup_valid setup_ready setup_data setup_free_valid setup_free_id %s %s %s %s scan_en scan_in scan_out",
                rf_names(0), rf_names(1), rf_names(2), rf_names(3));
      $fdisplay(fabric_file, "cycle ns hresetn hsel haddr htrans hwrite hsize hwdata hready hreadyout hrdata hresp");
    end
  end

  function automatic string rf_names(input int port);
    return $sformatf("rf%0d_valid rf%0d_ready rf%0d_data rf%0d_tag rf%0d_pixel rf%0d_attr rf%0d_last",
                     port, port, port, port, port, port, port);
  endfunction

  always @(core_edge) begin
    if (core_file != 0) begin
      core_cycle++;
      $fdisplay(core_file, "%0d %.3f %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                core_cycle, $realtime, core_edge.rst_n,
                core_edge.quad_valid, core_edge.quad_ready, core_edge.quad_data,
                core_edge.setup_valid, core_edge.setup_ready, core_edge.setup_data,
                core_edge.setup_free_valid, core_edge.setup_free_id,
                core_edge.rf0_valid, core_edge.rf0_ready, core_edge.rf0_data, core_edge.rf0_tag,
                core_edge.rf0_pixel, core_edge.rf0_attr, core_edge.rf0_last,
                core_edge.rf1_valid, core_edge.rf1_ready, core_edge.rf1_data, core_edge.rf1_tag,
                core_edge.rf1_pixel, core_edge.rf1_attr, core_edge.rf1_last,
                core_edge.rf2_valid, core_edge.rf2_ready, core_edge.rf2_data, core_edge.rf2_tag,
                core_edge.rf2_pixel, core_edge.rf2_attr, core_edge.rf2_last,
                core_edge.rf3_valid, core_edge.rf3_ready, core_edge.rf3_data, core_edge.rf3_tag,
                core_edge.rf3_pixel, core_edge.rf3_attr, core_edge.rf3_last,
                core_edge.scan_en, core_edge.scan_in, core_edge.scan_out);
    end
  end

  always @(fabric_edge) begin
    if (fabric_file != 0) begin
      fabric_cycle++;
      $fdisplay(fabric_file, "%0d %.3f %h %h %h %h %h %h %h %h %h %h %h",
                fabric_cycle, $realtime, fabric_edge.hresetn, fabric_edge.hsel, fabric_edge.haddr,
                fabric_edge.htrans, fabric_edge.hwrite, fabric_edge.hsize, fabric_edge.hwdata,
                fabric_edge.hready, fabric_edge.hreadyout, fabric_edge.hrdata, fabric_edge.hresp);
    end
  end

  final begin
    if (core_file != 0) begin
      $fclose(core_file);
      $fclose(fabric_file);
    end
  end

endmodule

// bound by module, so that no testbench needs to name the instance
bind viu_top viu_port_trace u_port_trace (.*);
