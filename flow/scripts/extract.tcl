# ==============================================================================
# extract.tcl - parasitics of the routed level and its timing
# ==============================================================================

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)

# Figures at each corner
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_OUTPUT)
}
puts "extract: hold, flow constraints, corners $corners"
report_worst_slack -min -digits 1
report_tns -min -digits 1
set_case_analysis 0 [get_ports scan_en]
puts "extract: setup, func mode, corners $corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $flow_dir/logs/extract_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
