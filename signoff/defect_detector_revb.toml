# ------------------------------------------------------------
# defect_detector_revb.toml : sign-off of revision B's I/O ECO
# ------------------------------------------------------------

# The first port entry that matches binds, so revision B's budgets are
# included ahead of the locked ones of revision A
include = ["signoff/defect_detector_revb.ports.toml", "signoff/defect_detector.limits.toml"]
# RTL and netlist are the register bridge mend's (make bridge-src,
# eco/bridge/): the design file is the level's with its RTL from the
# mended copy, and synth is that RTL synthesized, the reference of equiv
design  = "build/bridge/a/design.json"

[files]
synth = "build/bridge/a/synth/defect_detector.v"
def   = "build/flow/results/sky130hd/defect_detector/revb/6_final.def"
gds   = "build/flow/results/sky130hd/defect_detector/revb/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revb/shift.sdc"]

# ------------------------------------------------------------
# Frozen since revision A's routed database
# ------------------------------------------------------------

[frozen]
start  = "build/flow/results/sky130hd/defect_detector/base/6_final.def"
keep   = ["logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["evt_*", "scan_out[7]"]
reason = "revision B moves only the event bus to the lower third of the west edge and rebuffers its paths; scan_out[7] stays in place, but the event run now lies between it and the south-west corner, so its neighbour along the edge changes; logic, the clock tree, the outline and every other pin stay as revision A has them"

# ------------------------------------------------------------
# Touched cells
# ------------------------------------------------------------

[[goal]]
figure = "cells_touched"
value  = "cells_added + cells_resized"
max    = 1000

[[goal]]
figure = "cells_moved"
max    = 2000

# ------------------------------------------------------------
# Memories
# ------------------------------------------------------------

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
