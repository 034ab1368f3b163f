# ==============================================================================
# eco.tcl - timing and clock-pin ECO on the routed level, before fill
# ==============================================================================

# Reads the routed database and its own extraction, then:
#   1. gives each SRAM clock pin a clock buffer of its own beside the pin, so
#      that the leaf nets of the register tree no longer carry the SRAMs'
#      clock pin load (25 fF each) and their long branches;
#   2. repairs setup in the func mode and hold with scan_en free, on the
#      extracted parasitics;
#   3. legalizes only new and resized cells and routes the level again from
#      its global routes. Detailed routing here cannot route the changed nets
#      alone: with the other wires kept, it routed every net again on top of
#      them (554,485 violations in its first iteration), so every signal wire
#      is removed and the guides are kept.
# Settings: flow/LEVEL/eco.mk.

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

set block [ord::get_db_block]
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Figures in the func mode and with scan_en free
proc eco_figures {label} {
  global corners
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $label: setup, func mode, corners $corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  unset_case_analysis [get_ports scan_en]
  puts "eco: $label: hold, flow constraints, corners $corners"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Extracted parasitics of the routed level
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $flow_dir/logs/eco_before.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
eco_figures "routed, extracted"

# Masters before the ECO
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# 1. SRAM clock buffers
# Each goes left of the SRAM's clock pin (the pins lie on the SRAM's west
# edge) and takes the pin off the leaf net that the tree stage hung it on.
set count 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  # A pin that the tree stage already gave a buffer of its own keeps it
  if {[llength [$net getITerms]] == 2} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {[$box xMin] / 1000.0 - $::env(ECO_SRAM_CLOCK_OFFSET)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set name [string map {/ _} [$inst getName]]
  insert_buffer -buffer_cell $::env(ECO_SRAM_CLOCK_BUFFER) -net [$net getName] \
    -load_pins [list [$inst getName]/clk] -location [list $x $y] \
    -buffer_name eco_clkbuf_$name -net_name eco_clknet_$name
  puts [format "eco: %s clock pin behind eco_clkbuf_%s at (%.2f, %.2f), off %s" [$inst getName] $name $x $y \
    [$net getName]]
  incr count
}
puts "eco: $count SRAM clock buffers"

# 2. Repair on the extracted parasitics
# Hold first, with scan_en free: the SRAM clock buffers clock the banks later,
# and hold buffers cost setup, which the setup repair then recovers.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
eco_figures "after repair, before routing"

# 3. Legalize new and resized cells only
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing again from the guides
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: $removed signal wires removed"

global_route -end_incremental -congestion_report_file $flow_dir/logs/eco_congestion.rpt
route_detailed eco
global_connect

write_db $::env(STAGE_OUTPUT)

# Figures on the new extraction
set spef $flow_dir/logs/eco_after.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
eco_figures "routed, extracted"
report_check_types -max_slew -max_capacitance -violators
report_design_area
