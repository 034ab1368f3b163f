# ==============================================================================
# eco.tcl - slew and timing ECO on the routed level, before fill
# ==============================================================================

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

# Extraction
proc write_extraction {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

proc read_extraction {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Extraction of the routed input, in a session of its own
# RCX rewrites every wire of the block in its own order, and detailed routing
# then routes every net again (563,930 violations at 30% of its first
# iteration in trial E2). The script therefore runs once more to extract the
# input and exits, and the session that edits and routes only reads the SPEF.
set before_spef $flow_dir/logs/eco_before.spef
if {[info exists ::env(ECO_EXTRACTION)]} {
  write_extraction $before_spef
  exit
}
exec env ECO_EXTRACTION=1 openroad -no_init -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr

set block [ord::get_db_block]
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Figures
# Setup in the func mode, hold with scan_en free, both worst over the corners
# and hold at each corner, then slew and capacitance violators at each corner.
proc eco_figures {label} {
  global corners
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $label: setup, func mode"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  unset_case_analysis [get_ports scan_en]
  puts "eco: $label: hold, flow constraints"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner $corners {
    puts "eco: $label: hold at $corner"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  foreach corner $corners {
    puts "eco: $label: slew and capacitance violators at $corner"
    report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 1
  }
}

# Parasitics of the routed level
# Placement estimates come first and the SPEF then replaces them, so that the
# repair estimates the nets that it changes instead of leaving them without
# wires (EST-0027).
estimate_parasitics -placement
read_extraction $before_spef
eco_figures "routed, extracted"

# Cells and nets before the ECO
set cell_before [dict create]
foreach inst [$block getInsts] {
  dict set cell_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_before [$net getName] [lsort $pins]
}

global_route -start_incremental

# Slew and capacitance, then timing where it misses the margins
# Pin swaps, buffer removal and cloning would change cells that are not
# legalized again and nets that are not rerouted, so all three are skipped.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_figures "after repair, before routing"

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cell_before $name]
      && [lindex [dict get $cell_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and their nets
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cell_before $name] || [dict get $cell_before $name] ne $cell} {
    lappend changed_cells $inst
  }
}
set changed_nets [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [lsort $pins]} {
    dict set changed_nets $name $net
  }
}
puts "eco: [llength $changed_cells] new, resized or moved cells"

# Wires of changed nets
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "eco: [destroy_wires [dict values $changed_nets]] wires of [dict size $changed_nets] changed nets removed"

global_route -end_incremental -congestion_report_file $flow_dir/logs/eco_congestion.rpt

# Detailed routing
# Next to new cells, an untouched net can lose its pin access and stop the
# router with DRT-1231. The nets named in the error lose their wires as well,
# and routing starts again.
for {set round 1} {1} {incr round} {
  if {![catch {
    detailed_route -output_drc $flow_dir/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]} {
    break
  }
  set blocked [dict create]
  foreach word [regsub -all {[^A-Za-z0-9_/\[\]\.\$]} $message " "] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      dict set blocked [$net getName] $net
    }
  }
  if {$round == 3 || ![string match *DRT-1231* $message] || [dict size $blocked] == 0} {
    error $message
  }
  puts "eco: routing round $round stopped, wires of [dict keys $blocked] removed"
  destroy_wires [dict values $blocked]
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
global_connect

write_db $::env(STAGE_OUTPUT)

# Figures on a new extraction
# Only now, with the database written, may RCX reorder the wires.
write_extraction $flow_dir/logs/eco_after.spef
read_extraction $flow_dir/logs/eco_after.spef
eco_figures "routed, extracted"
report_design_area
