# ==============================================================================
# grt_stage.tcl - top global routing stage: setup margin of the repair
# ==============================================================================

# Setup margin
# The top's setup repair on global-route parasitics aims GRT_SETUP_MARGIN ps
# above zero instead of SETUP_SLACK_MARGIN. Run TR8 lost 11.8 ps of setup from
# its global route (-29.6 ps) to extraction (-41.4 ps), and the top has no ECO
# stage in its chain (trial TE1).
rename repair_timing repair_timing_grt
proc repair_timing {args} {
  if {"-setup" in $args} {
    set at [lsearch -exact $args -setup_margin]
    if {$at >= 0} {
      set args [lreplace $args [expr {$at + 1}] [expr {$at + 1}] $::env(GRT_SETUP_MARGIN)]
    }
  }
  repair_timing_grt {*}$args
}

# Routes again after repair
# The incremental route of the nets that repair and legalization changed ran
# for over 75 minutes in its maze routing without ending in run TR9, where the
# whole top routes in 3 minutes; in TR6 and TR7 it also moved the figures far
# from repair's (OW-24). The top therefore routes every net again in place of
# the incremental route, with the stage's own settings.
# In TR9b that second route printed EST-0026 (missing route to pin) from its
# third overflow iteration on and was still in its 19th when stopped, where
# the stage's first route took 7.5 minutes with its 20: the repair had left
# the parasitics on global-route estimates, which the routes under way
# invalidate. The second route therefore runs with the parasitics on
# placement estimates, as the first one does, and without critical-net
# ordering; the stage's figures after it read the new routes again.
rename global_route global_route_grt
proc global_route {args} {
  if {"-start_incremental" in $args} {
    return
  }
  if {"-end_incremental" in $args} {
    set at [lsearch -exact $args -congestion_report_file]
    estimate_parasitics -placement
    global_route_grt -congestion_iterations 100 -critical_nets_percentage 0 -verbose \
      -congestion_report_file [lindex $args [expr {$at + 1}]]
    return
  }
  global_route_grt {*}$args
}

source flow/nfhd_top/stage.tcl
