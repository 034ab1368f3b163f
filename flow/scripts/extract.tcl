# ==============================================================================
# extract.tcl - parasitics of the routed level and its timing
# ==============================================================================

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)

# Figures at each corner
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_OUTPUT)
}
report_stage_figures extract
report_clock_skew
