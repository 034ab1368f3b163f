# ==============================================================================
# nfhd_part_shift.sdc - partition constraints, scan shift mode
# ==============================================================================

set sdc_mode shift

# Scan shift holds scan_en high, so every flop takes its scan input and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] nfhd_part.sdc]
