# Spiral-scan defect detector partition, revision D (revision C with
# power recovery): the specification's limits
kind  = "block"
kit   = "sky130hd"
cells = 48000                        # ceiling: twice the planned 24,000 (KCOLS 7)

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.33]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.33]

# Port budgets, functional mode: revision B's external delays
[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
input_ns  = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Scan chain 7, on reg_clk
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Other ports (scan chains 0 to 6 on clk) at 5.0 ns
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Port budgets, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Drivers and loads, every mode
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0
against = "mean"

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_pixel_msps"
min    = 90.0

# Revision C's rectangular outline: 6.0 mm2 at most
[[goal]]
figure = "die_area_um2"
max    = 6000000

# Power on the workload at tt: at least 15% below revision C's 159.0 mW
[[goal]]
figure = "power_mw"
max    = 135.0
