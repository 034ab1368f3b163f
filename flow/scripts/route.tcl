# ==============================================================================
# route.tcl - detailed routing
# ==============================================================================

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc $flow_dir/logs/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

if {![design_is_routed]} {
  error "route: nets left unrouted"
}
report_design_area

write_db $::env(STAGE_OUTPUT)
