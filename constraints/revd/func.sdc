# ------------------------------------------------------------
# func.sdc : revision D functional-mode constraints
# ------------------------------------------------------------

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk     -period 11.111 [get_ports clk]
create_clock -name reg_clk -period 40.000 [get_ports reg_clk]

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

# The layout flow sets SCAN_CONTROLS_FREE so that shift paths through the
# scan multiplexers get hold repair; sign-off holds both controls at 0.
set scan_controls [get_ports {scan_mode scan_en}]
if {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)} {
    # Static test controls: bounded so that they get a buffer tree
    set_max_delay 11.111 -ignore_clock_latency -from $scan_controls
    # Static test controls: no hold check against either clock
    set_false_path -hold -from $scan_controls
} else {
    # Functional mode: no shift, reset synchronizers and clock gates in use
    set_case_analysis 0 $scan_controls
}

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

# Revision B budgets, which revision D keeps
set sample_budget 5.6
set event_budget  6.1

# Sample stream
set sample_inputs [get_ports {smp_valid smp_data[*] smp_sot smp_sof}]
set_input_delay {*}$clk_edge -max $sample_budget $sample_inputs
set_input_delay {*}$clk_edge -min 0.0            $sample_inputs

# Event bus
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_input_delay  {*}$clk_edge -max $event_budget [get_ports evt_ready]
set_input_delay  {*}$clk_edge -min 0.0           [get_ports evt_ready]
set_output_delay {*}$clk_edge -max $event_budget $event_outputs
set_output_delay {*}$clk_edge -min 0.0           $event_outputs

# Scan chains 0 to 6
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_edge -max 5.0 $clk_scan_inputs
set_input_delay  {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 5.0 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs

# ------------------------------------------------------------
# reg_clk interfaces
# ------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 18.0 $register_inputs
set_input_delay  {*}$reg_edge -min 0.0  $register_inputs
set_output_delay {*}$reg_edge -max 18.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0  $register_outputs

# Scan chain 7
set_input_delay  {*}$reg_edge -max 18.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_edge -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0.0  [get_ports {scan_out[7]}]

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

set reset_inputs [get_ports {rst_n reg_rst_n}]

# Resets assert asynchronously and release through reset_sync: the
# assertion path gets a bound in place of a port budget
set_max_delay 11.111 -ignore_clock_latency -from $reset_inputs
# Asynchronous resets: no hold check against either clock
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------

# Bridge handshake through two-flop synchronizers, buses held until the
# synchronized acknowledge: each crossing is bounded to one clk period
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous clocks: no hold check across the crossing
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
