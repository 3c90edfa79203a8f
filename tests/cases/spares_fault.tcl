# ------------------------------------------------------------
# spares_fault.tcl : four spare faults on a scratch database
# ------------------------------------------------------------

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Lost tie
set gate [$block findInst spare_c05_nand2_2_0]
set low  [$block findNet spare_c05_lo]
$gate setDoNotTouch 0
$low setDoNotTouch 0
[$gate findITerm A] disconnect
$gate setDoNotTouch 1
$low setDoNotTouch 1

# Resized
set inverter [$block findInst spare_c10_inv_2_1]
$inverter setDoNotTouch 0
$inverter swapMaster [$db findMaster sky130_fd_sc_hd__inv_1]

# Removed
set gate [$block findInst spare_c20_xor2_2_0]
$gate setDoNotTouch 0
[$block findNet spare_c20_lo] setDoNotTouch 0
odb::dbInst_destroy $gate
[$block findNet spare_c20_lo] setDoNotTouch 1

# Flop off its tree, on the clock pin's net
set clock [[$block findInst spare_c17_clk_flop_1] findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk] getNet]

write_db $::env(FAULT_DB)
