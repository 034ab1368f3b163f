# ==============================================================================
# check_floorplan.tcl - placed design against the floorplan and scan targets
# ==============================================================================

# Environment: LEVEL (nfhd_part or nfhd_top), PLACED_ODB, FLOW_CONFIG, and for
# the partition START_ODB, the floorplan before placement. PLACED_ODB is the
# stitched database (3_3_scan_stitch.odb): global placement still overlaps
# the halos and the SRAMs, and has no chains.

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization   53.0
set utilization_window   2.0
set target_aspect        [expr {5.0 / 3.0}]
set aspect_window        0.03
set slvt_share_max       25.0
set bank_channel_min     6.0
set flush_tolerance      0.3
set plain_channel_max    12.0
set macro_orientations   {R0 MY}
set top_layers           {nfhd_part M6 nfhd_top M7}
set supply_pin_layer     M7
set chain_counts         {nfhd_part 4 nfhd_top 20}

set checked  0
source [file join [file dirname [info script]] check_report.tcl]

proc judge {check ok text} {
    global checked
    incr checked
    if {$ok} {
        puts "pass $check: $text"
    } else {
        fail $check $text
    }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {LEVEL PLACED_ODB FLOW_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: $name is not set"
        exit 2
    }
}
set level $::env(LEVEL)
if {$level ni {nfhd_part nfhd_top}} {
    puts "check_floorplan: LEVEL is nfhd_part or nfhd_top"
    exit 2
}

# Flow settings, as the last plain assignment of each name in config.mk
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {$value / $::micron}]
}

proc physical_only {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match *WELLTAP $type] || [string match *ENDCAP* $type] || [string match *SPACER $type]}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {![physical_only $inst]} {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

if {$level eq "nfhd_part"} {
    set core_width  [um [$core dx]]
    set core_height [um [$core dy]]
    set aspect [expr {$core_width / $core_height}]
    judge outline/aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_window}] \
        [format "core %.2f x %.2f um, aspect %.3f against 5:3" $core_width $core_height $aspect]

    if {![info exists ::env(START_ODB)] || ![file exists $::env(START_ODB)]} {
        fail outline/utilization "START_ODB names no floorplan database"
    } else {
        set start [odb::dbDatabase_create]
        odb::read_db $start $::env(START_ODB)
        set start_block [[$start getChip] getBlock]
        set area 0.0
        foreach inst [$start_block getInsts] {
            if {![physical_only $inst]} {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set start_core [$start_block getCoreArea]
        set utilization [expr {100.0 * $area / (double([$start_core dx]) * [$start_core dy])}]
        judge outline/utilization [expr {abs($utilization - $target_utilization) <= $utilization_window}] \
            [format "%.1f%% of the core at the floorplan, against %.0f%%" $utilization $target_utilization]
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set srams {}
set blocks {}
foreach inst $macros {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend srams $inst
    } else {
        lappend blocks $inst
    }
}

set turned {}
foreach inst $srams {
    if {[$inst getOrient] ni $macro_orientations} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
judge macros/orientation [expr {[llength $srams] > 0 && ![llength $turned]}] \
    "[llength $srams] SRAMs, R0 or MY only[expr {[llength $turned] ? ": [join $turned {, }]" : ""}]"

# Banks: one row along the north edge, flush with the core, in facing pairs
# (MY then R0) whose pin channel holds the pin logic.
if {$level eq "nfhd_part"} {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
    set problems {}
    if {[llength $row] != 8} {
        lappend problems "[llength $row] banks"
    }
    set channels {}
    for {set i 0} {$i < [llength $row]} {incr i} {
        set inst [lindex $row $i]
        set box [$inst getBBox]
        if {[um [expr {[$core yMax] - [$box yMax]}]] > $flush_tolerance} {
            lappend problems "[$inst getName] is not flush with the north edge"
        }
        set wanted [expr {$i % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            lappend problems "[$inst getName] is [$inst getOrient] where the pair wants $wanted"
        }
        if {$i % 2 == 1} {
            set gap [um [expr {[$box xMin] - [[[lindex $row [expr {$i - 1}]] getBBox] xMax]}]]
            lappend channels [format %.2f $gap]
            if {$gap < $bank_channel_min} {
                lappend problems "[$inst getName] leaves a pin channel of $gap um"
            }
        }
    }
    judge macros/bank_row [expr {![llength $problems]}] \
        "pin channels [join $channels {, }] um[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
}

# Keep-outs: the rows are cut around each macro by the flow's halo, and no
# standard cell stands inside it
set halo {}
foreach names {{MACRO_HALO_X MACRO_HALO_Y} {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}} {
    if {$halo eq {} && [dict exists $settings [lindex $names 0]] && [dict exists $settings [lindex $names 1]]} {
        set halo [list [dict get $settings [lindex $names 0]] [dict get $settings [lindex $names 1]]]
    }
}
if {$halo eq {} || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
    fail macros/keepout "the flow settings give no macro halo"
} else {
    set halo_x [expr {[lindex $halo 0] * $micron}]
    set halo_y [expr {[lindex $halo 1] * $micron}]
    set intruders {}
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo_x}]
        set x1 [expr {[$box xMax] + $halo_x}]
        set y0 [expr {[$box yMin] - $halo_y}]
        set y1 [expr {[$box yMax] + $halo_y}]
        foreach cell $cells {
            set other [$cell getBBox]
            if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
                lappend intruders "[$cell getName] at [$inst getName]"
            }
        }
    }
    judge macros/keepout [expr {![llength $intruders]}] \
        "halo [join $halo { x }] um, [llength $intruders] cells inside[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]"
}

