# ==============================================================================
# place.tcl - port buffers, electrical and setup repair, legal placement
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# Electrical repair
repair_design -slew_margin 10 -cap_margin 10

# Legal placement
detailed_placement
estimate_parasitics -placement

# Setup repair at the slow corner, in the func mode
# The flow's constraints leave scan_en free, so that the enable tree above is
# built and hold repair after the tree sees the shift paths. Setup is repaired
# as the func mode holds it, low.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement

# Fences
# Once the cells are legal the fences go: check_placement stops on them with a
# vector range error, and later stages move cells only to legalize them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

# Supplies of the repair buffers
global_connect

write_db $::env(STAGE_OUTPUT)

# Figures
# Setup at the slow corner in the func mode, then with scan_en free, and the
# share of each threshold voltage among logic cells.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $flow_dir/logs/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "place: func mode, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1

unset_case_analysis [get_ports scan_en]
puts "place: flow constraints, scan_en free, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1

set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
dict for {vt count} $counts {
  puts [format "place: %-2s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts "place: $cells logic cells, [format %.1f [expr {100 * [rsz::utilization]}]]% utilization"
