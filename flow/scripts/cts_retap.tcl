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

# Late gated branches
# A branch is a clock gate with the registers behind it. One whose registers'
# mean arrival at the slow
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

# Branches by the gate's clock pin. Leaf buffers of free registers stay where
# the tree builder put them: moved up a level, they came 30 to 60 ps early,
# with nothing to delay them again, and the free registers then spread from
# 574 to 1018 ps (first trial of tree run TC16).
set retap_branches [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set gate [gate_of [$iterm getNet]]
  if {$gate ne ""} {
    dict lappend retap_branches [$gate getName]/CLK $pin
  }
}

set retap_targets [dict create]
dict for {port pins} $free_registers {
  dict set retap_targets $port [retap_median $pins]
}

set retapped 0
set reverted 0
set removed 0
set late {}
set fixed {}
set vacated {}
for {set level 1} {$level <= $::env(CTS_RETAP_LEVELS)} {incr level} {
  set late {}
  dict for {input pins} $retap_branches {
    if {$input in $fixed} {
      continue
    }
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
  set moves {}
  foreach entry $late {
    lassign $entry input mean target
    set iterm [sta::sta_to_db_pin [get_pins $input]]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend fixed $input
      continue
    }
    set driver_inst [$driver getInst]
    if {[regexp {^(clkbuf_root|clkbuf_feed|clkbuf_block|clkbuf_sram|clkdly)} [$driver_inst getName]] ||
        ![regexp {^BUF} [[$driver_inst getMaster] getName]]} {
      lappend fixed $input
      continue
    }
    set upper [[$driver_inst findITerm A] getNet]
    if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} {
      lappend fixed $input
      continue
    }
    # Reach: a gate takes no clock from a driver more than CTS_RETAP_REACH um
    # away. Port 3's record gate 8 took its clock in tree run TC19 from
    # clknet_2_3__leaf_clk, driven from x = 263.2 um across the column's SRAM
    # pair to x = 351 um; on a global route such a net is far longer than its
    # placement estimate (scratch run TR12h: that gate's registers 19.7 ps
    # later at FF than on placement, and those of port 3's slot 3, behind a
    # leaf net of the tree builder across the same pair, 92.7 ps later).
    set upper_driver [net_driver $upper]
    if {[info exists ::env(CTS_RETAP_REACH)] && $upper_driver ne ""} {
      lassign [[$upper_driver getInst] getLocation] ux uy
      lassign [[$iterm getInst] getLocation] gx gy
      set reach [expr {(abs($ux - $gx) + abs($uy - $gy)) / double([$block getDbUnitsPerMicron])}]
      if {$reach > $::env(CTS_RETAP_REACH)} {
        lappend fixed $input
        puts [format "cts:   %-60s stays, %s drives from %.1f um away" $input [$upper getName] $reach]
        continue
      }
    }
    $iterm disconnect
    $iterm connect $upper
    lappend moves [list $input $net $upper $mean $target]
  }
  if {![llength $moves]} {
    break
  }
  estimate_parasitics -placement

  # A move whose branch came no earlier goes back, since the wire up to the
  # next level can cost more than the buffers it skips; the branch then stays.
  set back 0
  foreach move $moves {
    lassign $move input net upper mean target
    set now [mean_arrival [dict get $retap_branches $input]]
    if {$now >= $mean - 1.0} {
      set iterm [sta::sta_to_db_pin [get_pins $input]]
      $iterm disconnect
      $iterm connect $net
      lappend fixed $input
      incr back
      incr reverted
      puts [format "cts:   %-60s %6.1f ps against %6.1f, stays on %s (%.1f ps from %s)" $input $mean $target \
        [$net getName] $now [$upper getName]]
    } else {
      lappend vacated [$net getName]
      incr retapped
      puts [format "cts:   %-60s %6.1f ps against %6.1f, now %6.1f ps from %s instead of %s" $input $mean \
        $target $now [$upper getName] [$net getName]]
    }
  }
  if {$back} {
    estimate_parasitics -placement
  }
}
foreach name [lsort -unique $vacated] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [retap_remove_unloaded $net]
  }
}
estimate_parasitics -placement
puts "cts: $retapped moves up the tree, $reverted moves taken back, $removed buffers left without loads removed,\
  [llength $late] branches late in the last round"
