# ------------------------------------------------------------
# defect_detector_revd.toml : sign-off of revision D
# ------------------------------------------------------------

# The RTL is revision D's patched copy (eco/revd/ on metal revision 1's
# copy); the model, bench and cases are metal revision 1's, which make
# writes from eco/m1/. The design file names them.
include = "signoff/defect_detector_revd.limits.toml"
# RTL and netlist are the register bridge mend's (make bridge-src,
# eco/bridge/): the design file is the level's with its RTL from the
# mended copy, and synth is that RTL synthesized, the reference of equiv
design  = "build/bridge/revd/design.json"

[files]
synth = "build/bridge/revd/synth/defect_detector.v"
def   = "build/revd/flow/results/sky130hd/defect_detector/base/6_final.def"
gds   = "build/revd/flow/results/sky130hd/defect_detector/base/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/revd/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revd/shift.sdc"]

# ------------------------------------------------------------
# Memories
# ------------------------------------------------------------

# The kit's LEF of the memory states no gate area on its inputs, so an
# antenna check would not see them. The flow writes a run-time copy with
# a gate area on each input pin, repairs against it, and sign-off reads
# the same copy.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/revd/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
