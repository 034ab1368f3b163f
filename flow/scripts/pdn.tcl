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
} else {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  # M6 runs parallel to M8, so the vertical M5 straps carry the stack up
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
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

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
