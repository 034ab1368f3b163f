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

source flow/nfhd_top/stage.tcl
