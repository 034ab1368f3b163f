# ==============================================================================
# check_physical.tcl - threshold mix, outline and channels of a level
# ==============================================================================

# Environment: LEVEL (nfhd_part or nfhd_top), LAYOUT_ODB, the level's final
# database, and for the partition FLOORPLAN_ODB, its floorplan before taps and
# scan swap.

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The partition outline is set on a placement grid of 1.728 x 2.16 um. Rounding
# to the nearest step changes the width by up to 0.5% and the height by up to
# 1.0%, so the utilization by up to 0.8 point and the aspect by up to 1.5%.
set slvt_share_max       25.0
set target_utilization   53.0
set utilization_window   1.0
set target_aspect        [expr {5.0 / 3.0}]
set aspect_window        0.02
set plain_channel_max    12.0
set partition_master     nfhd_part

source [file join [file dirname [info script]] check_report.tcl]

proc judge {check ok text} {
    if {$ok} {
        puts "pass $check: $text"
    } else {
        fail $check $text
    }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {nfhd_part nfhd_top}} {
    puts "check_physical: LEVEL is nfhd_part or nfhd_top"
    exit 2
}
set level $::env(LEVEL)

set needed LAYOUT_ODB
if {$level eq "nfhd_part"} {
    lappend needed FLOORPLAN_ODB
}
foreach name $needed {
    if {![info exists ::env($name)]} {
        puts "check_physical: $name is not set"
        exit 2
    }
    if {![file exists $::env($name)]} {
        puts "check_physical: $name names $::env($name), which does not exist"
        exit 2
    }
}

read_db $::env(LAYOUT_ODB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    return [expr {$value / $::micron}]
}

# ASAP7 marks its decaps CORE SPACER, like the fill cells.
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {![regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]}]
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------

set logic 0
set slvt  0
foreach inst [$block getInsts] {
    if {[logic_cell $inst]} {
        incr logic
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
}
if {$logic == 0} {
    fail cells/slvt "[file tail $::env(LAYOUT_ODB)] holds no logic cell"
} else {
    set share [expr {100.0 * $slvt / $logic}]
    judge cells/slvt [expr {$share <= $slvt_share_max}] \
        [format "%d of %d logic cells SLVT, %.1f%% against at most %.0f%%" $slvt $logic $share $slvt_share_max]
}

# ------------------------------------------------------------------------------
# Partition outline
# ------------------------------------------------------------------------------

# Starting utilization counts the synthesized cells and the banks over the
# core, as the Narbonne-FHD specification derives it in section "Floorplan".
if {$level eq "nfhd_part"} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $::env(FLOORPLAN_ODB)
    set start_block [[$start getChip] getBlock]
    set core [$start_block getCoreArea]

    set core_width  [um [$core dx]]
    set core_height [um [$core dy]]
    set aspect [expr {$core_width / $core_height}]
    judge outline/aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_window}] \
        [format "core %.3f x %.3f um, aspect %.3f against 5:3 (1.667) within %.0f%%" \
            $core_width $core_height $aspect [expr {100 * $aspect_window}]]

    set area 0.0
    foreach inst [$start_block getInsts] {
        if {[logic_cell $inst] || [[$inst getMaster] isBlock]} {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    judge outline/utilization [expr {abs($utilization - $target_utilization) <= $utilization_window}] \
        [format "%.0f um2 of cells and macros in %.0f um2 of core, %.2f%% against %.0f%% within %.0f point" \
            $area [expr {$core_width * $core_height}] $utilization $target_utilization $utilization_window]
}

# ------------------------------------------------------------------------------
# Top channels
# ------------------------------------------------------------------------------

# Every gap between facing partitions, or between a partition and the die
# edge, is a channel. One that holds no logic cell is a plain channel.
if {$level eq "nfhd_top"} {
    set die [$block getDieArea]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions $inst
        }
    }

    set cells {}
    foreach inst [$block getInsts] {
        if {[logic_cell $inst]} {
            lappend cells [$inst getBBox]
        }
    }

    # Channel boxes as {name x0 y0 x1 y1}, in database units
    set channels {}
    foreach one $partitions {
        set a [$one getBBox]
        foreach other $partitions {
            set b [$other getBBox]
            set y0 [expr {max([$a yMin], [$b yMin])}]
            set y1 [expr {min([$a yMax], [$b yMax])}]
            if {[$b xMin] >= [$a xMax] && $y1 > $y0} {
                lappend channels [list "[$one getName] to [$other getName]" [$a xMax] $y0 [$b xMin] $y1]
            }
            set x0 [expr {max([$a xMin], [$b xMin])}]
            set x1 [expr {min([$a xMax], [$b xMax])}]
            if {[$b yMin] >= [$a yMax] && $x1 > $x0} {
                lappend channels [list "[$one getName] to [$other getName]" $x0 [$a yMax] $x1 [$b yMin]]
            }
        }
        set edges [list \
            west  [$die xMin] [$a yMin] [$a xMin] [$a yMax] \
            east  [$a xMax] [$a yMin] [$die xMax] [$a yMax] \
            south [$a xMin] [$die yMin] [$a xMax] [$a yMin] \
            north [$a xMin] [$a yMax] [$a xMax] [$die yMax]]
        foreach {edge x0 y0 x1 y1} $edges {
            if {$x1 <= $x0 || $y1 <= $y0} {
                continue
            }
            set blocked 0
            foreach other $partitions {
                set b [$other getBBox]
                if {$other ne $one && [$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                lappend channels [list "[$one getName] to the $edge die edge" $x0 $y0 $x1 $y1]
            }
        }
    }

    if {[llength $partitions] != 4} {
        fail channels "[llength $partitions] instances of $partition_master, where the top places 4"
    }
    set outside {}
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend outside [$inst getName]
        }
    }
    if {[llength $outside]} {
        fail channels "[join $outside {, }] reach beyond the die"
    }

    set plain 0
    foreach channel $channels {
        lassign $channel name x0 y0 x1 y1
        set width [um [expr {min($x1 - $x0, $y1 - $y0)}]]
        set inside 0
        foreach box $cells {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr inside
            }
        }
        if {$inside} {
            puts [format "note channels: %s, %.3f um, holds %d logic cells and is no plain channel" $name $width $inside]
        } else {
            incr plain
            judge "channels/$name" [expr {$width <= $plain_channel_max}] \
                [format "plain channel of %.3f um against at most %.0f um" $width $plain_channel_max]
        }
    }
    if {$plain == 0 && [llength $partitions] == 4} {
        puts "note channels: the partitions leave no plain channel"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_physical: $level, [file tail $::env(LAYOUT_ODB)], $failures failures"
exit [expr {$failures > 0}]
