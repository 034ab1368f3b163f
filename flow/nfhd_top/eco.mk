# ==============================================================================
# eco.mk - nfhd_top settings of the ECO on the routed top (eco.tcl)
# ==============================================================================

# Slew and capacitance margins in percent. The routed top (TR8) read 3 pins
# up to 339.9 ps of slew against 320 ps after extraction, and the changed nets
# are estimated, not extracted, until the ECO is routed.
export ECO_SLEW_MARGIN       = 15
export ECO_CAP_MARGIN        = 10

# Slack margins in ps. The routed top (TR8, sign-off TS2) read -41.4 ps of
# setup in the func mode on 49 endpoints, -35.2 ps on 5 outputs, and hold down
# to -4.5 ps at FF in the shift mode.
export ECO_SETUP_MARGIN      = 10
export ECO_HOLD_MARGIN       = 5
