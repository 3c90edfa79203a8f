# ------------------------------------------------------------
# change.txt : reset pins that the register bridge mend ties high
# ------------------------------------------------------------

# The reg_clk-side synchronizers of the acknowledge and of the clk
# domain's run status leave the reg_clk domain's reset: each RESET_B
# moves to the HI net of the nearest spare tie cell.
tie u_reg_bridge.u_ack_sync.stage1$_DFF_PP0_ RESET_B
tie u_reg_bridge.u_ack_sync.stage2$_DFF_PP0_ RESET_B
tie u_reg_bridge.u_core_sync.stage1$_DFF_PP0_ RESET_B
tie u_reg_bridge.u_core_sync.stage2$_DFF_PP0_ RESET_B
