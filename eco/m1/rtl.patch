diff --git a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -20,6 +20,7 @@ module config_regs #(
     input  wire                      overrun_pulse,
     input  wire [1:0]                drop_count,
     input  wire                      in_field,
+    input  wire                      fifo_full,
 
     output reg  [11:0]               cfg_turn_samples,
     output reg  [13:0]               cfg_field_turns,
@@ -42,6 +43,7 @@ module config_regs #(
     // ------------------------------------------------------------
     // Register map
     // ------------------------------------------------------------
+    localparam [7:0] ADDR_REVISION     = 8'h02;
     localparam [7:0] ADDR_CTRL         = 8'h04;
     localparam [7:0] ADDR_STATUS       = 8'h05;
     localparam [7:0] ADDR_DROPS        = 8'h06;
@@ -78,6 +80,9 @@ module config_regs #(
 
     localparam [19:0] ARC_STEP_MIN      = 20'h10000;
 
+    // Metal revision 1
+    localparam [31:0] REVISION          = 32'd1;
+
     // ------------------------------------------------------------
     // Access decode
     // ------------------------------------------------------------
@@ -214,12 +219,14 @@ module config_regs #(
     reg  sticky_step_error;
     reg  sticky_overrun;
     reg  sticky_drop;
+    reg  sticky_fifo_full;
 
     wire clear_short_row  = write_status & acc_wdata[1];
     wire clear_long_turn  = write_status & acc_wdata[2];
     wire clear_step_error = write_status & acc_wdata[3];
     wire clear_overrun    = write_status & acc_wdata[4];
     wire clear_drop       = write_status & acc_wdata[5];
+    wire clear_fifo_full  = write_status & acc_wdata[7];
     wire drop_event       = drop_count != 2'd0;
 
     always @(posedge clk or negedge rst_n) begin
@@ -229,12 +236,14 @@ module config_regs #(
             sticky_step_error <= 1'b0;
             sticky_overrun    <= 1'b0;
             sticky_drop       <= 1'b0;
+            sticky_fifo_full  <= 1'b0;
         end else begin
             sticky_short_row  <= short_row_pulse | (sticky_short_row & ~clear_short_row);
             sticky_long_turn  <= long_turn_pulse | (sticky_long_turn & ~clear_long_turn);
             sticky_step_error <= (load_active & step_low) | (sticky_step_error & ~clear_step_error);
             sticky_overrun    <= overrun_pulse | (sticky_overrun & ~clear_overrun);
             sticky_drop       <= drop_event | (sticky_drop & ~clear_drop);
+            sticky_fifo_full  <= fifo_full | (sticky_fifo_full & ~clear_fifo_full);
         end
     end
 
@@ -262,7 +271,8 @@ module config_regs #(
     wire [95:0] pit_words  = {{(96-CBITS){1'b0}}, hold_pit_coef};
     wire [95:0] bump_words = {{(96-CBITS){1'b0}}, hold_bump_coef};
 
-    wire [6:0] status = {in_field,
+    wire [7:0] status = {sticky_fifo_full,
+                         in_field,
                          sticky_drop,
                          sticky_overrun,
                          sticky_step_error,
@@ -272,7 +282,8 @@ module config_regs #(
 
     always @(*) begin
         case (acc_addr)
-            ADDR_STATUS:        acc_rdata = {25'd0, status};
+            ADDR_REVISION:      acc_rdata = REVISION;
+            ADDR_STATUS:        acc_rdata = {24'd0, status};
             ADDR_DROPS:         acc_rdata = {16'd0, drops};
             ADDR_TURN_SAMPLES:  acc_rdata = {20'd0, hold_turn_samples};
             ADDR_FIELD_TURNS:   acc_rdata = {18'd0, hold_field_turns};
diff --git a/rtl/defect_detector.v b/rtl/defect_detector.v
--- a/rtl/defect_detector.v
+++ b/rtl/defect_detector.v
@@ -72,6 +72,7 @@ module defect_detector #(
     wire             overrun_pulse;
     wire             in_field;
     wire [1:0]       drop_count;
+    wire             fifo_full;
 
     wire [11:0]      cfg_turn_samples;
     wire [13:0]      cfg_field_turns;
@@ -120,6 +121,7 @@ module defect_detector #(
         .overrun_pulse    (overrun_pulse),
         .drop_count       (drop_count),
         .in_field         (in_field),
+        .fifo_full        (fifo_full),
         .cfg_turn_samples (cfg_turn_samples),
         .cfg_field_turns  (cfg_field_turns),
         .cfg_grid_cols    (cfg_grid_cols),
@@ -565,7 +567,8 @@ module defect_detector #(
         .evt_data    (evt_data),
         .evt_ready   (evt_ready),
         .drop_count  (drop_count),
-        .fifo_empty  ()
+        .fifo_empty  (),
+        .fifo_full   (fifo_full)
     );
 
 endmodule
diff --git a/rtl/event_fifo.v b/rtl/event_fifo.v
--- a/rtl/event_fifo.v
+++ b/rtl/event_fifo.v
@@ -26,7 +26,8 @@ module event_fifo (
     // Status
     // ------------------------------------------------------------
     output reg  [1:0]    drop_count,
-    output wire          fifo_empty
+    output wire          fifo_empty,
+    output wire          fifo_full
 );
 
     // Every admitted record is written into the ring, also one that goes
@@ -156,4 +157,8 @@ module event_fifo (
 
     assign fifo_empty = !evt_valid;
 
+    // Admission never lets occupancy pass 16 (15 in the ring, one in the
+    // output register), so its top bit marks a full FIFO
+    assign fifo_full = occupancy[4];
+
 endmodule
