--- a/rtl/viu_ahb_regs.sv
+++ b/rtl/viu_ahb_regs.sv
@@ -12,6 +12,7 @@
   output logic        hresp,
 
   output logic        perf_enable,
+  output logic        merge_disable,
   output logic        core_req,
   output logic        core_write,
   output logic [3:0]  core_index,
@@ -21,7 +22,7 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5649_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5649_5502;
 
   // The core may still act on a request that hresetn cut off, for up to about 12 ns
   // until its acknowledge has passed both synchronizers. Six hclk cycles after the
@@ -39,6 +40,7 @@
   logic        fabric_write_q;
   logic [1:0]  fabric_index_q;
   logic        ctrl_q;
+  logic        merge_disable_q;
   logic [31:0] scratch_q;
 
   logic        access_write_q;
@@ -78,16 +80,18 @@
 
   // fabric reads, forwarding a write still in its data phase
   logic        ctrl_value;
+  logic        merge_value;
   logic [31:0] scratch_value;
   logic [31:0] fabric_rdata;
 
   assign ctrl_value = fabric_write_q && fabric_index_q == INDEX_CTRL ? hwdata[0] : ctrl_q;
+  assign merge_value = fabric_write_q && fabric_index_q == INDEX_CTRL ? hwdata[1] : merge_disable_q;
   assign scratch_value = fabric_write_q && fabric_index_q == INDEX_SCRATCH ? hwdata : scratch_q;
 
   always_comb begin
     case (haddr[3:2])
       2'd0: fabric_rdata = ID_VALUE;
-      2'd1: fabric_rdata = {31'd0, ctrl_value};
+      2'd1: fabric_rdata = {30'd0, merge_value, ctrl_value};
       2'd2: fabric_rdata = {31'd0, in_reset_synced};
       default: fabric_rdata = scratch_value;
     endcase
@@ -179,10 +183,12 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       ctrl_q <= 1'b0;
+      merge_disable_q <= 1'b0;
       scratch_q <= '0;
     end else if (fabric_write_q) begin
       if (fabric_index_q == INDEX_CTRL) begin
         ctrl_q <= hwdata[0];
+        merge_disable_q <= hwdata[1];
       end
       if (fabric_index_q == INDEX_SCRATCH) begin
         scratch_q <= hwdata;
@@ -195,6 +201,7 @@
   assign hrdata = hrdata_q;
 
   assign perf_enable = ctrl_q;
+  assign merge_disable = merge_disable_q;
   assign core_req = core_req_q;
   assign core_write = core_write_q;
   assign core_index = core_index_q;
--- a/rtl/viu_core_regs.sv
+++ b/rtl/viu_core_regs.sv
@@ -10,6 +10,8 @@
   output logic [31:0] core_rdata,
   output logic        core_in_reset,
   input  logic        perf_enable,
+  input  logic        merge_disable,
+  output logic        merge_synced,
 
   input  logic [63:0] prim_valid,
   input  logic        dispatch_idle,
@@ -56,6 +58,12 @@
     .q   (perf_synced)
   );
 
+  viu_sync u_merge_sync (
+    .clk (clk),
+    .d   (merge_disable),
+    .q   (merge_synced)
+  );
+
   // reset flag for the fabric side
   logic [3:0] stretch_q;
   logic       in_reset_q;
--- a/rtl/viu_bank_arbiter.sv
+++ b/rtl/viu_bank_arbiter.sv
@@ -6,6 +6,7 @@
   input  logic [3:0]      req_valid,
   input  logic [3:0][7:0] req_addr,
   input  logic [3:0]      bank_block,
+  input  logic            merge_disable,
   output logic [3:0]      req_grant,
   output logic [3:0]      read_valid,
   output logic [3:0][5:0] read_word,
@@ -21,11 +22,13 @@
   logic [3:0][3:0]      grant_bank;
   logic [3:0][1:0]      winner_index;
 
-  // address compare
+  // Address compare. With merging disabled a cluster matches only its own address, so each
+  // bank grants its winner alone. The compare is gated rather than the grant, which keeps
+  // the loop as short as it was.
   always_comb begin
     for (int c = 0; c < CLUSTERS; c++) begin
       for (int o = 0; o < CLUSTERS; o++) begin
-        same_addr[c][o] = req_addr[c] == req_addr[o];
+        same_addr[c][o] = req_addr[c] == req_addr[o] && (c == o || !merge_disable);
       end
     end
   end
--- a/rtl/viu_top.sv
+++ b/rtl/viu_top.sv
@@ -178,6 +178,7 @@
   // bank arbiter
   logic [3:0][5:0] read_word;
   logic [3:0][3:0] read_clusters;
+  logic            merge_synced;
 
   viu_bank_arbiter u_arbiter (
     .clk           (clk),
@@ -185,6 +186,7 @@
     .req_valid     (req_valid),
     .req_addr      (req_addr),
     .bank_block    (bank_block),
+    .merge_disable (merge_synced),
     .req_grant     (req_grant),
     .read_valid    (read_valid),
     .read_word     (read_word),
@@ -266,6 +268,7 @@
 
   // control registers
   logic        perf_enable;
+  logic        merge_disable;
   logic        core_req;
   logic        core_write;
   logic [3:0]  core_index;
@@ -287,6 +290,7 @@
     .hrdata        (hrdata),
     .hresp         (hresp),
     .perf_enable   (perf_enable),
+    .merge_disable (merge_disable),
     .core_req      (core_req),
     .core_write    (core_write),
     .core_index    (core_index),
@@ -313,6 +317,8 @@
     .core_rdata      (core_rdata),
     .core_in_reset   (core_in_reset),
     .perf_enable     (perf_enable),
+    .merge_disable   (merge_disable),
+    .merge_synced    (merge_synced),
     .prim_valid      (prim_valid),
     .dispatch_idle   (dispatch_idle),
     .quad_done_valid (quad_done_valid),
