# ==============================================================================
# flat_timing.tcl - partition boundary slack with both levels flat
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {text} {
    puts "flat timing: $text"
    exit 2
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc slack_text {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

set report_only [expr {[setting FLAT_REPORT_ONLY 0] eq "1"}]

# ------------------------------------------------------------------------------
# Summary of several runs
# ------------------------------------------------------------------------------

# FLAT_SUMMARY names the data files of the runs. No design is read then.
if {[setting FLAT_SUMMARY ""] ne ""} {
    set runs    {}
    set failed  {}
    set results [dict create]
    set keys    {}
    foreach name $::env(FLAT_SUMMARY) {
        if {![file exists $name]} {
            lappend failed "[file tail $name] is missing"
            continue
        }
        set file [open $name]
        set rows [split [string trim [read $file]] "\n"]
        close $file
        set header [split [lindex $rows 0] "\t"]
        if {[lindex $header 0] ne "run"} {
            stop "$name is not a flat timing data file"
        }
        lassign $header - corner mode parasitics clocks result
        set run "$corner $mode"
        lappend runs $run
        dict set conditions $run "$parasitics, $clocks clocks"
        if {$result ne "pass"} {
            lappend failed "$run: $result ([file rootname [file tail $name]].txt)"
        }
        foreach row [lrange $rows 1 end] {
            lassign [split $row "\t"] instance group direction setup hold
            set key [list $instance $group $direction]
            if {$key ni $keys} {
                lappend keys $key
            }
            dict set results $key $run [list $setup $hold]
        }
    }

    set summary [open [setting FLAT_OUT build/sta]/flat_timing_summary.txt w]
    puts $summary "Flat timing of nfhd_top with four nfhd_part instances"
    puts $summary "Worst slack in ps of the partition-boundary paths, setup / hold\n"
    foreach run $runs {
        puts $summary [format "  %-12s %s" $run [dict get $conditions $run]]
    }
    puts $summary ""
    set line [format "%-9s %-15s %-4s" instance "port group" dir]
    foreach run $runs {
        append line [format "  %17s" $run]
    }
    puts $summary $line
    foreach key $keys {
        set line [format "%-9s %-15s %-4s" {*}$key]
        foreach run $runs {
            if {[dict exists $results $key $run]} {
                lassign [dict get $results $key $run] setup hold
                if {[finite $setup] || [finite $hold]} {
                    append line [format "  %8s /%7s" $setup $hold]
                } else {
                    append line [format "  %17s" $setup]
                }
            } else {
                append line [format "  %17s" "not run"]
            }
        }
        puts $summary $line
    }
    puts $summary ""
    if {[llength $failed]} {
        puts $summary "FAIL"
        foreach item $failed {
            puts $summary "  $item"
        }
    } else {
        puts $summary "PASS: [llength $runs] runs without a finding"
    }
    close $summary
    puts "flat timing summary: [expr {[llength $failed] ? "FAIL" : "PASS"}]"
    foreach item $failed {
        puts "flat timing summary:   $item"
    }
    exit [expr {[llength $failed] && !$report_only}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set top       nfhd_top
set partition nfhd_part
set started   [clock seconds]

set corner [setting FLAT_CORNER SS]
set mode   [setting FLAT_MODE func]
if {$corner ni {SS FF}} {
    stop "FLAT_CORNER is SS or FF"
}
if {$mode ni {func shift}} {
    stop "FLAT_MODE is func or shift"
}

set out [setting FLAT_OUT build/sta]
file mkdir $out
set run_name ${corner}_$mode

set signoff_out   [setting FLAT_SIGNOFF_OUT build/signoff]
set part_netlist  [setting FLAT_PART_NETLIST $signoff_out/$partition/layout/final.v]
set top_netlist   [setting FLAT_TOP_NETLIST $signoff_out/$top/layout/final.v]
set part_spef     [setting FLAT_PART_SPEF $signoff_out/$partition/parasitics/$corner.spef]
set top_spef      [setting FLAT_TOP_SPEF $signoff_out/$top/parasitics/$corner.spef]
set sdc           [setting FLAT_SDC constraints/${top}_$mode.sdc]
set budget_sdc    [setting FLAT_PART_SDC constraints/$partition.sdc]
set parasitics    [setting FLAT_PARASITICS spef]
set clocks        [setting FLAT_CLOCKS propagated]

if {$parasitics ni {spef none}} {
    stop "FLAT_PARASITICS is spef or none"
}
if {$clocks ni {propagated ideal}} {
    stop "FLAT_CLOCKS is propagated or ideal"
}

set inputs [list $part_netlist $top_netlist $sdc $budget_sdc]
if {$parasitics eq "spef"} {
    lappend inputs $part_spef $top_spef
}
foreach name $inputs {
    if {![file exists $name]} {
        stop "$name does not exist"
    }
}

puts "flat timing: $top at $corner in $mode"
if {$parasitics eq "none"} {
    puts "flat timing: no SPEF is read, so every wire is taken as ideal"
}
if {$clocks eq "ideal"} {
    puts "flat timing: clocks are ideal, as before the clock tree"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

sta::set_thread_count [setting FLAT_THREADS 2]
suppress_msg 1212

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# so in shift mode every gated register would go unclocked. A run-time copy of
# each sequential library drops the condition from the clock-to-GCLK arc.
file mkdir $out/liberty
#   family  version  suffix
set families {
    AO      211120   .lib.gz
    INVBUF  220122   .lib.gz
    OA      211120   .lib.gz
    SIMPLE  211120   .lib.gz
    SEQ     220123   .lib
}
foreach vt {LVT RVT SLVT} {
    foreach {family version suffix} $families {
        set library $platform/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${version}${suffix}
        if {$family eq "SEQ"} {
            set file [open $library]
            set text [read $file]
            close $file
            set arcs [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                $text {\1} text]
            if {!$arcs} {
                stop "$library has no conditional ICG clock arc"
            }
            set copy $out/liberty/[file tail $library]
            set file [open $copy.[pid] w]
            puts -nonewline $file $text
            close $file
            file rename -force $copy.[pid] $copy
            set library $copy
        }
        read_liberty $library
    }
}

# SRAM views are typical only and serve both corners
read_liberty $platform/fakeram_256x64.lib
read_liberty $platform/fakeram7_256x256.lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The partition's netlist is read last, so that its module replaces any
# empty one that the top's netlist declares
read_verilog $top_netlist
read_verilog $part_netlist
link_design $top

set instances {}
foreach instance [get_cells -filter "ref_name == $partition" *] {
    if {![get_property $instance is_hierarchical] || ![llength [get_cells -quiet [get_full_name $instance]/*]]} {
        stop "[get_full_name $instance] is not linked to the netlist of $partition"
    }
    lappend instances [get_full_name $instance]
}
set instances [lsort $instances]
if {![llength $instances]} {
    stop "$top holds no instance of $partition"
}

# Physical-only cells (taps) have no Liberty and no pins; any other cell
# without a view is unlinked.
set library_cells [dict create]
foreach cell [get_lib_cells */*] {
    dict set library_cells [get_name $cell] 1
}
set unlinked {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set reference [get_property $instance ref_name]
    if {![dict exists $library_cells $reference] && [llength [get_pins -of_objects $instance]]} {
        lappend unlinked "[get_full_name $instance] ($reference)"
    }
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] instances have no view, first [lindex $unlinked 0]"
}

puts "flat timing: [llength $instances] instances of $partition: [join $instances {, }]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A block's SPEF is read once for each instance, under its path. The reader
# takes the divider from the file's header (| in the sign-off SPEF, / in the
# flow's), so the tool's own divider stays /. Set to |, it no longer matches
# the netlist's escaped names of kept modules (u_align\/net6258), and every
# net named under a module goes unannotated.
set annotation "none"
if {$parasitics eq "spef"} {
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $part_spef
    }
    with_output_to_variable annotation_report {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation_report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation_report -> partial]} {
        stop "the annotation report is not readable"
    }
    set annotation "$unannotated unannotated and $partial partly annotated drivers"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc

# The bank SRAMs lie inside the partition, where the top's SDC does not name
# them. Their typical-only view takes the partition's 10% derate, on delays
# and on checks (late factor for setup, early for hold, both above 1).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# The func constraints make every path into a scan input false, at the
# partitions' scan_in pins, which are hierarchical here; flat, the same paths
# end at the SI pins inside each instance (check_scan_paths holds the proof).
if {$mode eq "func"} {
    set_false_path -to [get_pins -hierarchical -filter "lib_pin_name == SI" *]
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# The groups are those of the partition's budget table, read as written
set file [open $budget_sdc]
set text [read $file]
close $file
set first [string first "set budgets \{" $text]
if {$first < 0} {
    stop "$budget_sdc holds no budget table"
}
set last [string first "\}" $text $first]
while {$last >= 0 && ![info complete [string range $text $first $last]]} {
    set last [string first "\}" $text [expr {$last + 1}]]
}
if {$last < 0} {
    stop "the budget table of $budget_sdc is not closed"
}
set reader [interp create -safe]
set budgets [$reader eval [string range $text $first $last]]
interp delete $reader
if {[llength $budgets] % 4} {
    stop "the budget table of $budget_sdc is not group, direction, share, ports"
}

puts "flat timing: design read in [expr {[clock seconds] - $started}] s"

if {[info exists flat_load_only] && $flat_load_only} {
    return
}

# ------------------------------------------------------------------------------
# Boundary slack
# ------------------------------------------------------------------------------

# Every path through a load on the far side of a partition pin crosses the
# boundary: inside the instance for an input, outside it for an output. The
# worst slack of the group is the worst slack at those loads.
proc far_loads {pin instance} {
    set inside [expr {[get_property $pin direction] eq "input"}]
    set loads {}
    set net [$pin net]
    if {$net eq "NULL"} {
        return $loads
    }
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
        set load [$connected next]
        if {![$load is_leaf] || [get_property $load direction] ne "input"} {
            continue
        }
        if {[string match $instance/* [get_full_name $load]] == $inside} {
            lappend loads $load
        }
    }
    $connected finish
    return $loads
}

# Whether loads reach SI pins alone, through buffers
proc scan_only {loads} {
    foreach load $loads {
        if {[get_property $load lib_pin_name] eq "SI"} {
            continue
        }
        set cell [get_cells -of_objects $load]
        if {![string match BUF* [get_property $cell ref_name]]} {
            return 0
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next {}
        set connected [[$output net] connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
                lappend next $pin
            }
        }
        $connected finish
        if {![llength $next] || ![scan_only $next]} {
            return 0
        }
    }
    return 1
}

# Clock arrival in ps after the edge at a register's clock pin, as the check
# takes it: late for the launch of a setup path and the capture of a hold
# path. A top port is clocked through its I/O delay, which the constraints
# count from the mean arrival at the registers.
proc clock_arrival {clock_pin late} {
    global clocks
    if {$clocks eq "ideal"} {
        return ideal
    }
    set value [get_property $clock_pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![finite $value]} {
        return "no clock"
    }
    return [format %.1f $value]
}

proc launch_arrival {start late} {
    if {![$start is_leaf]} {
        return port
    }
    foreach pin [get_pins -of_objects [$start instance]] {
        if {[get_property $pin is_register_clock]} {
            return [clock_arrival $pin $late]
        }
    }
    return "no clock"
}

# Launch and capture arrival of the worst path through a load. The path is
# read in full before any pin arrival is asked for, because that query can
# free the path (OpenSTA then crashes on it).
proc path_arrivals {load side} {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set path_end [lindex [find_timing_paths -through $load -path_delay $delay] 0]
    if {$path_end eq ""} {
        return {"no path" "no path" 0}
    }
    set late [expr {$side eq "setup"}]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set capture_pin [get_property $path_end endpoint_clock_pin]
    set launch [launch_arrival $start $late]
    if {![$end is_leaf]} {
        set capture port
    } elseif {$capture_pin eq "" || $capture_pin eq "NULL"} {
        set capture "no clock"
    } else {
        set capture [clock_arrival $capture_pin [expr {!$late}]]
    }

    # A scan flop with SE held at 1 takes SI, yet its Liberty keeps a D check
    # without a condition, so such a path stays timed
    set scan_held 0
    if {[$end is_leaf] && [get_property $end lib_pin_name] eq "D"} {
        set select [get_pins -quiet -of_objects [$end instance] -filter "lib_pin_name == SE"]
        set scan_held [expr {[llength $select] == 1 && [sta::pin_sim_logic_value $select] eq "1"}]
    }
    return [list $launch $capture $scan_held]
}

# The source of a constant: back through buffers and inverters to a port
# under case analysis, or to the cell that drives it
proc constant_source {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        set connected [[$pin net] connected_pin_iterator]
        while {[$connected has_next]} {
            set candidate [$connected next]
            if {[$candidate is_top_level_port] && [get_property $candidate direction] eq "input"} {
                set driver $candidate
            } elseif {[$candidate is_leaf] && [get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        $connected finish
        if {$driver eq ""} {
            return "an undriven net"
        }
        set value [sta::pin_sim_logic_value $driver]
        if {[$driver is_top_level_port]} {
            return "case analysis [get_full_name $driver]=$value"
        }
        set cell [get_cells -of_objects $driver]
        set reference [get_property $cell ref_name]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {![regexp {^(BUF|INV|HB)} $reference] || [llength $inputs] != 1} {
            return "[get_full_name $cell] ($reference)=$value"
        }
        set pin [lindex $inputs 0]
    }
    return "a chain of over 64 buffers"
}

set findings {}
set table    {}
set worst    [dict create]

foreach instance $instances {
    foreach {group direction share ports} $budgets {
        set pins [get_pins -quiet [lmap port $ports {string cat $instance/$port}]]
        if {![llength $pins]} {
            stop "$instance has no pin of group $group ($ports)"
        }

        set bits     [llength $pins]
        set timed    0
        set constant 0
        set scan     0
        set untimed  {}
        set sources  {}
        array set slack {setup "" hold ""}
        array set slack_load {setup "" hold ""}
        foreach pin $pins {
            set loads [far_loads $pin $instance]
            set values [lmap load $loads {sta::pin_sim_logic_value $load}]
            if {[llength $loads] && [lsearch -not $values {[01]}] < 0} {
                incr constant
                set source [constant_source [lindex $loads 0]]
                if {$source ni $sources} {
                    lappend sources $source
                }
                continue
            }
            # Scan data into SI alone is false in the func mode
            if {$mode eq "func" && [llength $loads] && [scan_only $loads]} {
                incr scan
                continue
            }
            set pin_timed 0
            foreach load $loads {
                foreach {side property} {setup slack_max hold slack_min} {
                    set value [get_property $load $property]
                    if {![finite $value]} {
                        continue
                    }
                    set pin_timed 1
                    if {$slack($side) eq "" || $value < $slack($side)} {
                        set slack($side) $value
                        set slack_load($side) $load
                    }
                    if {![dict exists $worst $instance $side] || $value < [lindex [dict get $worst $instance $side] 0]} {
                        dict set worst $instance $side [list $value $load $group]
                    }
                }
            }
            if {$pin_timed} {
                incr timed
            } elseif {[llength $loads]} {
                lappend untimed "[get_full_name $pin] (no timed path)"
            } else {
                lappend untimed "[get_full_name $pin] (no load)"
            }
        }

        # Why a group has no slack, for the hand-off table
        set reason ""
        if {$constant == $bits} {
            set state constant
            set reason "[join $sources {, }]"
        } elseif {$scan == $bits} {
            set state false
            set reason "reaches SI pins alone (make check-scan-paths), false path of the func constraints"
        } elseif {!$timed} {
            set state "no path"
            set reason "no timed path crosses the boundary"
            lappend findings "$instance $group: no timed path crosses the boundary"
        } else {
            set state ""
            foreach side {setup hold} {
                if {$slack($side) ne "" && $slack($side) < 0} {
                    lappend findings "$instance $group: $side slack [slack_text $slack($side)] ps"
                }
            }
        }
        set arrivals {}
        set held {}
        foreach side {setup hold} {
            if {$slack_load($side) eq ""} {
                lappend arrivals - -
                continue
            }
            lassign [path_arrivals $slack_load($side) $side] launch capture scan_held
            lappend arrivals $launch $capture
            if {$scan_held} {
                lappend held $side
            }
        }
        set notes {}
        if {$state eq "" && $constant} {
            lappend notes "$constant bits constant ([join $sources {, }])"
        }
        if {$state eq "" && $scan} {
            lappend notes "$scan bits into SI alone, false in func"
        }
        if {[llength $held]} {
            lappend notes "worst [join $held " and "] path ends at D with SE=1"
        }
        if {$state eq ""} {
            set reason [join $notes ", "]
        }
        lappend table [list $instance $group [string map {input in output out} $direction] \
            $bits $timed $slack(setup) $slack(hold) $state $untimed $arrivals $reason]
    }
}

if {$parasitics eq "spef" && $unannotated + $partial > 0} {
    lappend findings "SPEF: $annotation"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set result [expr {[llength $findings] ? "fail, [llength $findings] findings" : "pass"}]

# The hand-off table is made from these files. A row carries the slacks, the
# launch and capture arrivals of the setup and the hold path, and a note.
proc row_note {state reason untimed} {
    set note [expr {$state eq "" ? "" : "$state: $reason"}]
    if {$state eq "" && $reason ne ""} {
        set note $reason
    }
    if {[llength $untimed]} {
        set text "untimed [join [lrange $untimed 0 3] {, }][expr {[llength $untimed] > 4 ? ", ..." : ""}]"
        set note [expr {$note eq "" ? $text : "$note, $text"}]
    }
    return $note
}

set data [open $out/flat_timing_$run_name.data w]
puts $data [join [list run $corner $mode \
    [expr {$parasitics eq "spef" ? "SPEF" : "no SPEF"}] $clocks $result \
    $part_netlist $top_netlist \
    [expr {$parasitics eq "spef" ? $part_spef : "none"}] [expr {$parasitics eq "spef" ? $top_spef : "none"}] \
    $annotation $sdc] "\t"]
foreach row $table {
    lassign $row instance group direction bits timed setup hold state untimed arrivals reason
    set setup [slack_text $setup]
    set hold  [slack_text $hold]
    if {$state ne ""} {
        set setup $state
        set hold  $state
    }
    puts $data [join [list $instance $group $direction $setup $hold $bits $timed {*}$arrivals \
        [row_note $state $reason $untimed]] "\t"]
}
close $data

set report [open $out/flat_timing_$run_name.txt w]
puts $report "Flat timing of $top at $corner in $mode"
puts $report ""
puts $report [format "%-12s %s" "Partition" $part_netlist]
puts $report [format "%-12s %s" "Top" $top_netlist]
if {$parasitics eq "spef"} {
    puts $report [format "%-12s %s, once for each instance" "SPEF" $part_spef]
    puts $report [format "%-12s %s" "" $top_spef]
    puts $report [format "%-12s %s" "Annotation" $annotation]
} else {
    puts $report [format "%-12s %s" "SPEF" "none read, wires ideal"]
}
puts $report [format "%-12s %s" "Constraints" $sdc]
puts $report [format "%-12s %s" "Clocks" [expr {$clocks eq "ideal" ? "ideal, before the clock tree" : "propagated"}]]
puts $report ""
puts $report "Worst slack in ps of the paths through each port group, with the clock arrival in ps"
puts $report "at the launch and capture registers of that path"
puts $report ""
puts $report [format "%-9s %-15s %-4s %5s %6s %9s %8s %8s %9s %8s %8s  %s" \
    instance "port group" dir bits timed setup launch capture hold launch capture note]
foreach row $table {
    lassign $row instance group direction bits timed setup hold state untimed arrivals reason
    puts $report [format "%-9s %-15s %-4s %5d %6d %9s %8s %8s %9s %8s %8s  %s" \
        $instance $group $direction $bits $timed [slack_text $setup] {*}[lrange $arrivals 0 1] \
        [slack_text $hold] {*}[lrange $arrivals 2 3] [row_note $state $reason $untimed]]
}

set paths [open $out/flat_timing_${run_name}_paths.txt w]
puts $report "\nWorst path of each instance"
foreach instance $instances {
    foreach {side delay} {setup max hold min} {
        if {![dict exists $worst $instance $side]} {
            continue
        }
        lassign [dict get $worst $instance $side] value load group
        set path_end [lindex [find_timing_paths -through $load -path_delay $delay] 0]
        if {$path_end eq ""} {
            continue
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        puts $report [format "  %-8s %-5s %9s  %s -> %s" $instance $side [slack_text $value] $start $end]
        sta::redirect_string_begin
        report_checks -through $load -path_delay $delay -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
        set text [sta::redirect_string_end]
        puts $paths "$instance $side, group $group\n$text"
    }
}
close $paths

set memory 0
if {![catch {open /proc/self/status} status]} {
    regexp {VmHWM:\s+(\d+)} [read $status] -> memory
    close $status
}
puts $report ""
puts $report "Run time [expr {[clock seconds] - $started}] s, peak memory [format %.1f [expr {$memory / 1048576.0}]] GB"
puts $report ""
if {[llength $findings]} {
    puts $report "FAIL"
    foreach item $findings {
        puts $report "  $item"
    }
} else {
    puts $report "PASS"
}
close $report

foreach item $findings {
    puts "flat timing:   $item"
}
puts "flat timing: $corner $mode $result, table in $out/flat_timing_$run_name.txt"
exit [expr {[llength $findings] && !$report_only}]
