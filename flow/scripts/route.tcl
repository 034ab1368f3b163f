# ==============================================================================
# route.tcl - detailed routing
# ==============================================================================

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

route_detailed route
report_design_area

write_db $::env(STAGE_OUTPUT)
