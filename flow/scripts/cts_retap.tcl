# ==============================================================================
# cts_retap.tcl - tree legalized, late branches moved up the tree
# ==============================================================================

# Sourced by cts_feed.tcl at a level with hardened blocks, at global scope,
# before the feeds and the branches are aligned, with the variables and
# procedures that cts.tcl has set up to this point.

# Legal tree first
# The tree builder places its buffers at the centres of their sinks, over the
# SRAMs and inside the port fences, and legalization then moves them out by
# up to 40 um. Run TC15 measured port 2's slot branches at 731 ps against a
# median of 708 ps before legalization, and at 812 ps on the stage's output;
# extracted, they came 140 ps after port 1's (sign-off TS2 on layout TR8).
# The branches are therefore measured on the legalized tree.
detailed_placement
estimate_parasitics -placement

# Late branches
# A branch is a clock gate with the registers behind it, or a leaf buffer of
# registers with no gate. One whose registers' mean arrival at the slow
# corner is later than its clock's free-register median by more than
# CTS_ALIGN_TOLERANCE takes its clock from the net one level up the tree, in
# rounds, at most CTS_RETAP_LEVELS levels. The branches that end up early get
# delay buffers in cts.tcl, as every early gated branch does. A buffer left
# without loads is removed. The search stops below the buffers that feed the
# blocks and the SRAMs and below the root buffer.
proc retap_median {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc retap_remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Branches by the pin that takes the clock: the gate's clock pin or the leaf
# buffer's input
set retap_branches [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set gate [gate_of [$iterm getNet]]
  if {$gate ne ""} {
    dict lappend retap_branches [$gate getName]/CLK $pin
    continue
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    dict lappend retap_branches [[$driver getInst] getName]/A $pin
  }
}

set retap_targets [dict create]
dict for {port pins} $free_registers {
  dict set retap_targets $port [retap_median $pins]
}

set retapped 0
set removed 0
set late {}
for {set level 1} {$level <= $::env(CTS_RETAP_LEVELS)} {incr level} {
  set late {}
  dict for {input pins} $retap_branches {
    set iterm [sta::sta_to_db_pin [get_pins $input]]
    set port [root_port [$iterm getNet]]
    if {![dict exists $retap_targets $port]} {
      continue
    }
    set mean [mean_arrival $pins]
    if {$mean - [dict get $retap_targets $port] > $::env(CTS_ALIGN_TOLERANCE)} {
      lappend late [list $input $mean [dict get $retap_targets $port]]
    }
  }
  puts "cts: retap round $level: [llength $late] late branches"
  if {![llength $late]} {
    break
  }
  set moved 0
  foreach entry $late {
    lassign $entry input mean target
    set iterm [sta::sta_to_db_pin [get_pins $input]]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[regexp {^(clkbuf_root|clkbuf_feed|clkbuf_block|clkbuf_sram|clkdly)} [$driver_inst getName]] ||
        ![regexp {^BUF} [[$driver_inst getMaster] getName]]} {
      continue
    }
    set upper [[$driver_inst findITerm A] getNet]
    if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} {
      continue
    }
    set from [$net getName]
    $iterm disconnect
    $iterm connect $upper
    incr removed [retap_remove_unloaded $net]
    puts [format "cts:   %-60s %6.1f ps against %6.1f, from %s to %s" $input $mean $target \
      $from [$upper getName]]
    incr moved
    incr retapped
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $retapped branch inputs moved up the tree, $removed buffers left without loads removed,\
  [llength $late] branches still late"
