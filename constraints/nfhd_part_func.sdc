# ==============================================================================
# nfhd_part_func.sdc - partition constraints, functional mode
# ==============================================================================

set sdc_mode func

# Mission mode holds scan_en low, so every scan mux passes functional data and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] nfhd_part.sdc]
