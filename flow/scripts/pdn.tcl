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
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  # M6 runs parallel to M8, so M7 straps join them. A stacked via from M5 to
  # M8 leaves M6 and M7 landing pads that break the M6 width and V7 enclosure
  # rules.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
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
