# ==============================================================================
# eco.mk - nfhd_part settings of the ECO on the routed partition (eco.tcl)
# ==============================================================================

# Clock buffer of each bank SRAM's clock pin, and its distance west of the pin
# in um. Sign-off read 213.5 ps of clock-pin slew at TT against 60 ps where
# three SRAM clock pins (25 fF each) shared a leaf net with registers.
export ECO_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_R
export ECO_SRAM_CLOCK_OFFSET = 3.0

# Slack margins in ps. Sign-off read -30.8 ps of setup at SS in the func mode
# and +2.9 ps of hold at FF; flat timing reads hold inside a block some ps
# worse than the block alone.
export ECO_SETUP_MARGIN      = 10
export ECO_HOLD_MARGIN       = 15
