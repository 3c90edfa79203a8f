# ------------------------------------------------------------
# defect_detector_a1.toml : sign-off of metal revision A1
# ------------------------------------------------------------

# The change's RTL, model and bench are the patched copy that make
# writes from eco/m1/
include = "signoff/defect_detector.limits.toml"
# RTL and netlist are the register bridge mend's (make bridge-src,
# eco/bridge/): the design file is the level's with its RTL from the
# mended copy, and synth is that RTL synthesized, the reference of equiv
design  = "build/bridge/m1/design.json"

# The layout folder; an attempt on the occupancy tap is timed with
# -D layout=build/m1/attempts/NAME (make metal-attempt-NAME-signoff)
[vars]
layout = "build/flow/results/sky130hd/defect_detector/a1"

[files]
synth = "build/bridge/m1/synth/defect_detector.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------
# Frozen since revision A's routed database
# ------------------------------------------------------------

[frozen]
start  = "build/flow/results/sky130hd/defect_detector/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
except = ["m1_*", "spare_c03_lo", "spare_c18_hi", "spare_c18_lo", "spare_c19_lo", "spare_c20_hi", "spare_c20_lo",
          "_00701_", "_00846_", "_00848_", "_00874_", "_00911_", "_01015_", "_03246_",
          "net2290", "net2292", "net2462", "net6858", "net7593", "net7775", "net7848",
          "net11828", "clknet_leaf_21_clk_tree_net_4", "_17807_"]
reason = "metal revision 1 changes only the eight layers from mcon to met4, and on them only the nets that it reroutes: its own m1_* nets, the tie nets of the clusters whose spares it uses, the existing nets that it taps, the reset and scan enable nets that the spare flip-flop joins, and the scan net it cuts; the router also moved one via or jog of three neighbouring nets (a scan enable net, a clock leaf net and one signal net) to make way; every other wire on those layers, every cell with filler, the clock tree, the pins and the outline stay as revision A has them"

# ------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "rerouted_nets"
value  = "nets_rerouted"

# ------------------------------------------------------------
# Memories
# ------------------------------------------------------------

# The kit's LEF of the memory states no gate area on its inputs, so an
# antenna check would not see them. The flow writes a run-time copy with
# a gate area on each input pin, repairs against it, and sign-off reads
# the same copy.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the memory view limits address and mask slew to 0.04 ns, below any cell's output; the pins are held to the SDC's 0.75 ns"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift, scan_mode bypasses reset_sync and each reset reaches its domain straight from the tester"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and releases through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.req_level", "u_reg_bridge.ack_level", "u_reg_bridge.core_alive"]
reason = "register bridge: four-phase request and acknowledge levels, and the clk domain's run status"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_we", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata", "u_reg_bridge.rdata_hold"]
reason = "register bridge: fields held from the start of a request until the synchronized handshake completes"

[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_en"]
reason = "test controls, set by the tester before the clocks start and held for the whole mode"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and compare with the RTL in functional mode only"
