# ------------------------------------------------------------
# shift.sdc : revision D scan shift constraints
# ------------------------------------------------------------

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

# The tester pulses both clocks at the shift rate
create_clock -name clk     -period 40.000 [get_ports clk]
create_clock -name reg_clk -period 40.000 [get_ports reg_clk]

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

# Shift mode: scan flops load from their chain, reset synchronizers are
# bypassed and clock gates are held open
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory has a typical view only, so it carries twice the cells' derate
set memory_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $memory_cell
set_timing_derate -late  1.10 -cell_delay $memory_cell

# ------------------------------------------------------------
# Port drive, load and slew
# ------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The memory view limits address and mask slew to 0.04 ns, which no cell
# meets. A limit on pins is not read, so the design-wide limit stands in.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

set clk_inputs  [get_ports {smp_valid smp_data[*] smp_sot smp_sof evt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {evt_valid evt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_edge -max 18.0 $clk_inputs
set_input_delay  {*}$clk_edge -min 0.0  $clk_inputs
set_output_delay {*}$clk_edge -max 18.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0  $clk_outputs

# ------------------------------------------------------------
# reg_clk interfaces
# ------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay  {*}$reg_edge -max 18.0 $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0  $reg_inputs
set_output_delay {*}$reg_edge -max 18.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0  $reg_outputs

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

set reset_inputs [get_ports {rst_n reg_rst_n}]

# With the synchronizers bypassed each reset reaches its whole domain
# straight from the pin: the path gets a bound of half the shift period
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
# Asynchronous resets: no hold check against either clock
set_false_path -hold -from $reset_inputs


# ------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------

# No chain crosses between the clocks, and the bridge's crossing flops
# take their scan input while scan_en is high, so their data inputs carry
# nothing in shift. Each crossing is bounded to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Crossing data is not shifted: no hold check across the clocks
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
