# ==============================================================================
# global_place.tcl - top global placement, stopped before it diverges
# ==============================================================================

# The top's placement diverged near an overflow of 0.2 in every run so far
# (GPL-0324 and a revert to the snapshot at 0.21 in T1 and T5, GPL-0305 in
# trial T6), while the partitions and SRAMs leave the strip at 44% use. It
# stops at GPL_OVERFLOW instead, and detailed placement legalizes from there.
rename global_placement global_placement_shared
proc global_placement {args} {
  global_placement_shared -overflow $::env(GPL_OVERFLOW) {*}$args
}

source flow/scripts/global_place.tcl
