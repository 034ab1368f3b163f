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

# ------------------------------------------------------------------------------
# Scan data
# ------------------------------------------------------------------------------

# With scan_en at 0 every SDFH flop, at the top and inside the partitions, has
# SE low and takes D alone, so no value on a scan chain reaches a register and
# every path into a scan input is false in this mode. Case analysis leaves
# these paths timed, because the flop's Liberty holds a setup and hold check
# on SI without a condition, and the partition's view one on scan_in.
# check_scan_paths proves on the final netlists of both levels that scan_en
# reaches every SE pin through buffers and inverters of even parity, and that
# each partition's scan_in reaches nothing but SI pins.

# scan_in of each partition, an endpoint of its view
set_false_path -to [get_pins u_part*/scan_in[*]]

# The synthesized netlist has no scan flops yet
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
    # SI of the top's own chains
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
}