# Top: partitions in a 2x2 arrangement, the south pair mirrored about X, and
# plain channels between them
if {$level eq "nfhd_top"} {
    set places {u_part0 {north west R0} u_part1 {north east R0} u_part2 {south west MX} u_part3 {south east MX}}
    set problems {}
    set boxes {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "$name is missing"
            continue
        }
        dict set boxes $name [$inst getBBox]
        if {[$inst getOrient] ne [lindex $place 2]} {
            lappend problems "$name is [$inst getOrient], not [lindex $place 2]"
        }
    }
    if {[dict size $boxes] == 4} {
        foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
            set gap [um [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
            if {$gap < 0 || $gap > $plain_channel_max} {
                lappend problems [format "channel %s to %s is %.2f um" $west $east $gap]
            }
            set x0 [[dict get $boxes $west] xMax]
            set x1 [[dict get $boxes $east] xMin]
            foreach cell $cells {
                set other [$cell getBBox]
                if {[$other xMin] < $x1 && [$other xMax] > $x0 &&
                    [$other yMin] < [[dict get $boxes $west] yMax] && [$other yMax] > [[dict get $boxes $west] yMin]} {
                    lappend problems "[$cell getName] stands in the channel $west to $east"
                }
            }
        }
        if {[[dict get $boxes u_part0] yMin] <= [[dict get $boxes u_part2] yMax]} {
            lappend problems "the north row does not lie above the south row"
        }
    }
    judge macros/partitions [expr {![llength $problems]}] \
        "[dict size $boxes] partitions[expr {[llength $problems] ? ": [join [lrange $problems 0 5] {; }]" : ""}]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each signal pin's edge and its position along that edge, in um
set pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [lindex [lsort -real -index 1 [list \
                [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]] \
                [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]]]] 0 0]
            dict set pins [$bterm getName] [list $edge [um $x] [um $y] [[$box getTechLayer] getName]]
        }
    }
}
set width  [um [$die dx]]
set height [um [$die dy]]

proc pins_matching {pattern} {
    set found {}
    dict for {name pin} $::pins {
        if {[string match $pattern $name]} {
            lappend found $name
        }
    }
    return $found
}

proc place_rule {check names edge low high} {
    set wrong {}
    foreach name $names {
        lassign [dict get $::pins $name] side x y
        set along [expr {$edge in {south north} ? $x / $::width : $y / $::height}]
        if {$side ne $edge || $along < $low || $along > $high} {
            lappend wrong $name
        }
    }
    judge $check [expr {[llength $names] && ![llength $wrong]}] \
        [format "%d pins on the %s edge between %.2f and %.2f of it%s" [llength $names] $edge $low $high \
            [expr {[llength $wrong] ? ", except [join [lrange $wrong 0 5] {, }]" : ""}]]
}

if {$level eq "nfhd_part"} {
    place_rule pins/side     [dict keys $pins] south 0.0 1.0
    # rst_n and the scan inputs sit with the input stream, where the chains
    # start, and scan_out with the status pins
    place_rule pins/input    [concat [pins_matching in_*] rst_n scan_en [pins_matching scan_in*]] south 0.0 [expr {1.0 / 3}]
    place_rule pins/settings [concat [pins_matching cfg_*] [pins_matching stat_*] [pins_matching scan_out*]] south [expr {1.0 / 3}] [expr {2.0 / 3}]
    place_rule pins/output   [pins_matching out_*] south [expr {1.0 / 3}] 1.0
    place_rule pins/clock    {clk} south [expr {1.0 / 3}] [expr {2.0 / 3}]

} else {
    place_rule pins/mac       [pins_matching rx*] west 0.0 1.0
    place_rule pins/equalizer [pins_matching eq_*] east 0.0 1.0
    place_rule pins/clock     {clk} west [expr {1.0 / 3}] [expr {2.0 / 3}]
}

