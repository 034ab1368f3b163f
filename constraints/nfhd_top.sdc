# ==============================================================================
# nfhd_top.sdc - top constraints for the flow and each mode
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
    set clk_period     10000.0
    set mac_clk_period 10000.0
} else {
    set clk_period     889.0
    set mac_clk_period 2560.0
}
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name mac_clk -period $mac_clk_period [get_ports mac_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Before the tree the clocks stay ideal. The flow sets ::clock_tree_built and
# reads this file again after clock tree synthesis, as sign-off does.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test strap
# ------------------------------------------------------------------------------

# The flow holds test_mode low, where the reset synchronizers are in use. Only
# the reset bypass follows it, and the shift mode times that path.
if {$sdc_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The alignment SRAMs have a typical view only, so they carry twice the derate,
# on their delays and on their setup and hold checks. OpenSTA scales a check
# by the late factor for setup and by the early one for hold, so both check
# factors are above 1 and both requirements grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Delays in ps outside the die, counted from the mean clock arrival at the
# registers. MAC and equalizer figures are the specification's.
source /opt/signoff/sdc.tcl
set outside(clk)     [at_mean_arrival clk]
set outside(mac_clk) [at_mean_arrival mac_clk]

# Status ports are registered on both sides, so they take half the period each
# side, as at the partition boundary. scan_en feeds the partitions' own scan_en
# pins, which assume half the period, so the top's tree gets a quarter of it.
#   group          direction  clock    max (ps)                     ports
set budgets [list \
    mac_stream     input      mac_clk  1000.0                       {rx*_valid rx*_data[*] rx*_keep[*] rx*_last rx*_error} \
    mac_ready      output     mac_clk  1000.0                       {rx*_ready} \
    eq_beat        output     clk      400.0                        {eq_valid eq_data[*] eq_port[*] eq_subcarrier[*] eq_symbol[*] eq_missing[*]} \
    eq_ready       input      clk      480.0                        {eq_ready} \
    status_select  input      clk      [expr {0.50 * $clk_period}]  {stat_port[*] stat_sel[*]} \
    status_count   output     clk      [expr {0.50 * $clk_period}]  {stat_count[*]} \
    scan_enable    input      clk      [expr {0.25 * $clk_period}]  {scan_en} \
]

# Scan chains 0 to 18 shift in clk and chain 19 in mac_clk. The tester's 4.0 ns
# holds in shift; in the other modes the scan ports take half the period.
if {$sdc_mode eq "shift"} {
    set scan_clk     4000.0
    set scan_mac_clk 4000.0
} else {
    set scan_clk     [expr {0.50 * $clk_period}]
    set scan_mac_clk [expr {0.50 * $mac_clk_period}]
}
for {set chain 0} {$chain < 20} {incr chain} {
    set clock [expr {$chain == 19 ? "mac_clk" : "clk"}]
    set delay [expr {$chain == 19 ? $scan_mac_clk : $scan_clk}]
    lappend budgets scan_chain input  $clock $delay "scan_in\[$chain\]"
    lappend budgets scan_chain output $clock $delay "scan_out\[$chain\]"
}

# Hold is met inside alone: -min 0 lets the outside register change at the
# clock edge.
foreach {group direction clock delay ports} $budgets {
    set_${direction}_delay {*}$outside($clock) -max $delay [get_ports $ports]
    set_${direction}_delay {*}$outside($clock) -min 0.0 [get_ports $ports]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and mac_rst_n are asynchronous at the pins and reach only the first
# stage of their synchronizers, or the bypass under test_mode. Each is bounded
# by its own clock's period to keep the pin's wire short; hold has no meaning on
# an asynchronous input.
set_max_delay 889.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2560.0 -ignore_clock_latency -from [get_ports mac_rst_n]
set_false_path -hold -from [get_ports mac_rst_n]

# ------------------------------------------------------------------------------
# MAC FIFO crossings
# ------------------------------------------------------------------------------

# mac_clk and clk are asynchronous. Their paths end on synchronizer first
# stages (Gray pointers, req and ack) or on the read register behind them (FIFO
# words). The shorter period bounds them, so that the bits of a Gray pointer
# arrive within one cycle of each other and a word settles before its pointer is
# seen. Hold between the two clocks has no meaning.
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks clk]
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mac_clk]

# ------------------------------------------------------------------------------
# Scan data in the flow
# ------------------------------------------------------------------------------

# The func mode holds the scan data paths false (check-scan-paths proves them
# unused with scan_en low) and the shift mode times them at its own period.
# The flow repairs setup at the func period with scan_en free, so it takes
# them false for setup only and still repairs their hold. Trial TC5 spent its
# setup repair on u_part1/scan_in[0] (-195 ps) otherwise.
if {$sdc_mode eq "flow"} {
    set_false_path -setup -to [get_pins -quiet u_part*/scan_in[*]]
    set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
    if {[llength $scan_flops] > 0} {
        set_false_path -setup -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
    }
}
