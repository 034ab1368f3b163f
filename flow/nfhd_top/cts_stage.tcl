# ==============================================================================
# cts_stage.tcl - top tree stage: hold repair with a larger buffer budget
# ==============================================================================

# The slot beats of the alignment buffers follow their partition's output pins
# over about 120 um, and their gated trees reach up to 130 ps of spread (port
# 1, slots 2 and 3). With the SRAM pairs back to back, hold repair found 19,349
# failing endpoints (-151 ps, most on the slot beats' SI and D pins) and
# stopped at the default budget of 20% of the instances (RSZ-0060 after 11,236
# buffers). Hold calls here take HOLD_MAX_BUFFER_PERCENT instead.
rename repair_timing repair_timing_budget
proc repair_timing {args} {
  if {"-hold" in $args} {
    repair_timing_budget {*}$args -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  } else {
    repair_timing_budget {*}$args
  }
}

source flow/nfhd_top/stage.tcl