# Bus order: bit 0 at the west end of each partition bus, so that mirrored
# copies share one order, and at the south end of each top bus
set buses [dict create]
dict for {name pin} $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set along [expr {$level eq "nfhd_part" ? [lindex $pin 1] : [lindex $pin 2]}]
        dict lappend buses $bus [list $bit $along]
    }
}
set disordered {}
dict for {bus bits} $buses {
    set previous -1e9
    foreach entry [lsort -integer -index 0 $bits] {
        if {[lindex $entry 1] <= $previous} {
            lappend disordered $bus
            break
        }
        set previous [lindex $entry 1]
    }
}
judge pins/order [expr {![llength $disordered]}] \
    "[dict size $buses] buses, bit 0 at the [expr {$level eq "nfhd_part" ? "west" : "south"}] end[expr {[llength $disordered] ? ", except [join $disordered {, }]" : ""}]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_layer [dict get $top_layers $level]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
judge layers/setting [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
    "MAX_ROUTING_LAYER is [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}], against $top_layer"

set high {}
dict for {name pin} $pins {
    if {[[$tech findLayer [lindex $pin 3]] getRoutingLevel] > $limit} {
        lappend high $name
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
            lappend high [$net getName]
            break
        }
    }
}
judge layers/signals [expr {![llength $high]}] \
    "signal pins and wires up to $top_layer[expr {[llength $high] ? ", except [join [lrange $high 0 5] {, }]" : ""}]"

if {$level eq "nfhd_part"} {
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set supply_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    judge layers/supply_pins [expr {[dict keys $supply_layers] eq $supply_pin_layer}] \
        "supply pins on [expr {[dict size $supply_layers] ? [join [dict keys $supply_layers] {, }] : "no layer"}], against $supply_pin_layer"
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------

set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0.0}]
judge cells/slvt [expr {[llength $cells] && $share <= $slvt_share_max}] \
    [format "%d of %d cells SLVT, %.1f%% against at most %.0f%%" $slvt [llength $cells] $share $slvt_share_max]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The driver of a net, as {iterm TERMINAL} or {port NAME}; empty if none
proc driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# The clock port that reaches a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        lassign [driver [$iterm getNet]] kind source
        if {$kind ne "iterm"} {
            return $source
        }
        set inst [$source getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return [$inst getName]
        }
    }
    return ""
}

# Walks a chain from its scan output back to a scan input, through buffers,
# inverters, lockup latches and hardened blocks. Returns {input stages}.
proc trace_chain {output} {
    set net [[$::block findBTerm $output] getNet]
    set stages {}
    for {set step 0} {$step < 100000} {incr step} {
        lassign [driver $net] kind source
        if {$kind ne "iterm"} {
            return [list $source $stages]
        }
        set inst [$source getInst]
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {^scan_out\[(\d+)\]$} [[$source getMTerm] getName] -> chain]} {
                return [list "" $stages]
            }
            lappend stages [list block $inst]
            set next [$inst findITerm "scan_in\[$chain\]"]
        } elseif {[$inst findITerm SI] ne "NULL"} {
            lappend stages [list flop $inst]
            set next [$inst findITerm SI]
        } elseif {[$inst findITerm D] ne "NULL"} {
            set next [$inst findITerm D]
        } else {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return [list "" $stages]
        }
        set net [$next getNet]
    }
    return [list "" $stages]
}

set chains [dict get $chain_counts $level]
set problems {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        lappend problems "scan_out\[$chain\] is missing"
        continue
    }
    lassign [trace_chain "scan_out\[$chain\]"] start stages
    set registers {}
    foreach stage $stages {
        if {[lindex $stage 0] eq "flop"} {
            lappend registers [lindex $stage 1]
        }
    }
    lappend lengths [llength $stages]
    if {$start ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain does not reach scan_in\[$chain\] from scan_out\[$chain\]"
        continue
    }
    set roots {}
    foreach inst $registers {
        dict set roots [clock_root [$inst findITerm CLK]] 1
    }
    if {[dict size $roots] > 1} {
        lappend problems "chain $chain mixes clocks [join [dict keys $roots] {, }]"
    }
    if {[llength $registers] && [string match *stage1* [[lindex $registers 0] getName]]} {
        lappend problems "chain $chain ends on a synchronizer's first stage, [[lindex $registers 0] getName]"
    }
    incr stitched [llength $registers]
}

set scan_flops 0
foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    lappend problems "$stitched of $scan_flops scan flops are on a chain"
}
judge scan/chains [expr {![llength $problems]}] \
    "$chains chains of [join $lengths {, }] stages[expr {[llength $problems] ? "; [join [lrange $problems 0 5] {; }]" : ""}]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: $level, $checked checks, $failures failures"
exit [expr {$failures > 0}]
