# ==============================================================================
# taps.tcl - well taps, row cuts around macros
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

# Taps
# The tap doubles as end cap, so every row segment, however short, starts and
# ends on a tap.
set tap_cell     TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set tap_distance 25

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $::env(MACRO_HALO_X) \
  -halo_width_y   $::env(MACRO_HALO_Y)

# Column channels
# At the top the channel between the partition columns carries wires only, so
# its row segments and their taps go.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc within {box area} {
  lassign $area left bottom right top
  return [expr {[$box xMin] >= $left && [$box xMax] <= $right
                && [$box yMin] >= $bottom && [$box yMax] <= $top}]
}

if {$design eq "nfhd_top"} {
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nfhd_part"} continue
    set box [$inst getBBox]
    dict lappend channels [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set removed_rows 0
  dict for {bottom parts} $channels {
    lassign [lsort -integer -index 0 $parts] west east
    set channel [list [lindex $west 1] $bottom [lindex $east 0] [lindex $west 2]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tap_cell && [within [$inst getBBox] $channel]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach row [$block getRows] {
      if {[within [$row getBBox] $channel]} {
        odb::dbRow_destroy $row
        incr removed_rows
      }
    }
  }
  puts "taps: $removed_rows row segments removed from the column channels"
}

# Tap reach
# Every point of a row lies within 30 um of a tap in that row.
set reach    30.0
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set rows    0
set missing 0
foreach row [$block getRows] {
  incr rows
  set box   [$row getBBox]
  set left  [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set taps  {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= $left && $x <= $right} {
        lappend taps $x
      }
    }
  }
  set taps [lsort -real $taps]
  if {$taps eq {}} {
    puts "taps: row [$row getName] from $left to $right um has no tap"
    incr missing
    continue
  }
  set gaps [list [expr {2 * ([lindex $taps 0] - $left)}] [expr {2 * ($right - [lindex $taps end])}]]
  for {set i 1} {$i < [llength $taps]} {incr i} {
    lappend gaps [expr {[lindex $taps $i] - [lindex $taps [expr {$i - 1}]]}]
  }
  if {[tcl::mathfunc::max {*}$gaps] > 2 * $reach} {
    puts "taps: row [$row getName] has a gap of [tcl::mathfunc::max {*}$gaps] um between taps"
    incr missing
  }
}
if {$missing > 0} {
  error "taps: $missing of $rows rows beyond tap reach"
}
puts "taps: $rows rows, each within $reach um of a tap"

write_db $::env(STAGE_OUTPUT)
