# ==============================================================================
# eco.mk - nfhd_part settings of the ECO on the routed partition (eco.tcl)
# ==============================================================================

# Slew and capacitance margins in percent. Sign-off read 325.1 ps of slew at
# FF against 320 ps on u_corner_turn/net4944 (fanout 90), and the changed nets
# are estimated, not extracted, until the ECO is routed.
export ECO_SLEW_MARGIN       = 15
export ECO_CAP_MARGIN        = 10

# Slack margins in ps. The routed partition read +32.3 ps of setup in the func
# mode and +8.5 ps of hold, so neither repair acts unless the slew repair costs
# slack. Flat timing at the top reads hold inside a block 4 to 6 ps worse.
export ECO_SETUP_MARGIN      = 10
export ECO_HOLD_MARGIN       = 5
