# ==============================================================================
# stage.tcl - top settings around the shared stage scripts
# ==============================================================================

# Global placement
# The top's placement diverged near an overflow of 0.2 in every run so far
# (GPL-0324 and a revert to the snapshot at 0.21 in T1 and T5, GPL-0305 in
# trial T6), while the partitions and SRAMs leave the strip at 44% use. It
# stops at GPL_OVERFLOW instead, and detailed placement legalizes from there.
rename global_placement global_placement_shared
proc global_placement {args} {
  global_placement_shared -overflow $::env(GPL_OVERFLOW) {*}$args
}

# Hold repair
# A first call that starts with the scan_en tree failing stops once that tree
# is buffered: trial TC5 ended it with 10 buffers at -101 ps and -18.5 ns. A
# second call from there reached the margin (+15 ps, no failing endpoint).
rename repair_timing repair_timing_shared
proc repair_timing {args} {
  repair_timing_shared {*}$args
  if {"-hold" in $args} {
    repair_timing_shared {*}$args
  }
}

source $::env(STAGE_SCRIPT)

# Macro placement
# The alignment SRAMs are placed again, back to back (srams.tcl)
if {[file tail $::env(STAGE_SCRIPT)] eq "macros.tcl"} {
  source flow/nfhd_top/srams.tcl
}
