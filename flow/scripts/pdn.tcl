# ==============================================================================
# pdn.tcl - power grid
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# M1 and M2 rails under the rows, M5 and M6 straps. The partition adds M7
# stripes that become its supply pins; the top adds M8 and M9 straps, and M9
# carries its supply pins.
define_pdn_grid -name core -voltage_domains Core -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$design eq "nfhd_part"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  # pdngen spaces V6 cuts 34 nm apart; the rules want 45
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

  # Bank channels
  # The rows between two facing banks end at the halos, so their rails are fed
  # from inside the channel only. A pair of M5 straps goes near each end of
  # every channel unless a regular strap already stands there.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set bank_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(SRAM_NAMES)} {
      set box [$inst getBBox]
      lappend bank_edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  set bank_edges [lsort -real -index 0 $bank_edges]
  set strap_pitch  5.4
  set strap_offset 0.3
  set pair_width   0.312
  for {set i 1} {$i < [llength $bank_edges]} {incr i} {
    set left  [expr {[lindex $bank_edges [expr {$i - 1}] 1] + $::env(MACRO_HALO_X)}]
    set right [expr {[lindex $bank_edges $i 0] - $::env(MACRO_HALO_X)}]
    if {$right - $left < 2 * $pair_width} continue
    foreach end [list $left $right] {
      set offset [expr {$end == $left ? $left + 0.3 - $core_left : $right - 0.3 - $pair_width - $core_left}]
      set phase [expr {fmod($offset - $strap_offset, $strap_pitch)}]
      if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
      if {min($phase, $strap_pitch - $phase) < 1.0} continue
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset [format %.3f $offset] -number_of_straps 1
      puts [format "pdn: channel strap pair at %.3f um" [expr {$core_left + $offset}]]
    }
  }
} else {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set core_left   [expr {double([$core xMin]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]

  # Bump array
  # Ten columns by nine rows on a 35 um grid, centred on the die, so that row 4
  # lies on the strip's centre line.
  set bump_pitch   35.0
  set bump_columns 10
  set bump_rows    9
  set die_width    [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set die_height   [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set bump_x [expr {double([$die xMin]) / $dbu + ($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
  set bump_y [expr {double([$die yMin]) / $dbu + ($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
  puts [format "pdn: bump array %d x %d at %.1f um from %.3f %.3f" \
    $bump_columns $bump_rows $bump_pitch $bump_x $bump_y]

  # M8 and M9 straps
  # A VDD and VSS pair is centred on every bump row (M8) and column (M9) and
  # midway between them, VDD to the south or west, so that each bump's pad
  # covers a strap of its own rail. Only whole pairs are drawn.
  set strap_width 1.6
  set pair_step   5.6
  set pair_pitch  [expr {$bump_pitch / 2}]
  proc strap_pairs {layer bump low high} {
    global strap_width pair_step pair_pitch
    set first [expr {$bump - $pair_step / 2}]
    set first [expr {$first - $pair_pitch * floor(($first - $strap_width / 2 - $low) / $pair_pitch)}]
    set count [expr {int(floor(($high - $first - $pair_step - $strap_width / 2) / $pair_pitch)) + 1}]
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr {$pair_step - $strap_width}] \
      -pitch $pair_pitch -offset [format %.3f [expr {$first - $low}]] -number_of_straps $count \
      -starts_with POWER
    puts [format "pdn: %s pairs from %.3f um, %d of them" $layer [expr {$first + $pair_step / 2}] $count]
  }
  strap_pairs M8 $bump_y $core_bottom [expr {double([$core yMax]) / $dbu}]
  strap_pairs M9 $bump_x $core_left   [expr {double([$core xMax]) / $dbu}]

  # Strip M7 straps
  # Each column's straps continue its partitions' M7 pins, VSS first. The
  # columns lie 10.368 um apart, off the pins' 10.8 um pitch, so each gets a
  # set of its own. M6 runs parallel to M8, so these straps join them. A
  # stacked via from M5 to M8 leaves M6 and M7 landing pads that break the M6
  # width and V7 enclosure rules.
  set part_master [[ord::get_db] findMaster nfhd_part]
  set pin_centres {}
  foreach mpin [[$part_master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set pin_centres [lsort -real $pin_centres]
  set pin_pitch   [expr {([lindex $pin_centres end] - [lindex $pin_centres 0]) / ([llength $pin_centres] - 1)}]
  set column_lefts {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $part_master} continue
    if {[$inst getOrient] ni {R0 MX}} {
      error "pdn: [$inst getName] is [$inst getOrient]; the M7 straps follow R0 and MX partitions only"
    }
    lappend column_lefts [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
  foreach left [lsort -real -unique $column_lefts] {
    set offset [expr {$left + [lindex $pin_centres 0] - $core_left}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch [format %.3f $pin_pitch] \
      -offset [format %.3f $offset] -number_of_straps [llength $pin_centres] -starts_with GROUND
    puts [format "pdn: M7 pairs from %.3f um, %d of them" [expr {$core_left + $offset}] [llength $pin_centres]]
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  # M8 to M9 vias at the default pitch break the GDS rules
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Partition grids
  # Each partition's M7 supply pins join the M8 straps that cross it.
  define_pdn_grid -name partitions -voltage_domains Core -macro -cells nfhd_part
  add_pdn_connect -grid partitions -layers {M7 M8}
}

# SRAM grids
# The SRAMs' M4 rails join the M5 straps that cross them.
define_pdn_grid -name srams -voltage_domains Core -macro -cells $::env(SRAM_NAMES) \
  -halo "$::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)"
add_pdn_connect -grid srams -layers {M4 M5}
# In the partition the banks get their own straps, offset from each bank so
# that none straddles the end of an M4 rail (PDN-0110), and joined to the M7
# pins, since they replace the core straps over the bank and its halo.
if {$design eq "nfhd_part"} {
  add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.6
  add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid srams -layers {M5 M6}
  add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
