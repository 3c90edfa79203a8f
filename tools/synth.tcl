# ------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the partition
# ------------------------------------------------------------

# Arguments: top, KCOLS, SDC, output folder, clock gating, sources
lassign $argv top kcols sdc out_dir clock_gating
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

# The slow corner comes first, since the first Liberty sets the units
set cell_dir   $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set memory_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set memory     sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $memory_dir/lib/${memory}_TT_1p8V_25C.lib

read_lef -tech $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef       $cell_dir/lef/sky130_fd_sc_hd.lef
read_lef       $memory_dir/lef/$memory.lef

# Probe and low-power cells stay out as in the layout flow. Scan flops are
# swapped in after the floorplan, so synthesis keeps to plain flops.
set_dont_use {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
}

set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

read_rtl -top $top -parameter KCOLS=$kcols -language 1364-2005 $rtl_files
set_reset_inputs {rst_n reg_rst_n}

# Registers keep their names and values, so that sign-off pairs them with
# the RTL; this has to come before the design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates tie their test enable low, so the registers behind them
# stop in shift unless the scan step ties that pin to scan_mode.
if {$clock_gating} {
    set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4
} else {
    set_clock_gating -off
}

set_thread_count 8

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Aim 5% beyond the sign-off derate, which leaves layout some room
set_timing_derate -late 1.10 -cell_delay

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

synthesize -stages $out_dir/stages

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

write_netlist $out_dir/$top.v
write_hints   $out_dir/hints

report_results                                              > $out_dir/results.txt
report_cell_usage -flat                                     > $out_dir/cells.txt
report_estimate -path_count 4                               > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 -digits 3 > $out_dir/paths.txt
