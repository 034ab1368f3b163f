# ==============================================================================
# config.mk - nfhd_part settings for synthesis and layout
# ==============================================================================

export DESIGN_NAME            = nfhd_part
export PLATFORM               = asap7
export RTL_DIR               ?= rtl
export VERILOG_FILES          = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_DIR               ?= constraints
export SDC_FILE               = $(SDC_DIR)/nfhd_part.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SRAM_NAMES             = fakeram_256x64
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the first synthesis with 24 scoreboard entries: 4,138 um2 of
# cells and 5,618 um2 of banks over 0.53, at 5:3, on the 1.728 x 2.16 um grid
# of the floorplan
export CORE_WIDTH             = 175.824
export CORE_HEIGHT            = 104.76
export CORE_MARGIN            = 1.08
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export PIN_LAYER              = M5
export SUPPLY_PIN_LAYER       = M7
export BANK_CHANNEL_MIN       = 6.0
export MACRO_HALO_X           = 1.08
export MACRO_HALO_Y           = 1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
# Extraction read the scoreboard's header match 10 ps worse than global
# routing and 30.8 ps short at sign-off
export SETUP_SLACK_MARGIN     = 20
