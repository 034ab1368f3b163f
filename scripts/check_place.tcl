# ==============================================================================
# check_place.tcl - constraint, macro and supply checks on a placed block
# ==============================================================================

# Environment: PLACE_ODB, PLACE_SDC, and optionally LIB_FILES. Without
# LIB_FILES, the slow-corner Liberty of every cell flavour and macro in the
# database is read from the platform.

source [file join [file dirname [info script]] check_report.tcl]

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------

foreach name {PLACE_ODB PLACE_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_place: $name must name an existing file"
        exit 2
    }
}

read_db $::env(PLACE_ODB)
set block [ord::get_db_block]

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info exists ::env(LIB_FILES)] && [string trim $::env(LIB_FILES)] ne ""} {
    set libraries $::env(LIB_FILES)
} else {
    set flavours {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macros [$master getName] 1
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
            dict set flavours [dict get {R RVT L LVT SL SLVT} $suffix] 1
        }
    }
    set libraries {}
    foreach flavour [dict keys $flavours] {
        lappend libraries {*}[glob $platform/asap7sc7p5t_*_${flavour}_SS_*.lib*]
    }
    foreach macro [dict keys $macros] {
        lappend libraries $platform/$macro.lib
    }
}
foreach library $libraries {
    read_liberty $library
}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Every object query of the SDC is recorded while it is read. One that returns
# nothing, or a pattern that the timer reports as not found, is a constraint
# that matches nothing.
set empty_queries {}

proc record_query {real args} {
    set found [uplevel 1 [list $real {*}$args]]
    if {[llength $found] == 0} {
        lappend ::empty_queries "[namespace tail $real] [lindex $args end] finds nothing"
    }
    return $found
}

proc record_warning {real number text args} {
    if {[regexp {not found} $text]} {
        lappend ::empty_queries $text
    }
    uplevel 1 [list $real $number $text {*}$args]
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    set origin [namespace origin $command]
    rename $origin ${origin}_unrecorded
    interp alias {} $origin {} record_query ${origin}_unrecorded
}
rename ::sta::sta_warn ::sta::sta_warn_unrecorded
interp alias {} ::sta::sta_warn {} record_warning ::sta::sta_warn_unrecorded

if {[catch {read_sdc $::env(PLACE_SDC)} message]} {
    fail constraints "the SDC stops: $message"
}
foreach query [lsort -unique $empty_queries] {
    fail constraints $query
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# check_setup also lists endpoints and inputs that only a set_max_delay from an
# unclocked input reaches, so each one listed is tried for a path with a limit.
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
}

set section ""
set found [dict create endpoint {} clock {} input {} output {}]
foreach line [split $report "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set section endpoint
    } elseif {[regexp {unclocked register} $line]} {
        set section clock
    } elseif {[regexp {missing set_input_delay} $line]} {
        set section input
    } elseif {[regexp {missing set_output_delay} $line]} {
        set section output
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
        dict lappend found $section $name
    } else {
        set section ""
    }
}

proc bounded {name side} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [sta::find_port $name]
    }
    foreach path [sta::find_timing_paths $side $pin -path_delay max] {
        if {![$path is_unconstrained] && [$path slack] < 1e20} {
            return 1
        }
    }
    return 0
}

set loose {}
foreach name [dict get $found endpoint] {
    if {![bounded $name -to]} {
        lappend loose $name
    }
}
foreach name [dict get $found output] {
    if {![bounded $name -to] && $name ni $loose} {
        lappend loose $name
    }
}
set free {}
foreach name [dict get $found input] {
    if {![bounded $name -from]} {
        lappend free $name
    }
}
if {[llength $loose]} {
    fail endpoints "[llength $loose] unconstrained endpoints: [listed $loose]"
}
if {[llength $free]} {
    fail endpoints "[llength $free] inputs have no delay and no bound, so the registers they reach are unconstrained: [listed $free]"
}
if {[llength [dict get $found clock]]} {
    fail endpoints "[llength [dict get $found clock]] register clock pins take no clock: [listed [dict get $found clock]]"
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail macros "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail macros "$name is off the manufacturing grid"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    fail supply "[llength $unconnected] supply pins are on no supply net: [listed $unconnected]"
}

set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    if {[llength [$net getSWires]] == 0} {
        fail supply "[$net getName] has no grid"
    }
}
if {$supplies == 0} {
    fail supply "the block has no supply net"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_place: [llength $macros] macros, [llength [$block getInsts]] instances, $failures failures"
exit [expr {$failures > 0}]
