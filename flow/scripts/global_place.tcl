# ==============================================================================
# global_place.tcl - timing-driven global placement
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

# Timing-driven mode where the level allows it: at the top its rebuffering
# stopped with RSZ-2008 (wire step options empty), so the top places by
# wire length and place.tcl repairs it.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]

# Net weights follow the func mode, which holds scan_en low
set_case_analysis 0 [get_ports scan_en]

global_placement \
  -density       $::env(PLACE_DENSITY) \
  {*}$timing_driven \
  -routability_driven \
  -pad_left      1 \
  -pad_right     1

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supplies of the buffers that timing-driven placement adds
global_connect

write_db $::env(STAGE_OUTPUT)
