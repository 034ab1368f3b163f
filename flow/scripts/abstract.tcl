# ==============================================================================
# abstract.tcl - abstract LEF and timing view of the block
# ==============================================================================

# Driving cells
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from the constraints without their driving cells.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# One corner a session
# With several corners loaded, the fast view takes the slow clock-to-output.
if {[llength $corners] != 1} {
  error "abstract: one corner a session, not $corners"
}
set corner $corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_${corner} -cell_name $design \
  $flow_dir/${design}_${corner}.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/${design}.lef
}
