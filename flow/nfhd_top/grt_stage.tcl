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
# stage's first route takes 7.5 to 9.5 minutes; in TR6 and TR7 it also moved
# the figures far from repair's (OW-24). TR9b routed every net again instead,
# and printed EST-0026 (missing route to pin) from its third overflow
# iteration on; it was still in its 19th when stopped. The repair had left the
# parasitics on global-route estimates, which the routes under way invalidate.
# In TR10a, with placement estimates and no critical-net ordering, the full
# route printed no EST-0026 but needed over 52 overflow iterations, a minute
# each and slowing, where the first route needs 20 (stopped).
# GRT_REROUTE chooses the route after repair, both on placement estimates:
#   incremental  the changed nets only, as the stock flow does
#   full         every net, with GRT_REROUTE_ITERATIONS overflow iterations,
#                leaving what overflow remains to detailed routing
rename global_route global_route_grt
proc global_route {args} {
  if {"-start_incremental" in $args} {
    if {$::env(GRT_REROUTE) eq "incremental"} {
      estimate_parasitics -placement
      global_route_grt {*}$args
    }
    return
  }
  if {"-end_incremental" in $args} {
    if {$::env(GRT_REROUTE) eq "incremental"} {
      global_route_grt {*}$args
      return
    }
    set at [lsearch -exact $args -congestion_report_file]
    estimate_parasitics -placement
    global_route_grt -congestion_iterations $::env(GRT_REROUTE_ITERATIONS) \
      -critical_nets_percentage 0 -allow_congestion -verbose \
      -congestion_report_file [lindex $args [expr {$at + 1}]]
    return
  }
  global_route_grt {*}$args
}

source flow/nfhd_top/stage.tcl
