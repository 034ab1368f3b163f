# ==============================================================================
# srams.tcl - the top's alignment SRAMs back to back, after the shared macros
# ==============================================================================

# The shared macros stage places each column's pair of alignment SRAMs facing
# each other across RAM_CHANNEL, MY then R0, with all 1,048 signal pins of a
# pair in that channel. A channel of 8 um could not hold their logic, so the
# placer put each port's capture slots and read registers on both outer sides
# of the pair, and every pin net crossed an SRAM on M6: global routing of
# the top overflowed over and beside the SRAMs (TC7, 590 overflow after three
# iterations; TR2, GRT-0116 with 106 overflow after 100 iterations).
#
# Here the pairs stand back to back with their pins facing out: the north
# port's SRAM in R0 (pins west), the south port's in MY (pins east), so that
# each SRAM's pins face its own port's logic and only the read data and the
# beats of the far port cross a pair. RAM_PAIR_X is the west SRAM's left edge
# in its column, east of the FIFO fences, and RAM_CHANNEL the gap between the
# two SRAMs of a pair. Sourced by the top's stage wrapper after macros.tcl,
# with that script's procedures and design loaded.

set buffers [instances_of fakeram7_256x256]
if {[llength $buffers] != 4} {
  error "srams: expected 4 alignment buffers, found [llength $buffers]"
}
lassign [master_size [lindex $buffers 0]] ram_width ram_height
set y [expr {double([lindex [[lindex $buffers 0] getLocation] 1]) / $dbu}]
foreach inst $buffers {
  $inst setPlacementStatus PLACED
}
foreach {north south column_left} [list 0 2 $core_left 1 3 $east_column] {
  set x [expr {$column_left + $::env(RAM_PAIR_X)}]
  place_fixed [lindex $buffers $north] $x                                        $y R0
  place_fixed [lindex $buffers $south] [expr {$x + $ram_width + $::env(RAM_CHANNEL)}] $y MY
}

# The FIFO fences must stay clear of the SRAMs and their halos
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst $buffers {
      set ram [$inst getBBox]
      set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
      set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
      if {[$box xMax] > [$ram xMin] - $halo_x && [$box xMin] < [$ram xMax] + $halo_x &&
          [$box yMax] > [$ram yMin] - $halo_y && [$box yMin] < [$ram yMax] + $halo_y} {
        error "srams: fence [$region getName] overlaps [$inst getName]"
      }
    }
  }
}

write_db $::env(STAGE_OUTPUT)
