diff --git a/rtl/che_ahb_port.sv b/rtl/che_ahb_port.sv
index 677cc44..2db55b0 100644
--- a/rtl/che_ahb_port.sv
+++ b/rtl/che_ahb_port.sv
@@ -21,6 +21,7 @@ module che_ahb_port (
   input  logic        ack_error,
   input  logic [31:0] ack_rdata,
   input  logic        armed,
+  output logic        fence,
   output logic        fabric_rst_n
 );
 
@@ -37,8 +38,9 @@ module che_ahb_port (
 
   // the synchronizers and req ignore hresetn, because a request that crossed
   // before a fabric reset must still run its four phases, or its late ack
-  // would complete a later transfer. req is cleared while the compute side
-  // is not armed, which also covers power-up
+  // would complete a later transfer. A request is never dropped without its
+  // ack, since the compute side answers every request, with an error while
+  // it is not serving
   che_sync #(
     .RESET_VALUE (1'b0)
   ) u_ack_sync (
@@ -94,10 +96,7 @@ module che_ahb_port (
         issued <= 1'b1;
       end
     end else if (issued) begin
-      if (!armed_synced) begin
-        issued <= 1'b0;
-        hresp <= 1'b1;
-      end else if (ack_synced) begin
+      if (ack_synced) begin
         issued <= 1'b0;
         hreadyout <= !ack_error;
         hresp <= ack_error;
@@ -113,7 +112,7 @@ module che_ahb_port (
 
   // request to the compute domain
   always_ff @(posedge hclk) begin
-    if (!armed_synced || ack_synced) begin
+    if (ack_synced) begin
       req <= 1'b0;
     end else if (start) begin
       req <= 1'b1;
@@ -130,6 +129,11 @@ module che_ahb_port (
 
   assign req_addr = {request_address, 2'b00};
 
+  // the port has seen armed low, so the compute side may arm again
+  always_ff @(posedge hclk) begin
+    fence <= hresetn && !armed_synced;
+  end
+
   // registered copy of the fabric reset for the compute domain, so that the
   // crossing starts at an hclk register and not at the port
   always_ff @(posedge hclk) begin
diff --git a/rtl/che_bcast.sv b/rtl/che_bcast.sv
index adeeb91..d582030 100644
--- a/rtl/che_bcast.sv
+++ b/rtl/che_bcast.sv
@@ -19,6 +19,7 @@ module che_bcast (
   output logic [47:0]  lane_variant,
   output logic [959:0] coef_data,
   output logic [15:0]  tile_rst_n,
+  output logic         tiles_releasing,
   output logic         tiles_released
 );
 
@@ -77,6 +78,7 @@ module che_bcast (
     end
   end
 
+  assign tiles_releasing = reset_root;
   assign tiles_released = region_reset[0];
 
   // tile t takes the copies of region t/4
diff --git a/rtl/che_cfg.sv b/rtl/che_cfg.sv
index c115cad..e28db9a 100644
--- a/rtl/che_cfg.sv
+++ b/rtl/che_cfg.sv
@@ -10,6 +10,7 @@ module che_cfg (
   output logic         ack_error,
   output logic [31:0]  ack_rdata,
   output logic         armed,
+  input  logic         fence,
   output logic         enable,
   output logic [2:0]   weight,
   output logic [6:0]   default_set,
@@ -37,6 +38,10 @@ module che_cfg (
   localparam logic [31:0] IDENTIFIER = 32'h43484501;
 
   logic        req_synced;
+  logic        fence_synced;
+  logic        reset_seen;
+  logic        serving;
+  logic        completion;
   logic        fabric_rst_n_synced;
   logic        clear_rows;
   logic        idle;
@@ -107,6 +112,15 @@ module che_cfg (
     .q     (req_synced)
   );
 
+  che_sync #(
+    .RESET_VALUE (1'b0)
+  ) u_fence_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (fence),
+    .q     (fence_synced)
+  );
+
   che_reset_sync u_fabric_reset_sync (
     .clk         (clk),
     .rst_n_async (fabric_rst_n),
@@ -115,25 +129,45 @@ module che_cfg (
 
   assign clear_rows = !rst_n || !fabric_rst_n_synced;
 
+  // Every compute reset is handed to the port: armed falls once the port has seen
+  // the last rise (fence low), and rises again once the port has seen it low (fence
+  // high) and no request is up. armed and reset_seen keep their state through the
+  // reset, so a reset that cuts the handshake cannot leave the two sides apart.
+  always_ff @(posedge clk) begin
+    reset_seen <= !rst_n || reset_seen && (armed || !fence_synced || req_synced);
+    if (reset_seen) begin
+      armed <= fence_synced && (armed || rst_n && !req_synced);
+    end
+  end
+
+  assign serving = armed && !reset_seen;
+
   // handshake
   assign idle = !decoding && !coef_req && !stat_req && !ack;
   assign capture = idle && armed && req_synced;
+  assign completion = coef_req && coef_done || stat_req && stat_done;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      armed <= 1'b0;
       decoding <= 1'b0;
-      ack <= 1'b0;
     end else begin
-      armed <= armed || !req_synced;
-      decoding <= capture;
-      if (decoding) begin
-        ack <= !coef_access && !stat_access;
-      end else if (coef_req && coef_done || stat_req && stat_done) begin
-        ack <= 1'b1;
-      end else if (!req_synced) begin
-        ack <= 1'b0;
-      end
+      decoding <= capture && !reset_seen;
+    end
+  end
+
+  // a request is refused while not serving; a memory access done at the first
+  // edge of a reset is still acknowledged as done
+  always_ff @(posedge clk) begin
+    if (!serving) begin
+      ack <= req_synced;
+    end else if (!rst_n) begin
+      ack <= (ack || completion) && req_synced;
+    end else if (decoding) begin
+      ack <= !coef_access && !stat_access;
+    end else if (completion) begin
+      ack <= 1'b1;
+    end else if (!req_synced) begin
+      ack <= 1'b0;
     end
   end
 
@@ -375,9 +409,16 @@ module che_cfg (
   assign stat_read_word = stat_rdata[32*stat_word +: 32];
 
   always_ff @(posedge clk) begin
-    if (decoding) begin
+    if (!serving) begin
+      ack_error <= ack_error || !ack;
+    end else if (decoding) begin
       ack_error <= !mapped || (write && (select_coef && coef_half && !coef_commit
                                          || select_stat && stat_word == 2'd3 && !stat_commit));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (decoding) begin
       if (select_coef) begin
         ack_rdata <= coef_latch_data;
       end else if (select_stat) begin
diff --git a/rtl/che_coef_store.sv b/rtl/che_coef_store.sv
index 9741b6b..97c39e2 100644
--- a/rtl/che_coef_store.sv
+++ b/rtl/che_coef_store.sv
@@ -54,7 +54,7 @@ module che_coef_store (
     che_sram_256x64 u_sram (
       .clk   (clk),
       .ce    (stream_read[b] | bank_access),
-      .we    (bank_access & coef_write),
+      .we    (bank_access & coef_write & rst_n),
       .addr  (bank_addr),
       .wdata (coef_wdata),
       .rdata (memory_rdata[b])
diff --git a/rtl/che_reduce.sv b/rtl/che_reduce.sv
index 63a63b6..68fc49d 100644
--- a/rtl/che_reduce.sv
+++ b/rtl/che_reduce.sv
@@ -3,6 +3,8 @@ module che_reduce (
   input  logic         rst_n,
   input  logic         scan_en,
 
+  input  logic         tiles_releasing,
+  input  logic         tiles_released,
   input  logic [15:0]  st_valid,
   input  logic [511:0] st_data,
 
@@ -20,6 +22,7 @@ module che_reduce (
   // the residual of sixteen tiles is the widest sum
   localparam int WIDTH = 35;
 
+  logic             taking;
   logic             beat_valid;
   logic [1:0]       beat;
   logic             partial_valid;
@@ -38,8 +41,20 @@ module che_reduce (
   logic [WIDTH-1:1] total_carry;
   logic [WIDTH-1:0] total;
 
+  // The tiles take the reset two edges after this unit, so the statistics that they send
+  // in between are dropped. Beats count again from the last edge of the tiles' reset, seen
+  // as their reset still low after its root has been released; the root rules out a low
+  // left in the reset registers from before a reset of one edge at power-up.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      taking <= 1'b0;
+    end else if (!tiles_released && tiles_releasing) begin
+      taking <= 1'b1;
+    end
+  end
+
   // every tile sends P, Cr, Ci and R on four consecutive cycles
-  assign beat_valid = |st_valid;
+  assign beat_valid = |st_valid && taking;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/che_stat_store.sv b/rtl/che_stat_store.sv
index 2974b14..4847980 100644
--- a/rtl/che_stat_store.sv
+++ b/rtl/che_stat_store.sv
@@ -58,7 +58,7 @@ module che_stat_store (
   che_sram_256x128 u_sram (
     .clk   (clk),
     .ce    (memory_enable),
-    .we    (memory_write),
+    .we    (memory_write & (rst_n | update_write)),
     .addr  (memory_addr),
     .wdata (memory_wdata),
     .rdata (memory_rdata)
diff --git a/rtl/che_top.sv b/rtl/che_top.sv
index 2a5a1c0..bc8ac14 100644
--- a/rtl/che_top.sv
+++ b/rtl/che_top.sv
@@ -77,6 +77,7 @@ module che_top (
   end
 
   // stream ready once the tiles have left reset and software has enabled it
+  logic tiles_releasing;
   logic tiles_released;
   logic stream_enable;
 
@@ -162,6 +163,7 @@ module che_top (
   logic         bus_ack_error;
   logic [31:0]  bus_ack_rdata;
   logic         bus_armed;
+  logic         bus_fence;
   logic [2:0]   weight;
   logic [6:0]   default_set;
   logic [239:0] ds_threshold;
@@ -204,6 +206,7 @@ module che_top (
     .ack_error (bus_ack_error),
     .ack_rdata (bus_ack_rdata),
     .armed     (bus_armed),
+    .fence     (bus_fence),
     .fabric_rst_n (fabric_rst_n)
   );
 
@@ -219,6 +222,7 @@ module che_top (
     .ack_error     (bus_ack_error),
     .ack_rdata     (bus_ack_rdata),
     .armed         (bus_armed),
+    .fence         (bus_fence),
     .enable        (stream_enable),
     .weight        (weight),
     .default_set   (default_set),
@@ -330,6 +334,7 @@ module che_top (
     .lane_variant   (lane_variant),
     .coef_data      (tile_coef),
     .tile_rst_n     (tile_rst_n),
+    .tiles_releasing (tiles_releasing),
     .tiles_released (tiles_released)
   );
 
@@ -489,6 +494,8 @@ module che_top (
     .clk          (clk),
     .rst_n        (compute_rst_n),
     .scan_en      (scan_en),
+    .tiles_releasing (tiles_releasing),
+    .tiles_released (tiles_released),
     .st_valid     (st_valid),
     .st_data      (st_data),
     .sum_power    (sum_power),
