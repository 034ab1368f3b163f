# ==============================================================================
# floorplan.tcl - outline, rows and routing tracks
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

# Outline
# Rows are 0.27 um high and M4 tracks 0.048 um apart, so an edge that macros
# touch lies on a multiple of 2.16 um. Partition origins in the top lie on a
# multiple of 1.728 um, where sites, M5 and M7 tracks meet, so the partition's
# width is one too.
set row_grid    2.16
set column_grid 1.728
set margin      $::env(CORE_MARGIN)

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

if {$design eq "nfhd_part"} {
  set die_width   [snap_up [expr {$::env(CORE_WIDTH) + 2 * $margin}] $column_grid]
  set core_top    [snap_up [expr {$margin + $::env(CORE_HEIGHT)}] $row_grid]
  set die_height  [expr {$core_top + $margin}]
} else {
  set part        [[ord::get_db] findMaster nfhd_part]
  set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
  set part_width  [expr {double([$part getWidth]) / $dbu}]
  set part_height [expr {double([$part getHeight]) / $dbu}]
  set channel     [snap_up $::env(COLUMN_CHANNEL) $column_grid]
  set strip       [snap_up $::env(STRIP_HEIGHT) $row_grid]
  set die_width   [expr {2 * $part_width + $channel}]
  set die_height  [expr {2 * $part_height + $strip}]
  set core_top    $die_height
}
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$core_top - $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top]

source $platform/openRoad/make_tracks.tcl

remove_buffers

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

# Starting utilization
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um^2, macros %.1f um^2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(STAGE_OUTPUT)
