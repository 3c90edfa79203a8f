diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "defect_detector",
   "files": [
-    "rtl/sync_2ff.v",
-    "rtl/reset_sync.v",
-    "rtl/clock_gate.v",
-    "rtl/sram_512x32.v",
-    "rtl/sample_in.v",
-    "rtl/resampler.v",
-    "rtl/row_window.v",
-    "rtl/kernel.v",
-    "rtl/noise_estimator.v",
-    "rtl/threshold.v",
-    "rtl/record_packer.v",
-    "rtl/event_fifo.v",
-    "rtl/config_regs.v",
-    "rtl/reg_bridge.v",
-    "rtl/defect_detector.v"
+    "build/m1/src/rtl/sync_2ff.v",
+    "build/m1/src/rtl/reset_sync.v",
+    "build/m1/src/rtl/clock_gate.v",
+    "build/m1/src/rtl/sram_512x32.v",
+    "build/m1/src/rtl/sample_in.v",
+    "build/m1/src/rtl/resampler.v",
+    "build/m1/src/rtl/row_window.v",
+    "build/m1/src/rtl/kernel.v",
+    "build/m1/src/rtl/noise_estimator.v",
+    "build/m1/src/rtl/threshold.v",
+    "build/m1/src/rtl/record_packer.v",
+    "build/m1/src/rtl/event_fifo.v",
+    "build/m1/src/rtl/config_regs.v",
+    "build/m1/src/rtl/reg_bridge.v",
+    "build/m1/src/rtl/defect_detector.v"
   ],
   "inc": [],
   "clocks": [
@@ -26,17 +26,19 @@
   "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "defect_detector_tb",
-    "files": ["tb/defect_detector_tb.sv"],
+    "files": ["build/m1/src/tb/defect_detector_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/m1/src/tests/cases"],
+    "defines": {"CASE_FOLDER": "\"build/m1/src/tests/cases/\""},
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=fields", "+test=burst", "+test=ready_random",
                  "+test=geometry", "+test=rst_core", "+test=rst_reg", "+test=rst_both",
-                 "+test=regs"],
+                 "+test=regs", "+test=fifo_full", "+test=fifo_full_resets",
+                 "+test=revision"],
     "timescale": "1ns/1ps"
   },
   "spec": "doc/spec.rst",
-  "model": "model/detector_model.py",
+  "model": "build/m1/src/model/detector_model.py",
   "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
   "platform": "sky130hd",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
