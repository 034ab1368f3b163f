# ==============================================================================
# macros.tcl - bank, partition and alignment buffer placement
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set site_width  0.054

# Instances of one master, in name order
proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corner of the placed outline, x on the site grid
proc place_fixed {inst x y orientation} {
  global dbu site_width
  set x [expr {round($x / $site_width) * $site_width}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

if {$design eq "nfhd_part"} {

  # Bank row
  # Eight banks along the north edge in four facing pairs, MY then R0, so that
  # each pair's pins face a channel for their pin logic.
  set banks [instances_of fakeram_256x64]
  if {[llength $banks] != 8} {
    error "macros: expected 8 banks, found [llength $banks]"
  }
  lassign [master_size [lindex $banks 0]] bank_width bank_height
  set channel [expr {($core_right - $core_left - 8 * $bank_width) / 4}]
  if {$channel < $::env(BANK_CHANNEL_MIN)} {
    error [format "macros: bank channels of %.2f um are under %.2f um" $channel $::env(BANK_CHANNEL_MIN)]
  }
  set y [expr {$core_top - $bank_height}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_left + $pair * (2 * $bank_width + $channel)}]
    place_fixed [lindex $banks [expr {2 * $pair}]]     $x                                   $y MY
    place_fixed [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel}] $y R0
  }
  puts [format "macros: bank channels %.2f um" $channel]

} else {

  # Partitions
  # The north row stands in R0 and the south row in MX, so that every pin
  # edge faces the strip. A routing channel separates the columns.
  set partitions [instances_of nfhd_part]
  if {[llength $partitions] != 4} {
    error "macros: expected 4 partitions, found [llength $partitions]"
  }
  lassign [master_size [lindex $partitions 0]] part_width part_height
  set east_column [expr {$core_right - $part_width}]
  set column_channel [expr {$east_column - $core_left - $part_width}]
  place_fixed [lindex $partitions 0] $core_left   [expr {$core_top - $part_height}] R0
  place_fixed [lindex $partitions 1] $east_column [expr {$core_top - $part_height}] R0
  place_fixed [lindex $partitions 2] $core_left   $core_bottom                      MX
  place_fixed [lindex $partitions 3] $east_column $core_bottom                      MX
  puts [format "macros: column channel %.2f um" $column_channel]

  # Alignment buffers
  # Facing pairs in the strip under the output pins of their column: ports 0
  # and 2 west of the centre, 1 and 3 east of it. The pair is centred on the
  # eastern two thirds of the partition, where its output pins are.
  set buffers [instances_of fakeram7_256x256]
  if {[llength $buffers] != 4} {
    error "macros: expected 4 alignment buffers, found [llength $buffers]"
  }
  lassign [master_size [lindex $buffers 0]] ram_width ram_height
  set strip_bottom [expr {$core_bottom + $part_height}]
  set strip_top    [expr {$core_top - $part_height}]
  set track_grid   0.048
  set y [expr {round((($strip_bottom + $strip_top - $ram_height) / 2) / $track_grid) * $track_grid}]
  set pair_channel $::env(RAM_CHANNEL)
  foreach {north south column_left} [list 0 2 $core_left 1 3 $east_column] {
    set centre [expr {$column_left + $part_width * 2.0 / 3}]
    set x [expr {$centre - $ram_width - $pair_channel / 2}]
    place_fixed [lindex $buffers $north] $x                                        $y MY
    place_fixed [lindex $buffers $south] [expr {$x + $ram_width + $pair_channel}] $y R0
  }

  # FIFO fences
  # Each MAC FIFO stays in a band of the strip along its partition's input
  # pins, so that the long wires from the west edge are in mac_clk.
  set input_left  1e9
  set input_right 0
  foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
    if {[string match in_* [$mterm getName]]} {
      set box [$mterm getBBox]
      set input_left  [expr {min($input_left, [$box xMin] / double($dbu))}]
      set input_right [expr {max($input_right, [$box xMax] / double($dbu))}]
    }
  }
  set band $::env(FIFO_BAND)
  foreach inst [$block getInsts] {
    if {[regexp {^g_port\\?\[(\d)\\?\]\.u_rx_fifo/} [$inst getName] -> port]} {
      dict lappend fifo_cells $port $inst
    }
  }
  for {set port 0} {$port < 4} {incr port} {
    if {![dict exists $fifo_cells $port]} {
      error "macros: no cells of the FIFO of port $port"
    }
    set partition [[lindex $partitions $port] getBBox]
    set left  [expr {[$partition xMin] / double($dbu) + $input_left}]
    set right [expr {[$partition xMin] / double($dbu) + $input_right}]
    if {$port < 2} {
      set top    [expr {$strip_top - $::env(MACRO_HALO_Y)}]
      set bottom [expr {$top - $band}]
    } else {
      set bottom [expr {$strip_bottom + $::env(MACRO_HALO_Y)}]
      set top    [expr {$bottom + $band}]
    }
    set region [odb::dbRegion_create $block fifo$port]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region fifo$port]
    foreach inst [dict get $fifo_cells $port] {
      $group addInst $inst
    }
    puts [format "macros: FIFO %d, %d cells, fenced in %.1f %.1f %.1f %.1f" \
      $port [llength [dict get $fifo_cells $port]] $left $bottom $right $top]
  }
}

write_db $::env(STAGE_OUTPUT)
