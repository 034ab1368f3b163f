# ==============================================================================
# backend.mk - nfhd_top settings from scan stitching to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Clock, then the scan_in and scan_out bits of its chains
export SCAN_CHAINS            = clk {16 17 18} mac_clk {19}
# Each chain runs through one clock branch after another, east on even-ranked
# groups and back west on odd ones, and the chains are dealt by y, so that each
# chain ends beside its scan pins on the west edge (scan_stitch.tcl). Tree
# trial TC18 with these settings: chain 18's output buffer at x = 45 um
# instead of 355 um, setup after the tree -21.5 ps against TC17's -80.2 ps.
export SCAN_ORDER             = branch_return
export SCAN_SPLIT             = y

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export MIN_CLOCK_LAYER        = M4
export CTS_ROOT_BUFFER        = BUFx12_ASAP7_75t_R
export CTS_BUFFERS            = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# Buffer of each group of SRAM clock pins, delay buffer of the alignment
# chains, and the tolerance in ps and longest chain of the alignment. The
# tolerance is half the delay buffer's step at SS, so that a chain cannot
# swing from one side of its target to the other. The step was 32 ps until
# the SRAM groups' chains of tree run TC16 took 33.2 ps a buffer and one of
# them ended 16.9 ps late after 16.3 ps early, which stops the stage.
export CTS_SRAM_BUFFER        = BUFx24_ASAP7_75t_R
export CTS_DELAY_BUFFER       = BUFx4_ASAP7_75t_R
export CTS_ALIGN_TOLERANCE    = 18
export CTS_ALIGN_STEPS        = 40
# Levels up the tree that a late branch may take its clock from
# (cts_retap.tcl). CTS_RETAP_REACH, the farthest in um that the new net's
# driver may stand from the gate, is unset: tree trial TC20 with 50 um gained
# setup after the tree (-19.8 ps against -29.3 ps), but its first global route
# (TR13) needed 45 overflow iterations against 20 and began repair at -637.1 ps
# against -147.1 ps.
export CTS_RETAP_LEVELS       = 4
# Clock-pin slew target at SS on estimated wires (sign-off limit 60 ps), and
# how far in ps a leaf of port registers may lie ahead of the free registers'
# median (window 44.45 ps; a delay buffer gives about 32 ps)
export CTS_CLOCK_SLEW         = 45
export CTS_PORT_TOLERANCE     = 20
# Lead in ps of the alignment SRAM clocks on the free registers' median at SS,
# widest group of SRAM clock pins on one buffer and longest run of the SRAM
# branch in um. Each facing pair of SRAMs is one group. Write-input hold at FF
# gains about 0.6 ps for each ps of lead and reaches zero at about 80 ps. The
# write data now come from the registered slot select (OW-16); the SRAM enable
# from the sequencer's read decision had about 130 ps of setup with the SRAMs
# 70 ps late in TC3, so the lead stays at 80. The read path through the output
# multiplexer keeps more than 100 ps of hold at this lead.
export CTS_SRAM_LEAD          = 80
export CTS_SRAM_GROUP         = 30
export CTS_SRAM_RUN           = 60
export HOLD_SLACK_MARGIN      = 15
# Hold buffers at most, in percent of the instances (repair_timing's default
# is 20, which the tree stage reached with the SRAM pairs back to back)
export HOLD_MAX_BUFFER_PERCENT = 40

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global routing derates every layer by this share. At 0.3 the tree of run TC10
# left 364 overflow after three congestion iterations, and a run of 100 from
# 590 had ended at 106 (TR2); at 0.2 the same database left 29, at 22% use,
# and global routing TR5 stopped with 4 on M6 after six extra iterations.
export ROUTING_ADJUSTMENT     = 0.15
# Slew margin of the repair on global-route parasitics, in percent. With 10%
# the first pass ended 7 data pins up to 9% over the 320 ps limit after
# detailed routing and extraction.
export REPAIR_SLEW_MARGIN     = 25
# Repair after the tree keeps the clock buffers as the tree stage aligned them
export KEEP_CLOCK_BUFFERS     = 1
export FILL_CELLS             = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ------------------------------------------------------------------------------
# Top settings around the shared stage scripts
# ------------------------------------------------------------------------------

export STAGE_WRAPPER_macros       = flow/nfhd_top/stage.tcl
export STAGE_WRAPPER_global_place = flow/nfhd_top/stage.tcl
export STAGE_WRAPPER_place        = flow/nfhd_top/stage.tcl
export STAGE_WRAPPER_cts          = flow/nfhd_top/cts_stage.tcl
export STAGE_WRAPPER_global_route = flow/nfhd_top/stage.tcl
