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
# Buffer of each group of SRAM clock pins, delay buffer of the alignment
# chains, and the tolerance in ps and longest chain of the alignment
export CTS_SRAM_BUFFER        = BUFx24_ASAP7_75t_R
export CTS_DELAY_BUFFER       = BUFx4_ASAP7_75t_R
export CTS_ALIGN_TOLERANCE    = 10
export CTS_ALIGN_STEPS        = 40
# Lead in ps of the SRAM clocks on the free registers' median at SS. Bank
# input hold at FF needs at least 118 ps and the read path's hold at SS at
# most 169.
export CTS_SRAM_LEAD          = 130
# Widest group of SRAM clock pins on one buffer, and longest run between
# buffers of the SRAM branch, in um. Each facing pair of banks is one group.
export CTS_SRAM_GROUP         = 30
export CTS_SRAM_RUN           = 60
export HOLD_SLACK_MARGIN      = 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export ROUTING_ADJUSTMENT     = 0.3
export FILL_CELLS             = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
