# ==============================================================================
# load.tcl - libraries, database and constraints for a stage
# ==============================================================================

set platform  $::env(PLATFORM_DIR)
set flow_dir  $::env(FLOW_DIR)
set design    $::env(DESIGN_NAME)

# Corners
# Placement repairs at the slow corner alone; later stages name both.
set corners slow
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set corner_tags {slow SS fast FF typical TT}

set cell_families {
  AO      211120 .lib.gz
  INVBUF  220122 .lib.gz
  OA      211120 .lib.gz
  SIMPLE  211120 .lib.gz
  SEQ     220123 .lib
}

proc read_libraries {} {
  global platform corners corner_tags cell_families
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt $::env(ASAP7_USE_VT) {
      foreach {family version suffix} $cell_families {
        read_liberty -corner $corner \
          $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${version}${suffix}
      }
    }
    # SRAM views are typical only and serve every corner
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::env(BLOCK_VIEWS)]} {
      foreach view $::env(BLOCK_VIEWS) {
        read_liberty -corner $corner ${view}_${corner}.lib
      }
    }
  }
}

proc read_physical_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
      read_lef ${view}.lef
    }
  }
}

# Design
# A netlist starts the floorplan; every later stage reads the database of the
# stage before it, whose tracks the routing layers need.
proc load_design {source} {
  global design
  if {[file extension $source] eq ".v"} {
    read_physical_libraries
    read_libraries
    read_verilog $source
    link_design $design
  } else {
    read_db $source
    read_libraries
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  read_sdc $::env(SDC_FILE)
  load_parasitics_setup
  set_dont_use $::env(DONT_USE_CELLS)
}

# Wire parasitics
# The platform's clock wire estimate is 51 ohm/um, while a tree on M5 sees 19.
# M8 and M9 have no resistance in the platform, which stops power grid
# analysis (PSM-0021), so they take the extraction rules' values.
proc load_parasitics_setup {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Output pin of a net's driving cell, or an empty result
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Slack figures of a stage: hold with scan_en free, setup in the func mode,
# and the worst setup paths into logs/STAGE_paths.rpt
proc report_stage_figures {stage} {
  global corners flow_dir
  puts "$stage: hold, flow constraints, corners $corners"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  set_case_analysis 0 [get_ports scan_en]
  puts "$stage: setup, func mode, corners $corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/logs/${stage}_paths.rpt
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Detailed routing of every net that has guides and no wires
proc route_detailed {stage} {
  global flow_dir
  detailed_route \
    -output_drc $flow_dir/logs/${stage}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  if {![design_is_routed]} {
    error "$stage: nets left unrouted"
  }
}

