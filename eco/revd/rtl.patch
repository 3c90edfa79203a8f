diff --git a/rtl/defect_detector.v b/rtl/defect_detector.v
index cb83631..ea1b54d 100644
--- a/rtl/defect_detector.v
+++ b/rtl/defect_detector.v
@@ -243,29 +243,31 @@ module defect_detector #(
     // ------------------------------------------------------------
     // Port 0 only writes samples, so its read data is left open
     sram_512x32 u_prev_even (
-        .clk      (clk),
-        .p0_en    (even_p0_en),
-        .p0_we    (even_p0_we),
-        .p0_wmask (even_p0_wmask),
-        .p0_addr  (even_p0_addr),
-        .p0_wdata (even_p0_wdata),
-        .p0_rdata (),
-        .p1_en    (prev_p1_en),
-        .p1_addr  (prev_p1_addr),
-        .p1_rdata (even_p1_rdata)
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (even_p0_en),
+        .p0_we       (even_p0_we),
+        .p0_wmask    (even_p0_wmask),
+        .p0_addr     (even_p0_addr),
+        .p0_wdata    (even_p0_wdata),
+        .p0_rdata    (),
+        .p1_en       (prev_p1_en),
+        .p1_addr     (prev_p1_addr),
+        .p1_rdata    (even_p1_rdata)
     );
 
     sram_512x32 u_prev_odd (
-        .clk      (clk),
-        .p0_en    (odd_p0_en),
-        .p0_we    (odd_p0_we),
-        .p0_wmask (odd_p0_wmask),
-        .p0_addr  (odd_p0_addr),
-        .p0_wdata (odd_p0_wdata),
-        .p0_rdata (),
-        .p1_en    (prev_p1_en),
-        .p1_addr  (prev_p1_addr),
-        .p1_rdata (odd_p1_rdata)
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (odd_p0_en),
+        .p0_we       (odd_p0_we),
+        .p0_wmask    (odd_p0_wmask),
+        .p0_addr     (odd_p0_addr),
+        .p0_wdata    (odd_p0_wdata),
+        .p0_rdata    (),
+        .p1_en       (prev_p1_en),
+        .p1_addr     (prev_p1_addr),
+        .p1_rdata    (odd_p1_rdata)
     );
 
     // ------------------------------------------------------------
@@ -328,82 +330,106 @@ module defect_detector #(
     // ------------------------------------------------------------
     // Row-buffer memories
     // ------------------------------------------------------------
