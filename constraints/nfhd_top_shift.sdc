# ==============================================================================
# nfhd_top_shift.sdc - top constraints, scan shift mode
# ==============================================================================

set sdc_mode shift

# Scan shift holds scan_en high, so every flop takes its scan input and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Scan test holds test_mode high, so the tester drives each reset directly
# through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] nfhd_top.sdc]
