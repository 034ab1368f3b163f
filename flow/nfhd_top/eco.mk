# ==============================================================================
# eco.mk - nfhd_top settings of the ECO on the routed top
# ==============================================================================

# The top's ECO stage swaps threshold voltages alone and changes no wire
# (flow/nfhd_top/eco_vt.tcl). The stage with new cells and detailed routing
# (flow/scripts/eco.tcl, with the wrapper flow/nfhd_top/eco_stage.tcl, as
# committed at f4723a6) did not converge on the routed top: trials TE2 to TE5.
export STAGE_WRAPPER_eco     = flow/nfhd_top/eco_vt.tcl

# Setup margin in ps of the swaps. The routed top (TR19b, sign-off TS4) read
# -37.0 ps of setup in the func mode on 15 endpoints of port 1's alignment
# buffer.
export ECO_SETUP_MARGIN      = 5
