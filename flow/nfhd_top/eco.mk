# ==============================================================================
# eco.mk - nfhd_top settings of the ECO on the routed top (eco.tcl)
# ==============================================================================

# Slew and capacitance margins in percent. The routed top (TR19b, partial
# sign-off TS3) read 3 pins up to 333.6 ps of slew against 320 ps, and the
# stage's own extraction reads the same three. With no margin the repair
# changes fewer nets for the router: 12 with 21 buffers (trial TE4) against
# 25 with 34 at 5% (TE2 and TE3).
export ECO_SLEW_MARGIN       = 0
export ECO_CAP_MARGIN        = 0

# Slack margins in ps. TS3 read -37.0 ps of setup in the func mode on 15
# endpoints of port 1's alignment buffer, and hold down to -2.7 ps at SS on
# 2 endpoints behind u_part0's out_data.
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_MARGIN       = 3


# The top's wrapper of the stage (flow/nfhd_top/eco_stage.tcl) removes,
# before routing, the wires of the signal nets within ECO_CLEAR_UM of each
# cell in ECO_CLEAR_CELLS: cells on whose pins the router stopped with
# DRT-1231 in an earlier trial (TE2 to TE4), none of them new or changed.
export STAGE_WRAPPER_eco     = flow/nfhd_top/eco_stage.tcl
export ECO_CLEAR_UM          = 1.0
export ECO_CLEAR_CELLS       = g_port\[0\].u_align_buffer/g_slot\[4\].beat\[170\]$$_DFF_P_
