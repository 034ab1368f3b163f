# ==============================================================================
# srams.tcl - alignment SRAMs and port fences, after the shared macros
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
# port's SRAM in R0 (pins west), the south port's in MY (pins east). Both
# ports of a column have their output pins over the same span, so without a
# fence the placer put port 0's logic east of the pair with port 2's, and its
# SRAM's write data crossed the pair (TR6, -236.9 ps). Each pair is therefore
# centred between the FIFO fences and the column's east edge, and each port's
# alignment buffer is fenced on the side that its SRAM's pins face. The east
# column keeps EQ_BAND clear along the die's east edge for the equalizer port
# buffers and output registers, which could not be legalized out of a fence
# reaching the edge. RAM_CHANNEL is the gap between the two SRAMs of a pair.
# Sourced by the top's stage wrapper after macros.tcl, with that script's
# procedures and design loaded.

set buffers [instances_of fakeram7_256x256]
if {[llength $buffers] != 4} {
  error "srams: expected 4 alignment buffers, found [llength $buffers]"
}
lassign [master_size [lindex $buffers 0]] ram_width ram_height
set y [expr {double([lindex [[lindex $buffers 0] getLocation] 1]) / $dbu}]
foreach inst $buffers {
  $inst setPlacementStatus PLACED
}
set pair_width [expr {2 * $ram_width + $::env(RAM_CHANNEL)}]
foreach {north south band} [list 0 2 0.0 1 3 $::env(EQ_BAND)] {
  set fifo  [lindex [[$block findRegion fifo$north] getBoundaries] 0]
  set left  [expr {[$fifo xMax] / double($dbu) + $::env(MACRO_HALO_X)}]
  set right [expr {[[[lindex [instances_of nfhd_part] $north] getBBox] xMax] / double($dbu) - $band}]
  set x [expr {($left + $right - $pair_width - $::env(MACRO_HALO_X)) / 2}]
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

# Port fences
# From the FIFO fence to the north SRAM, and from the south SRAM to the
# column's east edge, over the strip's height inside the halos. The global
# placer left most cells of a fence of two boxes outside it (fpD), so each
# fence is one box.
set partitions [instances_of nfhd_part]
set strip_bottom [expr {[[[lindex $partitions 2] getBBox] yMax] / double($dbu) + $::env(MACRO_HALO_Y)}]
set strip_top    [expr {[[[lindex $partitions 0] getBBox] yMin] / double($dbu) - $::env(MACRO_HALO_Y)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  if {[regexp {^g_port\\?\[(\d)\\?\]\.u_align_buffer/} [$inst getName] -> port]} {
    dict lappend port_cells $port $inst
  }
}
for {set port 0} {$port < 4} {incr port} {
  if {![dict exists $port_cells $port]} {
    error "srams: no cells of the alignment buffer of port $port"
  }
  set ram [[lindex $buffers $port] getBBox]
  if {$port < 2} {
    set fifo  [lindex [[$block findRegion fifo$port] getBoundaries] 0]
    set left  [expr {[$fifo xMax] / double($dbu)}]
    set right [expr {[$ram xMin] / double($dbu) - $::env(MACRO_HALO_X)}]
  } else {
    set left  [expr {[$ram xMax] / double($dbu) + $::env(MACRO_HALO_X)}]
    set right [expr {[[[lindex $partitions $port] getBBox] xMax] / double($dbu)}]
    if {$port == 3} {
      set right [expr {$right - $::env(EQ_BAND)}]
    }
  }
  set region [odb::dbRegion_create $block port$port]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($strip_top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region port$port]
  set area 0.0
  foreach inst [dict get $port_cells $port] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts [format "srams: port %d, %d cells of %.0f um2, fenced in %.1f %.1f %.1f %.1f (%.0f%%)" \
    $port [llength [dict get $port_cells $port]] $area $left $strip_bottom $right $strip_top \
    [expr {100.0 * $area / (($right - $left) * ($strip_top - $strip_bottom))}]]
}

# Aligner fence
# Between the FIFO fences of the east column. Unfenced, the placer left the
# aligner's overflow entries there and its output queue by the equalizer pins,
# 130 um apart, and the overflow select to the queue missed setup by 252 ps
# after global routing (TR7). The queue now stays with the entries, and only
# the equalizer port buffers stand by the pins.
set north [lindex [[$block findRegion fifo1] getBoundaries] 0]
set south [lindex [[$block findRegion fifo3] getBoundaries] 0]
set region [odb::dbRegion_create $block aligner]
odb::dbBox_create $region [$north xMin] [$south yMax] [$north xMax] [$north yMin]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region aligner]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {[string match u_aligner/* [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cells
  }
}
puts [format "srams: aligner, %d cells of %.0f um2, fenced in %.1f %.1f %.1f %.1f (%.0f%%)" $cells $area \
  [expr {[$north xMin] / double($dbu)}] [expr {[$south yMax] / double($dbu)}] \
  [expr {[$north xMax] / double($dbu)}] [expr {[$north yMin] / double($dbu)}] \
  [expr {100.0 * $area * $dbu * $dbu / ([$north getDX] * double([$north yMin] - [$south yMax]))}]]

write_db $::env(STAGE_OUTPUT)
