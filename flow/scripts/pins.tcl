# ==============================================================================
# pins.tcl - signal pins in bus order on their edges
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)
suppress_message PPL 70

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports of a bus, bit 0 first
proc bus_ports {bus} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend bits [list $bit $name]
    }
  }
  if {$bits eq {}} {
    error "pins: no port matches $bus"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spread a group of buses evenly between two points of one edge, on the
# layer's tracks. Positions run west to east or south to north.
set placed {}
proc place_group {edge from to layer buses} {
  global placed die_width die_height
  set names {}
  foreach bus $buses {
    lappend names {*}[bus_ports $bus]
  }
  set count [llength $names]
  set step  [expr {($to - $from) / $count}]
  set depth 0.192
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      south { set location [list $along 0]; set size [list 0.024 $depth] }
      north { set location [list $along $die_height]; set size [list 0.024 $depth] }
      west  { set location [list 0 $along]; set size [list $depth 0.024] }
      east  { set location [list $die_width $along]; set size [list $depth 0.024] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    lappend placed [lindex $names $i]
  }
  puts [format "pins: %3d on %s from %.2f to %.2f um: %s" $count $edge $from $to $buses]
}

if {$design eq "nfhd_part"} {

  # Partition: every port on the south edge
  # Input stream in the western third, the top settings, clk and status in
  # the middle, output beats in the eastern two thirds. Mirrored copies keep
  # bit 0 at the west end.
  set layer  $::env(PIN_LAYER)
  set middle [expr {$die_width / 2}]
  set third  [expr {$die_width / 3}]
  set gap    0.6

  place_group south 1.0 [expr {$third - $gap}] $layer \
    {in_valid in_ready in_last in_error in_keep in_data rst_n scan_en scan_in}
  place_group south [expr {$third + $gap}] [expr {$middle - 9.0}] $layer \
    {out_valid out_ready out_last out_missing out_symbol out_subcarrier}
  place_group south [expr {$middle - 8.4}] [expr {$middle - 0.3}] $layer \
    {cfg_valid cfg_addr cfg_data}
  place_group south [expr {$middle - 0.3}] [expr {$middle + 0.3}] $layer {clk}
  place_group south [expr {$middle + 0.3}] [expr {$middle + 8.4}] $layer \
    {stat_sel stat_count scan_out}
  place_group south [expr {$middle + 9.0}] [expr {$die_width - 1.0}] $layer {out_data}

} else {

  # Top: MAC streams on the west edge, equalizer on the east edge, both
  # within the strip between the partition rows. Ports 0 and 1 sit in the
  # northern half, 2 and 3 in the southern half, mirrored about the middle.
  set layer        $::env(PIN_LAYER)
  set part_height  [expr {double([[[ord::get_db] findMaster nfhd_part] getHeight]) / $dbu}]
  set strip_bottom [expr {$part_height + 1.0}]
  set strip_top    [expr {$die_height - $part_height - 1.0}]
  set middle       [expr {($strip_bottom + $strip_top) / 2}]
  set quarter      [expr {($strip_top - $strip_bottom) / 4}]

  foreach {port from to} [list \
      2 $strip_bottom                        [expr {$strip_bottom + $quarter}] \
      3 [expr {$strip_bottom + $quarter}]    [expr {$middle - 4.0}] \
      1 [expr {$middle + 4.0}]               [expr {$strip_top - $quarter}] \
      0 [expr {$strip_top - $quarter}]       $strip_top] {
    place_group west $from $to $layer \
      "rx${port}_valid rx${port}_ready rx${port}_last rx${port}_error rx${port}_keep rx${port}_data"
  }
  place_group west [expr {$middle - 4.0}] [expr {$middle - 0.3}] $layer \
    {mac_clk mac_rst_n scan_en test_mode scan_in}
  place_group west [expr {$middle - 0.3}] [expr {$middle + 0.3}] $layer {clk}
  place_group west [expr {$middle + 0.3}] [expr {$middle + 4.0}] $layer {rst_n scan_out}

  place_group east $strip_bottom [expr {$strip_top - 18.0}] $layer {eq_data}
  place_group east [expr {$strip_top - 18.0}] [expr {$strip_top - 9.0}] $layer \
    {eq_valid eq_ready eq_port eq_missing eq_symbol eq_subcarrier}
  place_group east [expr {$strip_top - 9.0}] $strip_top $layer {stat_port stat_sel stat_count}
}

# Every signal port placed once
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  error "pins: a port was placed twice"
}
foreach name $signals {
  if {$name ni $placed} {
    error "pins: port $name has no place"
  }
}
puts "pins: [llength $placed] of [llength $signals] signal ports placed"

write_db $::env(STAGE_OUTPUT)
