# ==============================================================================
# backend.mk - nfhd_part settings from scan stitching to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Clock, then the scan_in and scan_out bits of its chains
export SCAN_CHAINS            = clk {0 1 2 3}

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export MIN_CLOCK_LAYER        = M4
export CTS_ROOT_BUFFER        = BUFx12_ASAP7_75t_R
export CTS_BUFFERS            = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# Buffer of each SRAM's clock pin, delay buffer of the alignment chains, and
# the tolerance in ps and longest chain of the alignment
export CTS_SRAM_BUFFER        = BUFx12_ASAP7_75t_R
export CTS_DELAY_BUFFER       = BUFx4_ASAP7_75t_R
export CTS_ALIGN_TOLERANCE    = 10
export CTS_ALIGN_STEPS        = 40
# Lead in ps of the SRAM clocks on the free registers' median at SS. Bank
# input hold at FF needs at least 118 ps and the read path's hold at SS at
# most 169; the branch without delay buffers gives about 130.
export CTS_SRAM_LEAD          = 130
export HOLD_SLACK_MARGIN      = 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export ROUTING_ADJUSTMENT     = 0.3
export FILL_CELLS             = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
