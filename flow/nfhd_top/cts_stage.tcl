# ==============================================================================
# cts_stage.tcl - top tree stage: slot tree clusters and hold buffer budget
# ==============================================================================

# Slot trees
# The slot beats of the alignment buffers follow their partition's output pins
# over about 120 um. With the builder's default leaf clusters (20 sinks within
# 50 um) some slot trees got two levels, one buffer driving 13 leaves over long
# wires, and spread by up to 133 ps (OW-23); hold repair then needed 11,200
# buffers (run TC9). Clusters of 10 sinks within 25 um gave a worst slot spread
# of 85 ps against 111 ps on the same placement, and 5,931 hold buffers (TC10).
rename clock_tree_synthesis clock_tree_synthesis_stage
proc clock_tree_synthesis {args} {
  clock_tree_synthesis_stage {*}$args -sink_clustering_max_diameter 25 -sink_clustering_size 10
}

# Hold buffer budget
# Hold calls take HOLD_MAX_BUFFER_PERCENT of the instances instead of the
# default 20%, which run TC8 reached (RSZ-0060 after 11,236 buffers).
rename repair_timing repair_timing_budget
proc repair_timing {args} {
  if {"-hold" in $args} {
    repair_timing_budget {*}$args -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  } else {
    repair_timing_budget {*}$args
  }
}

source flow/nfhd_top/stage.tcl
