# ==============================================================================
# abstract.tcl - abstract LEF, timing view and netlist of the block
# ==============================================================================

# Driving cells
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from the constraints without their driving cells. The
# constraints are read once, with the tree marked as built.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# One corner a session
# With several corners loaded, the fast view takes the slow clock-to-output.
if {[llength $corners] != 1} {
  error "abstract: one corner a session, not $corners"
}
set corner $corners

# Extracted parasitics of the routed block
read_spef $::env(STAGE_SPEF)

write_timing_model -library_name ${design}_${corner} -cell_name $design \
  $flow_dir/${design}_${corner}.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/${design}.lef
  write_verilog $flow_dir/${design}.v
}
