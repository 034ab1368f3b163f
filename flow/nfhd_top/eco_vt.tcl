# ==============================================================================
# eco_vt.tcl - nfhd_top ECO stage by threshold-voltage swaps alone
# ==============================================================================
#
# The top's ECO stage. It changes no wire: each cell that it touches takes the
# same cell at another threshold voltage, whose LEF differs from the original's
# only in the VT implant layers (all 212 ASAP7 cells, R against L and SL), so
# the routed wires stay as they are and the extraction of the routed top stays
# valid. The ECO with new cells and detailed routing (flow/scripts/eco.tcl)
# did not converge on the routed top: the router stopped with DRT-1231 on an
# unchanged flop's pin (trials TE2 to TE4), and where it ran it kept about 850
# M1 and 990 M2 spacing violations from its first iteration on (TE5, and TE1
# on layout TR8).
#
# Steps, on the extraction of the routed top (SS and FF, func mode for setup):
# - setup: cells on each path that misses ECO_SETUP_MARGIN take the fastest
#   VT, the worst path first, until no path misses it or no cell is left;
# - slew: the driver of each pin over its limit takes the fastest VT;
# - hold: a setup swap is taken back if the func mode's hold slack falls below
#   the lower of 0 and its value before the stage; sequential cells keep
#   their VT there. The capture flops of the hold misses then take the
#   slowest VT where that helps hold without costing setup.
# Setup or slew that still miss after the swaps are printed and left to
# sign-off; the stage fails if the swaps made hold worse.

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

# Extraction of the routed input in a session of its own, by eco.tcl
set spef $flow_dir/logs/eco_before.spef
exec env ECO_EXTRACTION=1 openroad -no_init -threads [thread_count] -exit flow/scripts/eco.tcl \
  >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set margin $::env(ECO_SETUP_MARGIN)

proc worst {args} {
  return [format %.2f [sta::worst_slack {*}$args]]
}
proc setup_wns {} {
  set_case_analysis 0 [get_ports scan_en]
  set wns [worst -max]
  unset_case_analysis [get_ports scan_en]
  return $wns
}
proc hold_wns {} {
  return [worst -min]
}
# Violators read from the report, taken with OpenROAD's tee: on TR19b
# with_output_to_variable gave no text for this report
proc slew_report {corner} {
  report_check_types -max_slew -violators -scenes $corner -digits 1
}
proc slew_violators {corner} {
  tee -quiet -variable text [list slew_report $corner]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc figures {label} {
  puts "eco_vt: $label: setup (func) [setup_wns] ps, hold [hold_wns] ps"
  report_check_types -max_slew -violators -digits 1
}

# The same cell at the VT "to" (SL the fastest, R the slowest), or "" where the
# cell is no ASAP7 cell, is at that VT already or has no such twin
proc twin {inst to} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> root vt] || $vt eq $to} {
    return ""
  }
  set cell [get_lib_cells -quiet */${root}$to]
  if {[llength $cell] == 0} {
    return ""
  }
  return [get_name [lindex $cell 0]]
}
proc fastest {inst} {
  return [twin $inst SL]
}
proc slowest {inst} {
  return [twin $inst R]
}

# Whether a cell drives a clock net: the paths' pins include their clock
# network, whose cells keep their VT
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A swap, checked against the LEF: same size, same pins
proc swap {inst libcell} {
  set before [$inst getMaster]
  set after [[ord::get_db] findMaster $libcell]
  if {$after eq "NULL" || [$after getWidth] != [$before getWidth]
      || [$after getHeight] != [$before getHeight]
      || [llength [$after getMTerms]] != [llength [$before getMTerms]]} {
    error "eco_vt: $libcell is no VT twin of [$before getName]"
  }
  replace_cell [$inst getName] $libcell
  return [$before getName]
}

figures "routed, extracted"
set hold_before [hold_wns]
set swaps {}

# Setup
# Sequential cells keep their VT: a faster clock-to-output would take hold
# from the next scan-in pin of the chain as well. Cells of the clock network
# keep theirs too. Hold is checked after each
# swap in the func mode, in which the setup paths are timed.
set_case_analysis 0 [get_ports scan_en]
set hold_floor [expr {min(0.0, [hold_wns])}]
for {set round 1} {$round <= 50} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  # Cells of the paths first: a swap makes the paths found before it invalid
  set names {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        lappend names [[sta::sta_to_db_inst $cell] getName]
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"
        || [[$inst getMaster] isSequential] || [drives_clock $inst]} {
      continue
    }
    set to [fastest $inst]
    if {$to eq ""} {
      continue
    }
    set from [swap $inst $to]
    if {[hold_wns] < $hold_floor} {
      swap $inst $from
    } else {
      lappend swaps [list $name $from $to]
      incr changed
    }
  }
  puts "eco_vt: setup round $round, [llength $ends] paths under the margin, $changed swaps"
  if {$changed == 0} {
    break
  }
}
unset_case_analysis [get_ports scan_en]

# Hold
# The capture flops of the hold misses take the slowest VT, where that leaves
# the total negative hold slack smaller, the worst no worse, and setup (func)
# at or above the lower of 0 and its value before. On TR19b both misses run
# from a partition's output pin straight to the flop's D pin.
set ends [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
set names {}
foreach end $ends {
  # A path's pins run from its endpoint back to its clock source
  set pin [lindex [[$end path] pins] 0]
  lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}
foreach name [lsort -unique $names] {
  set inst [$block findInst $name]
  set to [slowest $inst]
  if {$to eq ""} {
    puts "eco_vt: hold endpoint $name ([[$inst getMaster] getName]) has no slower VT"
    continue
  }
  set hold [hold_wns]
  set tns [sta::total_negative_slack_cmd min]
  set setup [setup_wns]
  set from [swap $inst $to]
  if {[hold_wns] < $hold || [sta::total_negative_slack_cmd min] <= $tns
      || [setup_wns] < min(0.0, $setup)} {
    puts "eco_vt: hold endpoint $name: $to leaves hold [hold_wns] ps and setup [setup_wns] ps, taken back"
    swap $inst $from
  } else {
    lappend swaps [list $name $from $to]
  }
}

# Slew
foreach corner $corners {
  foreach name [slew_violators $corner] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set to [fastest $inst]
      if {$to ne ""} {
        lappend swaps [list [$inst getName] [swap $inst $to] $to]
      } else {
        puts "eco_vt: slew at $corner: the driver of $name, [$inst getName] ([[$inst getMaster] getName]),\
          has no faster VT"
      }
    }
  }
}

foreach swap $swaps {
  puts "eco_vt: [join $swap { }]"
}
puts "eco_vt: [llength $swaps] cells swapped to another VT"
figures "after the swaps"

# Setup and slew that the swaps could not mend are left to sign-off; a hold
# that the swaps made worse stops the stage.
set missing {}
if {[setup_wns] < 0} {
  lappend missing "setup [setup_wns] ps"
}
foreach corner $corners {
  if {[llength [slew_violators $corner]]} {
    lappend missing "slew at $corner"
  }
}
if {[llength $missing]} {
  puts "eco_vt: still missing: [join $missing {, }]"
}
if {[hold_wns] < min(0.0, $hold_before)} {
  error "eco_vt: hold [hold_wns] ps against $hold_before ps before"
}
write_db $::env(STAGE_OUTPUT)
