# ==============================================================================
# config.mk - nfhd_top settings for synthesis and layout
# ==============================================================================

export DESIGN_NAME            = nfhd_top
export PLATFORM               = asap7
export RTL_DIR               ?= rtl
export VERILOG_FILES          = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_DIR               ?= constraints
export SDC_FILE               = $(SDC_DIR)/nfhd_top.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The partition is hardened once and enters as a black box
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES       = nfhd_part
export SRAM_NAMES             = fakeram7_256x256
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
# Synthesis reads the partition's RTL, banks included, before it makes the
# partition a black box
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Views of the routed partition, from floorplan to sign-off
export BLOCK_VIEWS            = build/flow/nfhd_part/nfhd_part

# Two partition rows with a 120 um strip between them, two columns 10 um apart.
# With a strip of 101.52 um the 84 um SRAMs left 8.8 um above and below them,
# and the beats that cross port 2's and port 1's fences to the aligner met
# those fences' own SRAM pins and slot registers on M2 to M5: detailed routing
# of TR17 left 80% of its markers in port 2's fence (DR17), and the first
# global routes of tree TC21 did not converge in 45 and 64 overflow
# iterations (TR18, TR18c).
export STRIP_HEIGHT           = 120.0
export COLUMN_CHANNEL         = 10.0
# Alignment SRAM pairs back to back, pins facing out, centred between the
# FIFO fences and the column's east edge (srams.tcl): the gap between the two
# SRAMs of a pair, their two halos, and the band along the die's east edge
# kept for the equalizer port buffers and output registers
export EQ_BAND                = 6.0
export RAM_CHANNEL            = 2.16
export FIFO_BAND              = 24.0
export CORE_MARGIN            = 0.0
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PIN_LAYER              = M4
export SUPPLY_PIN_LAYER       = M9
export MACRO_HALO_X           = 1.08
# Band without cells between a port fence and its SRAM's pin edge (srams.tcl)
export RAM_PIN_BAND           = 3.0
export MACRO_HALO_Y           = 1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 0
# Global placement stops at this overflow, short of its divergence near 0.2
export GPL_OVERFLOW           = 0.25
export SETUP_SLACK_MARGIN     = 0
