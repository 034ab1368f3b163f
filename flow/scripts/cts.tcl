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
    set driver [net_driver $net]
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

# Hardened blocks' clock pins off the tree
# Balanced against a block's insertion, the tree builder delays every leaf of
# the register tree with buffer chains (up to 14 BUFx12 at the top, 200 ps of
# spread). Each block clock pin leaves the net here; after the tree it takes a
# buffer of its own from the clock root, and one delay chain ahead of the
# register tree aligns the registers with the blocks' registers.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set port [root_port $net]
    if {$port in $clock_ports} {
      lappend block_clocks [list $inst $iterm $port]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $block_clocks] block clock pins held off the tree"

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
# With CTS_SRAM_LEAD set they take an early branch of their own instead (below).
set leaf_srams $sram_clocks
if {[info exists ::env(CTS_SRAM_LEAD)]} {
  set leaf_srams {}
}
foreach entry $leaf_srams {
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

  # A buffer of its own beside the pin (the pins lie on the SRAM's west edge)
  # keeps the SRAM's clock pin load (25 fF) off the registers' leaf net
  set box [$pin getBBox]
  set name [string map {/ _} [$inst getName]]
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [list [$inst getName]/clk] \
    -location [list [expr {[$box xMin] / 1000.0 - 3.0}] [expr {($pin_y) / 1000.0}]] \
    -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
}

# Place of the scan register nearest a point, a legal site for a buffer
proc nearest_register {x y} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $location
      set best_distance $distance
    }
  }
  return $best
}

# Input pin of the buffer that drives a load pin
proc driver_input {load} {
  set driver [net_driver [[sta::sta_to_db_pin $load] getNet]]
  if {$driver eq ""} {
    error "cts: no driver of [get_full_name $load]"
  }
  return [get_pins [[$driver getInst] getName]/A]
}

# Early SRAM branches
# An SRAM's hold time (50 ps) is the same at every corner and exceeds the
# clock-to-output of the registers that feed it, so its clock must lead
# theirs. Its own clock-to-output (218 ps) leaves the read path room to give
# up that lead. The clock pins of a port are grouped by place, no group wider
# than CTS_SRAM_GROUP um, and each group takes a buffer of CTS_SRAM_BUFFER at
# its centre. Every group has a repeater chain of its own from a buffer at the
# register nearest the clock port, with no run longer than CTS_SRAM_RUN um,
# since one buffer across a whole row of SRAMs gave 80 ps of slew at its far
# pins. The groups are timed one by one once the gated branches are aligned
# (below).

