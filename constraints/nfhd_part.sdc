# ==============================================================================
# nfhd_part.sdc - partition constraints for the flow and each mode
# ==============================================================================

# The mode files set sdc_mode and case analysis, then read this file. Read alone,
# it is the flow's: functional clocks with scan_en free, so that the scan paths
# get hold repair.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Periods in ps
if {$sdc_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 889.0
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Before the tree the clocks stay ideal. The flow sets ::clock_tree_built and
# reads this file again after clock tree synthesis, as sign-off does.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank SRAMs have a typical view only, so they carry twice the derate,
# on their delays and on their setup and hold checks. OpenSTA scales a check
# by the late factor for setup and by the early one for hold, so both check
# factors are above 1 and both requirements grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every port is registered next to its pin on both sides of the boundary, so
# each side starts with half the period. A share is the part of the period
# spent outside the partition, counted from the mean clock arrival at the
# registers. The figures change only by the rebudget that the budget history
# records.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold is left to each side alone: -min 0 lets the other side's register
# change at the clock edge.
#   group           direction  share  ports
set budgets {
    stream_data     input      0.50   {in_valid in_data[*] in_keep[*] in_last in_error}
    stream_ready    output     0.50   {in_ready}
    beat_data       output     0.50   {out_valid out_data[*] out_subcarrier[*] out_symbol[*] out_missing[*] out_last}
    beat_ready      input      0.50   {out_ready}
    settings        output     0.50   {cfg_valid cfg_addr[*] cfg_data[*]}
    status_select   input      0.70   {stat_sel[*]}
    status_count    output     0.50   {stat_count[*]}
    reset           input      0.65   {rst_n}
    scan_enable     input      0.50   {scan_en}
    scan_data_in    input      0.50   {scan_in[*]}
    scan_data_out   output     0.50   {scan_out[*]}
}

foreach {group direction share ports} $budgets {
    set_${direction}_delay {*}$outside -max [expr {$share * $clk_period}] [get_ports $ports]
    set_${direction}_delay {*}$outside -min 0.0 [get_ports $ports]
}