-    sram_512x32 u_row0 (
-        .clk      (clk),
-        .p0_en    (row_en),
-        .p0_we    (row_we),
-        .p0_wmask (4'hF),
-        .p0_addr  (row_addr),
-        .p0_wdata (row_wdata[31:0]),
-        .p0_rdata (row_rdata[31:0]),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .PORT1_USED  (0),
+        .PORT0_GATED (1)
+    ) u_row0 (
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (row_en),
+        .p0_we       (row_we),
+        .p0_wmask    (4'hF),
+        .p0_addr     (row_addr),
+        .p0_wdata    (row_wdata[31:0]),
+        .p0_rdata    (row_rdata[31:0]),
+        .p1_en       (1'b0),
+        .p1_addr     (9'd0),
+        .p1_rdata    ()
     );
 
-    sram_512x32 u_row1 (
-        .clk      (clk),
-        .p0_en    (row_en),
-        .p0_we    (row_we),
-        .p0_wmask (4'hF),
-        .p0_addr  (row_addr),
-        .p0_wdata (row_wdata[63:32]),
-        .p0_rdata (row_rdata[63:32]),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .PORT1_USED  (0),
+        .PORT0_GATED (1)
+    ) u_row1 (
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (row_en),
+        .p0_we       (row_we),
+        .p0_wmask    (4'hF),
+        .p0_addr     (row_addr),
+        .p0_wdata    (row_wdata[63:32]),
+        .p0_rdata    (row_rdata[63:32]),
+        .p1_en       (1'b0),
+        .p1_addr     (9'd0),
+        .p1_rdata    ()
     );
 
-    sram_512x32 u_row2 (
-        .clk      (clk),
-        .p0_en    (row_en),
-        .p0_we    (row_we),
-        .p0_wmask (4'hF),
-        .p0_addr  (row_addr),
-        .p0_wdata (row_wdata[95:64]),
-        .p0_rdata (row_rdata[95:64]),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .PORT1_USED  (0),
+        .PORT0_GATED (1)
+    ) u_row2 (
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (row_en),
+        .p0_we       (row_we),
+        .p0_wmask    (4'hF),
+        .p0_addr     (row_addr),
+        .p0_wdata    (row_wdata[95:64]),
+        .p0_rdata    (row_rdata[95:64]),
+        .p1_en       (1'b0),
+        .p1_addr     (9'd0),
+        .p1_rdata    ()
     );
 
-    sram_512x32 u_row3 (
-        .clk      (clk),
-        .p0_en    (row_en),
-        .p0_we    (row_we),
-        .p0_wmask (4'hF),
-        .p0_addr  (row_addr),
-        .p0_wdata (row_wdata[127:96]),
-        .p0_rdata (row_rdata[127:96]),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .PORT1_USED  (0),
+        .PORT0_GATED (1)
+    ) u_row3 (
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (row_en),
+        .p0_we       (row_we),
+        .p0_wmask    (4'hF),
+        .p0_addr     (row_addr),
+        .p0_wdata    (row_wdata[127:96]),
+        .p0_rdata    (row_rdata[127:96]),
+        .p1_en       (1'b0),
+        .p1_addr     (9'd0),
+        .p1_rdata    ()
     );
 
-    sram_512x32 u_row4 (
-        .clk      (clk),
-        .p0_en    (row_en),
-        .p0_we    (row_we),
-        .p0_wmask (4'hF),
-        .p0_addr  (row_addr),
-        .p0_wdata (row_wdata[159:128]),
-        .p0_rdata (row_rdata[159:128]),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .PORT1_USED  (0),
+        .PORT0_GATED (1)
+    ) u_row4 (
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (row_en),
+        .p0_we       (row_we),
+        .p0_wmask    (4'hF),
+        .p0_addr     (row_addr),
+        .p0_wdata    (row_wdata[159:128]),
+        .p0_rdata    (row_rdata[159:128]),
+        .p1_en       (1'b0),
+        .p1_addr     (9'd0),
+        .p1_rdata    ()
     );
 
-    sram_512x32 u_row5 (
-        .clk      (clk),
-        .p0_en    (row_en),
-        .p0_we    (row_we),
-        .p0_wmask (4'hF),
-        .p0_addr  (row_addr),
-        .p0_wdata (row_wdata[191:160]),
-        .p0_rdata (row_rdata[191:160]),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .PORT1_USED  (0),
+        .PORT0_GATED (1)
+    ) u_row5 (
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (row_en),
+        .p0_we       (row_we),
+        .p0_wmask    (4'hF),
+        .p0_addr     (row_addr),
+        .p0_wdata    (row_wdata[191:160]),
+        .p0_rdata    (row_rdata[191:160]),
+        .p1_en       (1'b0),
+        .p1_addr     (9'd0),
+        .p1_rdata    ()
     );
 
     // ------------------------------------------------------------
@@ -473,30 +499,38 @@ module defect_detector #(
         .noise_centre    (noise_centre)
     );
 
-    sram_512x32 u_noise0 (
-        .clk      (clk),
-        .p0_en    (noise_en),
-        .p0_we    (noise_we),
-        .p0_wmask (4'hF),
-        .p0_addr  (noise_addr),
-        .p0_wdata (noise_wdata[31:0]),
-        .p0_rdata (noise_rdata[31:0]),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .PORT1_USED  (0),
+        .PORT0_GATED (1)
+    ) u_noise0 (
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (noise_en),
+        .p0_we       (noise_we),
+        .p0_wmask    (4'hF),
+        .p0_addr     (noise_addr),
+        .p0_wdata    (noise_wdata[31:0]),
+        .p0_rdata    (noise_rdata[31:0]),
+        .p1_en       (1'b0),
+        .p1_addr     (9'd0),
+        .p1_rdata    ()
     );
 
-    sram_512x32 u_noise1 (
-        .clk      (clk),
-        .p0_en    (noise_en),
-        .p0_we    (noise_we),
-        .p0_wmask (4'hF),
-        .p0_addr  (noise_addr),
-        .p0_wdata (noise_wdata[63:32]),
-        .p0_rdata (noise_rdata[63:32]),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .PORT1_USED  (0),
+        .PORT0_GATED (1)
+    ) u_noise1 (
+        .clk         (clk),
+        .test_enable (scan_mode),
+        .p0_en       (noise_en),
+        .p0_we       (noise_we),
+        .p0_wmask    (4'hF),
+        .p0_addr     (noise_addr),
+        .p0_wdata    (noise_wdata[63:32]),
+        .p0_rdata    (noise_rdata[63:32]),
+        .p1_en       (1'b0),
+        .p1_addr     (9'd0),
+        .p1_rdata    ()
     );
 
     // ------------------------------------------------------------
diff --git a/rtl/sram_512x32.v b/rtl/sram_512x32.v
index cc977c9..0916c28 100644
--- a/rtl/sram_512x32.v
+++ b/rtl/sram_512x32.v
@@ -2,8 +2,12 @@
 // sram_512x32.v : 512 x 32 two-port memory wrapper
 // ------------------------------------------------------------
 
-module sram_512x32 (
+module sram_512x32 #(
+    parameter PORT1_USED  = 1,
+    parameter PORT0_GATED = 0
+) (
     input  wire        clk,
+    input  wire        test_enable,
     input  wire        p0_en,
     input  wire        p0_we,
     input  wire [3:0]  p0_wmask,
@@ -15,17 +19,51 @@ module sram_512x32 (
     output wire [31:0] p1_rdata
 );
 
+    // ------------------------------------------------------------
+    // Port clocks
+    // ------------------------------------------------------------
+    // The memory's model charges every clock edge, selected or not.
+    // Port 0 passes only the edges of cycles in which it is selected:
+    // p0_en is the register that drives csb0, so the gate's latch holds
+    // the select of the coming edge, and a passed cycle keeps its
+    // falling edge for the half-cycle read.
+    wire port0_clock;
+    wire port1_clock;
+
+    generate
+        if (PORT0_GATED) begin : port0_gated
+            clock_gate u_port0_gate (
+                .clk         (clk),
+                .enable      (p0_en),
+                .test_enable (test_enable),
+                .gclk        (port0_clock)
+            );
+        end else begin : port0_free
+            assign port0_clock = clk;
+        end
+
+        // An unused port has no clock, its select high and its address tied
+        if (PORT1_USED) begin : port1_used
+            assign port1_clock = clk;
+        end else begin : port1_idle
+            assign port1_clock = 1'b0;
+        end
+    endgenerate
+
+    // ------------------------------------------------------------
+    // Macro
+    // ------------------------------------------------------------
     sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-        .clk0   (clk),
+        .clk0   (port0_clock),
         .csb0   (~p0_en),
         .web0   (~p0_we),
         .wmask0 (p0_wmask),
         .addr0  (p0_addr),
         .din0   (p0_wdata),
         .dout0  (p0_rdata),
-        .clk1   (clk),
-        .csb1   (~p1_en),
-        .addr1  (p1_addr),
+        .clk1   (port1_clock),
+        .csb1   (PORT1_USED ? ~p1_en : 1'b1),
+        .addr1  (PORT1_USED ? p1_addr : 9'd0),
         .dout1  (p1_rdata)
     );
 
