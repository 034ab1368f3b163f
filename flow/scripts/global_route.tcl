# ==============================================================================
# global_route.tcl - global routing and repair on its parasitics
# ==============================================================================

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Routes
pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $flow_dir/logs/congestion.rpt \
  -verbose

# Clock buffers kept
# With KEEP_CLOCK_BUFFERS set, repair leaves the tree's buffers and delay
# chains as the tree stage aligned them.
set kept {}
if {[info exists ::env(KEEP_CLOCK_BUFFERS)] && $::env(KEEP_CLOCK_BUFFERS)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkdly|clkload|delaybuf)} [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
}

# Repair on global-route parasitics
# Setup in the func mode, hold with scan_en free, as after the tree.
estimate_parasitics -global_routing
# A level may ask for a wider slew margin in percent: detailed routing of the
# top's long strip nets adds more than the estimate holds.
set slew_margin 10
if {[info exists ::env(REPAIR_SLEW_MARGIN)]} {
  set slew_margin $::env(REPAIR_SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# global_connect skips an instance marked do-not-touch
foreach inst $kept {
  $inst setDoNotTouch 0
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/logs/congestion_repair.rpt
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)

# Figures
estimate_parasitics -global_routing
report_stage_figures global_route
report_design_area
