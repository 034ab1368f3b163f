# ==============================================================================
# nfhd_top_func.sdc - top constraints, functional mode
# ==============================================================================

set sdc_mode func

# Mission mode holds scan_en low, so every scan mux passes functional data and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Mission mode holds test_mode low, so each reset reaches the logic through its
# synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] nfhd_top.sdc]
