# ==============================================================================
# cts.tcl - clock tree, SRAM clocks on the register tree, repair
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

set block [ord::get_db_block]
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock port behind a net
# Follows the net's driver back through buffers and inverters; a clock gate
# on the way gives an empty result.
proc root_port {net} {
  for {set depth 0} {$depth < 4096} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# SRAM clock pins off the tree
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join a leaf
# net of the same clock's register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    set port [root_port [$iterm getNet]]
    if {$port eq ""} {
      error "cts: no clock port behind [$inst getName]/clk"
    }
    lappend sram_clocks [list $inst $port]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# Tree
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS)

# Leaf nets of the ungated tree
# A leaf net drives register clock pins from a tree buffer with no clock gate
# between it and the clock port. Each is kept with its port and the place of
# its buffer.
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[dict exists $seen $name] || [llength [$net getBTerms]] > 0} {
    continue
  }
  dict set seen $name 1
  set port [root_port $net]
  if {$port eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net $port {*}[[$iterm getInst] getLocation]]
    }
  }
}

set ports [dict create]
foreach leaf $leaves {
  dict incr ports [lindex $leaf 1]
}
dict for {port count} $ports {
  puts "cts: $count leaf nets of the $port register tree"
}

# SRAM clock pins onto the leaf net whose buffer is nearest
foreach entry $sram_clocks {
  lassign $entry inst port
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_port x y
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of the $port register tree for [$inst getName]"
  }
  $pin connect $best
  puts [format "cts: %s clock on %s of %s, buffer %.1f um away" [$inst getName] [$best getName] $port \
    [expr {$best_distance / 1000.0}]]
}

# Clock gate ahead of a register
# Follows the register's clock net back through buffers to a clock gate; a
# register with none on the way gives an empty result.
proc gate_of {net} {
  for {set depth 0} {$depth < 4096} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Gated branches against the free tree
# The registers behind each clock gate, by mean arrival at the slow corner,
# against the free registers' median.
estimate_parasitics -placement
set free {}
set branches [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set gate [gate_of [$iterm getNet]]
  if {$gate eq ""} {
    lappend free $arrival
  } else {
    dict lappend branches [$gate getName] $arrival
  }
}
set free [lsort -real $free]
puts [format "cts: free registers from %.1f to %.1f ps, median %.1f" [lindex $free 0] [lindex $free end] \
  [lindex $free [expr {[llength $free] / 2}]]]
dict for {gate arrivals} $branches {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts:   %-44s %4d registers, mean %6.1f ps" $gate [llength $arrivals] $mean]
}

# Constraints with the built tree
# The port budgets count from the mean clock arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
detailed_placement

# Setup repair in the func mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# Hold repair with scan_en free
# Shift paths from QN to the next SI need hold buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)

# Figures
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
puts "cts: hold, flow constraints, corners $corners"
report_worst_slack -min -digits 1
report_tns -min -digits 1
set_case_analysis 0 [get_ports scan_en]
puts "cts: setup, func mode, corners $corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $flow_dir/logs/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
