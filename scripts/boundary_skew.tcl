# ==============================================================================
# boundary_skew.tcl - clock arrival at partition boundary registers
# ==============================================================================

# Design, parasitics, constraints and port groups as for flat timing
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# ------------------------------------------------------------------------------
# Registers and their clock arrival
# ------------------------------------------------------------------------------

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

# The arrival of the rising edge, midway between early and late, as the port
# budgets count it. An ideal clock arrives at its ideal latency, which the
# SDCs leave at 0, although OpenSTA's pin property gives the propagated one.
proc arrival {clock_pin} {
    global clocks
    set early [get_property $clock_pin arrival_min_rise]
    set late  [get_property $clock_pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
        return ""
    }
    if {$clocks eq "ideal"} {
        return 0.0
    }
    return [expr {($early + $late) / 2.0}]
}

# A start or end point of a boundary path, as the clock pin of its register
proc register_of {pin} {
    global clock_pins
    if {![$pin is_leaf]} {
        return ""
    }
    set name [get_full_name [$pin instance]]
    if {![dict exists $clock_pins $name]} {
        return ""
    }
    return [dict get $clock_pins $name]
}

proc range_text {values} {
    if {![llength $values]} {
        return [format "%8s %8s %7s" - - -]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%8.1f %8.1f %7.1f" $low $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------------------
# Arrivals on each boundary path
# ------------------------------------------------------------------------------

set rows     {}
set found    0
set overall  [dict create]

foreach instance $instances {
    foreach {group direction share ports} $budgets {
        set pins [get_pins -quiet [lmap port $ports {string cat $instance/$port}]]
        set top_arrivals  [dict create]
        set part_arrivals [dict create]
        set skews {}
        foreach pin $pins {
            set launches {}
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                set register [register_of $start]
                if {$register ne ""} {
                    lappend launches $register
                }
            }
            set captures {}
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                set register [register_of $end]
                if {$register ne "" && $register ni $captures} {
                    lappend captures $register
                }
            }

            foreach register [concat $launches $captures] {
                set time [arrival $register]
                if {$time eq ""} {
                    continue
                }
                set name [get_full_name $register]
                if {[string match $instance/* $name]} {
                    dict set part_arrivals $name $time
                } else {
                    dict set top_arrivals $name $time
                }
            }
            foreach launch $launches {
                foreach capture $captures {
                    set launch_time  [arrival $launch]
                    set capture_time [arrival $capture]
                    if {$launch_time ne "" && $capture_time ne ""} {
                        lappend skews [expr {$capture_time - $launch_time}]
                    }
                }
            }
        }

        set top_times  [dict values $top_arrivals]
        set part_times [dict values $part_arrivals]
        incr found [llength $skews]
        dict lappend overall $instance,top {*}$top_times
        dict lappend overall $instance,part {*}$part_times
        set skew_text [format "%8s %8s" - -]
        if {[llength $skews]} {
            set skew_text [format "%8.1f %8.1f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
        }
        lappend rows [format "%-9s %-15s %-4s %5d %s %5d %s  %s" \
            $instance $group [string map {input in output out} $direction] \
            [llength $top_times] [range_text $top_times] \
            [llength $part_times] [range_text $part_times] $skew_text]
    }
}

if {!$found} {
    stop "no boundary path joins two clocked registers"
}

# Limit on each instance's difference
# The partition's port budgets count from its mean clock arrival and the top's
# from its own, so the two may differ by the port registers' window of 5% of
# the period at most. The period comes in the libraries' unit (ps in ASAP7).
set period [get_property [get_clocks clk] period]
if {$period < 100.0} {
    set period [expr {$period * 1000.0}]
}
set limit [expr {0.05 * $period}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc mean {values} {
    if {![llength $values]} {
        return "-"
    }
    return [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

set report [open $out/boundary_skew_$run_name.txt w]
puts $report "Clock arrival at the partition boundary registers of $top at $corner in $mode"
puts $report ""
puts $report [format "%-12s %s" "Partition" $part_netlist]
puts $report [format "%-12s %s" "Top" $top_netlist]
puts $report [format "%-12s %s" "SPEF" [expr {$parasitics eq "spef" ? "$part_spef, $top_spef" : "none read, wires ideal"}]]
puts $report [format "%-12s %s" "Constraints" $sdc]
if {$clocks eq "ideal"} {
    puts $report [format "%-12s %s" "Clocks" "ideal: before the clock tree every arrival is the ideal latency, so the skews below are not measured"]
} else {
    puts $report [format "%-12s %s" "Clocks" "propagated"]
}
puts $report ""
puts $report "Rising-edge arrival in ps at the clock pin, midway between early and late. Skew is"
puts $report "the capturing register's arrival less the launching register's, over every pair of"
puts $report "registers joined through a pin of the group."
puts $report ""
puts $report [format "%-30s  %-29s  %-29s  %s" "" "top registers" "partition registers" "skew"]
puts $report [format "%-9s %-15s %-4s %5s %8s %8s %7s %5s %8s %8s %7s  %8s %8s" \
    instance "port group" dir regs min max spread regs min max spread min max]
foreach row $rows {
    puts $report $row
}
puts $report ""
puts $report "Mean arrival at the boundary registers of each instance"
puts $report ""
puts $report [format "%-9s %10s %10s %10s" instance top partition difference]
set apart {}
foreach instance $instances {
    set top_mean  [mean [dict get $overall $instance,top]]
    set part_mean [mean [dict get $overall $instance,part]]
    set difference -
    if {$top_mean ne "-" && $part_mean ne "-"} {
        set difference [format %.1f [expr {$part_mean - $top_mean}]]
        if {abs($difference) > $limit} {
            lappend apart "$instance $difference ps"
        }
    } else {
        lappend apart "$instance has no clocked boundary register on one side"
    }
    puts $report [format "%-9s %10s %10s %10s" $instance $top_mean $part_mean $difference]
}
puts $report ""
puts $report [format "Limit %.2f ps, 5%% of the %.1f ps period of clk, on each instance's difference" $limit $period]
if {[llength $apart]} {
    puts $report "FAIL: [join $apart {, }]"
} else {
    puts $report "PASS"
}

set memory 0
if {![catch {open /proc/self/status} status]} {
    regexp {VmHWM:\s+(\d+)} [read $status] -> memory
    close $status
}
puts $report ""
puts $report "Run time [expr {[clock seconds] - $started}] s, peak memory [format %.1f [expr {$memory / 1048576.0}]] GB"
close $report

puts "boundary skew: $corner $mode, [expr {$clocks eq "ideal" ? "ideal clocks, " : ""}]table in $out/boundary_skew_$run_name.txt"
if {[llength $apart] && $clocks ne "ideal"} {
    puts "boundary skew: [join $apart {, }] against [format %.2f $limit] ps"
    exit 1
}
exit 0
