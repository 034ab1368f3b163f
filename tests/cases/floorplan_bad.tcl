# ==============================================================================
# floorplan_bad.tcl - stitched partition with three floorplan faults
# ==============================================================================

# Environment: FIXTURE_INPUT, the partition's stitched database, and
# FIXTURE_OUTPUT.

read_db $::env(FIXTURE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell in a bank halo
# The first logic cell goes 0.5 um below the first bank's south edge.
set bank ""
set cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$bank eq "" && [string match fakeram* [$master getName]]} {
        set bank $inst
    } elseif {$cell eq "" && ![$master isBlock] && [$master getType] eq "CORE"} {
        set cell $inst
    }
}
set box [$bank getBBox]
$cell setLocation [$box xMin] [expr {[$box yMin] - round(0.5 * $dbu) - [[$cell getMaster] getHeight]}]
puts "fixture: [$cell getName] under [$bank getName]"

# scan_en in the output zone
set die [$block getDieArea]
place_pin -pin_name scan_en -layer M5 -location [list [expr {0.8 * [$die xMax] / $dbu}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary -placed_status

# Broken chain
# The last flop of chain 2 loses its scan input.
set net [[$block findBTerm "scan_out\[2\]"] getNet]
for {set step 0} {$step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm SI] ne "NULL"} break
    set net [[$driver findITerm A] getNet]
}
[$driver findITerm SI] disconnect
puts "fixture: [$driver getName] SI disconnected"

write_db $::env(FIXTURE_OUTPUT)