# Half-perimeter in dbu of a list of {pin x y} entries
proc group_span {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set sram_branches {}
if {[info exists ::env(CTS_SRAM_LEAD)]} {
  set group_limit [expr {round($::env(CTS_SRAM_GROUP) * 1000)}]
  set run_limit [expr {$::env(CTS_SRAM_RUN) * 1000.0}]
  foreach port [lsort -unique [lmap entry $sram_clocks {lindex $entry 1}]] {
    set root [[$block findBTerm $port] getNet]
    set members {}
    foreach entry $sram_clocks {
      lassign $entry inst entry_port
      if {$entry_port eq $port} {
        set iterm [$inst findITerm clk]
        $iterm connect $root
        set box [$iterm getBBox]
        lappend members [list [$inst getName]/clk [expr {([$box xMin] + [$box xMax]) / 2}] \
                                                   [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }

    # Groups by place
    # The two groups whose union is narrowest merge while the union stays
    # within the limit.
    set groups [lmap member $members {list $member}]
    while {[llength $groups] > 1} {
      set best ""
      set best_span $group_limit
      for {set i 0} {$i < [llength $groups]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
          set span [group_span [concat [lindex $groups $i] [lindex $groups $j]]]
          if {$span <= $best_span} {
            set best [list $i $j]
            set best_span $span
          }
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best i j
      set merged [concat [lindex $groups $i] [lindex $groups $j]]
      set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
    }

    # Buffer at the register nearest the clock port
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lassign [nearest_register [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]] root_x root_y

    # Group buffer at the centre of its pins, which lies in the channel of a
    # facing pair, then repeaters back to the port buffer, each at the
    # register nearest its share of the line
    set heads {}
    set group 0
    foreach members $groups {
      set xs [lmap member $members {lindex $member 1}]
      set ys [lmap member $members {lindex $member 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set name clkbuf_sram_${port}_$group
      set pins [lmap member $members {get_pins [lindex $member 0]}]
      insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [lmap member $members {lindex $member 0}] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name net_$name
      set input [driver_input [lindex $pins 0]]
      lappend sram_branches $port $group $input $pins

      set runs [expr {int(ceil((abs($x - $root_x) + abs($y - $root_y)) / $run_limit))}]
      for {set step [expr {$runs - 1}]} {$step > 0} {incr step -1} {
        lassign [nearest_register [expr {round($root_x + ($x - $root_x) * $step / double($runs))}] \
                                  [expr {round($root_y + ($y - $root_y) * $step / double($runs))}]] repeater_x repeater_y
        set name clkbuf_sram_${port}_${group}_$step
        insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [list [get_full_name $input]] \
          -location [list [expr {$repeater_x / 1000.0}] [expr {$repeater_y / 1000.0}]] \
          -buffer_name $name -net_name net_$name
        set input [driver_input $input]
      }
      lappend heads [get_full_name $input]
      puts [format "cts: %s: group %d, %d SRAM clock pins within %.1f um, buffer at (%.1f, %.1f), %d repeaters" \
        $port $group [llength $members] [expr {[group_span $members] / 1000.0}] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [expr {$runs - 1}]]
      incr group
    }

    # The port buffer keeps the port's own net short, so that the register
    # tree keeps its insertion delay.
    set name clkbuf_sram_${port}_root
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $heads \
      -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]] -buffer_name $name -net_name net_$name
    puts [format "cts: %s: SRAM branches driven from (%.1f, %.1f)" $port [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]
  }
}

# Clock gate ahead of a register
# Follows the register's clock net back through buffers to a clock gate; a
# register with none on the way gives an empty result.
proc gate_of {net} {
  for {set depth 0} {$depth < 4096} {incr depth} {
    set driver [net_driver $net]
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

# Mean clock arrival of pins at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay buffer ahead of some load pins, beside the first of them
proc delay_ahead {loads name} {
  set first [sta::sta_to_db_pin [lindex $loads 0]]
  lassign [[$first getInst] getLocation] x y
  insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [lmap pin $loads {get_full_name $pin}] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name net_$name
  return [driver_input [lindex $loads 0]]
}

# Free registers by clock port
set free_registers [dict create]
foreach leaf $leaves {
  lassign $leaf net port
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [$iterm getIoType] eq "INPUT"} {
      dict lappend free_registers $port [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# Blocks' clock feeds (cts_feed.tcl)
if {[llength $block_clocks]} {
  source flow/scripts/cts_feed.tcl
}

# Gated branches against the free tree
# The registers behind each clock gate, by mean arrival at the slow corner,
# against the free registers' median of the same clock. A branch that is
# early by more than the tolerance gets delay buffers ahead of its gate.
estimate_parasitics -placement
set medians [dict create]
dict for {port pins} $free_registers {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  dict set medians $port [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "cts: %s: free registers from %.1f to %.1f ps, median %.1f" $port [lindex $arrivals 0] \
    [lindex $arrivals end] [dict get $medians $port]]
}
set branches [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set gate [gate_of [$iterm getNet]]
  if {$gate ne ""} {
    dict lappend branches [$gate getName] $pin
  }
}
set delayed 0
dict for {gate pins} $branches {
  set gate_pin [get_pins $gate/CLK]
  set port [root_port [[sta::sta_to_db_pin $gate_pin] getNet]]
  if {![dict exists $medians $port]} {
    puts "cts:   $gate: no free registers of its clock to align with"
    continue
  }
  set target [dict get $medians $port]
  set loads [list $gate_pin]
  for {set step 0} {$step <= $::env(CTS_ALIGN_STEPS)} {incr step} {
    set mean [mean_arrival $pins]
    if {$target - $mean <= $::env(CTS_ALIGN_TOLERANCE) || $step == $::env(CTS_ALIGN_STEPS)} {
      break
    }
    set loads [list [delay_ahead $loads clkdly_gate_$delayed]]
    incr delayed
    estimate_parasitics -placement
  }
  puts [format "cts:   %-44s %4d registers, mean %6.1f ps against %6.1f, %d delay buffers" $gate [llength $pins] \
    $mean $target $step]
}
puts "cts: $delayed delay buffers ahead of clock gates"

# Early SRAM branches against the free tree
# Delay buffers ahead of each group buffer bring its SRAM clock pins' mean
# arrival at the slow corner to the free registers' median less CTS_SRAM_LEAD.
set count 0
foreach {port group branch_input sram_pins} $sram_branches {
  set target [expr {[dict get $medians $port] - $::env(CTS_SRAM_LEAD)}]
  set loads [list $branch_input]
  for {set step 0} {$step <= $::env(CTS_ALIGN_STEPS)} {incr step} {
    estimate_parasitics -placement
    set arrival [mean_arrival $sram_pins]
    puts [format "cts: %s: group %d SRAM clocks at %.1f ps, target %.1f ps" $port $group $arrival $target]
    if {$target - $arrival <= $::env(CTS_ALIGN_TOLERANCE)} {
      break
    }
    if {$step == $::env(CTS_ALIGN_STEPS)} {
      error "cts: $port: group $group SRAM clocks not at their target after $step delay buffers"
    }
    set loads [list [delay_ahead $loads clkdly_sram_${port}_${group}_$count]]
    incr count
  }
  if {$arrival - $target > $::env(CTS_ALIGN_TOLERANCE)} {
    error [format "cts: %s: group %d SRAM clocks at %.1f ps, later than their target of %.1f ps" $port $group \
      $arrival $target]
  }
  foreach pin $sram_pins {
    puts [format "cts:   %-36s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
if {[llength $sram_branches]} {
  puts "cts: $count delay buffers ahead of the SRAM groups"
}

# Port registers of a level with blocks (cts_ports.tcl)
if {[llength $block_clocks]} {
  source flow/scripts/cts_ports.tcl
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

# Clock buffers free again, since global_connect skips an instance that is
# marked do-not-touch and would leave its supply pins open
if {[llength $block_clocks]} {
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkdly|clkload|delaybuf)} [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)

# Figures
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_stage_figures cts
report_design_area
