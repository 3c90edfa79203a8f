{
  "top": "defect_detector",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/sample_in.v",
    "rtl/resampler.v",
    "rtl/row_window.v",
    "rtl/kernel.v",
    "rtl/noise_estimator.v",
    "rtl/threshold.v",
    "rtl/record_packer.v",
    "rtl/event_fifo.v",
    "rtl/config_regs.v",
    "rtl/reg_bridge.v",
    "rtl/defect_detector.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "defect_detector_tb",
    "files": ["tb/defect_detector_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=fields", "+test=burst", "+test=ready_random",
                 "+test=geometry", "+test=rst_core", "+test=rst_reg", "+test=rst_both",
                 "+test=regs"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/detector_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixel_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
