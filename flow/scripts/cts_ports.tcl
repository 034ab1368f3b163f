# ==============================================================================
# cts_ports.tcl - port registers of a level with hardened blocks
# ==============================================================================

# Sourced by cts.tcl at a level with hardened blocks, at global scope, with
# the variables and procedures that cts.tcl has set up to this point.

# Port registers of a level with blocks
# Registers on the paths of the data ports, by the leaf buffer or clock gate
# that drives them. A leaf whose port registers are early against the free
# registers' median of their clock gets delay buffers ahead of it, since
# sign-off holds the port registers of a clock within 5% of the period of
# their mean, and the port budgets count from the mean of all registers.

set skipped [concat $clock_ports rst_n mac_rst_n scan_en test_mode]
set port_pins {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skipped && ![string match scan_in* [get_full_name $port]]} {
    lappend port_pins {*}[get_fanout -from $port -endpoints_only -flat]
  }
}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend port_pins {*}[get_fanin -to $port -startpoints_only -flat]
  }
}
set port_groups [dict create]
foreach pin $port_pins {
  if {[get_property $pin direction] eq "output" || ![$pin is_leaf]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $clock_pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  set key [list [get_full_name [lindex $clocks 0]] [[$driver getInst] getName]]
  if {![dict exists $port_groups $key] || $clock_pin ni [dict get $port_groups $key]} {
    dict lappend port_groups $key $clock_pin
  }
}
set loads [dict create]
dict for {key pins} $port_groups {
  set driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set driver [[net_driver $driver] getInst]
  set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  dict set loads $key [list [get_pins [$driver getName]/$input]]
}
# The target is the free registers' median. Run TC6 aimed at the latest leaf
# instead, which clocked the output registers 51 ps after the register that
# the port budgets count from at FF, and hold repair then loaded eq_ready's
# setup paths. A clock without free registers takes its latest leaf, fixed
# once, so that a leaf that overshoots by part of a delay buffer does not
# raise it.
set delayed 0
set targets [dict create]
for {set step 0} {$step <= 4} {incr step} {
  estimate_parasitics -placement
  set early {}
  set means [dict create]
  dict for {key pins} $port_groups {
    dict set means $key [mean_arrival $pins]
  }
  if {$step == 0} {
    dict for {key mean} $means {
      set clock [lindex $key 0]
      if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} {
        dict set targets $clock $mean
      }
    }
    dict for {clock target} $targets {
      if {[dict exists $medians $clock]} {
        dict set targets $clock [dict get $medians $clock]
      }
    }
  }
  dict for {key mean} $means {
    if {[dict get $targets [lindex $key 0]] - $mean > $::env(CTS_PORT_TOLERANCE)} {
      lappend early $key
    }
  }
  dict for {clock target} $targets {
    set values {}
    dict for {key mean} $means {
      if {[lindex $key 0] eq $clock} {
        lappend values $mean
      }
    }
    puts [format "cts: %s: %d leaves of port registers from %.1f to %.1f ps, target %.1f, %d early" $clock \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target \
      [llength [lsearch -all -index 0 $early $clock]]]
  }
  if {![llength $early] || $step == 4} {
    break
  }
  foreach key $early {
    dict set loads $key [list [delay_ahead [dict get $loads $key] clkdly_port_$delayed]]
    incr delayed
  }
}
puts "cts: $delayed delay buffers ahead of port register leaves"

# SRAM groups against the registers that drive them
# The SRAM groups lead the free registers' median by CTS_SRAM_LEAD, but the
# registers that select an SRAM's write data can sit on a later leaf: in run
# TR9a (tree TC16) port 2's source select was clocked 195 ps after its SRAM on
# global-route estimates and its write data missed setup by 75 ps. A group
# whose SRAM clocks lead the latest register in the fan-in of their inputs by
# more than CTS_SRAM_LEAD and the tolerance gets delay buffers ahead of its
# group buffer. Hold on the write inputs from earlier registers is left to
# hold repair, which has the setup to spend there.
set sram_delayed 0
foreach {port group branch_input sram_pins} $sram_branches {
  set launchers {}
  foreach clock_pin $sram_pins {
    set inst [[sta::sta_to_db_pin $clock_pin] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" &&
          [[$iterm getMTerm] getName] ne "clk"} {
        lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[$pin is_top_level_port] || ![$pin is_leaf]} {
        continue
      }
      set start [sta::sta_to_db_inst [$pin instance]]
      if {$start ne "NULL" && [string match SDFH* [[$start getMaster] getName]]} {
        lappend launchers [get_pins [$start getName]/CLK]
      }
    }
  }
  if {![llength $launchers]} {
    continue
  }
  set loads [list $branch_input]
  for {set step 0} {$step <= $::env(CTS_ALIGN_STEPS)} {incr step} {
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap pin [lsort -unique $launchers] {get_property $pin arrival_max_rise}]]
    set arrival [mean_arrival $sram_pins]
    set lead [expr {$latest - $arrival}]
    puts [format "cts: %s: group %d SRAM clocks at %.1f ps, latest of %d driving registers at %.1f ps, lead %.1f" \
      $port $group $arrival [llength [lsort -unique $launchers]] $latest $lead]
    if {$lead - $::env(CTS_SRAM_LEAD) <= $::env(CTS_ALIGN_TOLERANCE) || $step == $::env(CTS_ALIGN_STEPS)} {
      break
    }
    set loads [list [delay_ahead $loads clkdly_sramlead_${port}_${group}_$sram_delayed]]
    incr sram_delayed
  }
}
puts "cts: $sram_delayed delay buffers ahead of SRAM groups for their driving registers"

# Blocks against their boundary registers
# The feed was aligned to the free registers' mean before the gated branches
# were brought to the median, and most of the top's registers at the block
# pins are gated (the capture slots). Trial TC5 left the blocks' registers
# 35 to 60 ps ahead of the slots, which costs hold on every partition output.
# The feed therefore follows the registers on the block pins' paths, by the
# same nominal arrivals as above.
unset_timing_derate
set block_pins {}
set feed_pins [dict create]
foreach entry $block_clocks {
  lassign $entry inst iterm port
  dict lappend feed_pins $port [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  foreach pin_iterm [$inst getITerms] {
    if {[$pin_iterm getNet] ne "NULL" && [[$pin_iterm getNet] getSigType] eq "SIGNAL"} {
      lappend block_pins [get_pins [$inst getName]/[[$pin_iterm getMTerm] getName]]
    }
  }
}
set boundary [dict create]
foreach pin [concat [get_fanout -from $block_pins -endpoints_only -flat] \
                    [get_fanin -to $block_pins -startpoints_only -flat]] {
  if {![$pin is_leaf]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set boundary [$inst getName] 1
  }
}
set realigned 0
dict for {port pins} $feed_pins {
  set boundary_clocks {}
  foreach name [dict keys $boundary] {
    set clock_pin [get_pins $name/CLK]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq $port} {
      lappend boundary_clocks $clock_pin
    }
  }
  # Block pin, its feed buffer, the column buffer, then the feed tree's root
  set feed_loads [list [driver_input [driver_input [driver_input [lindex $pins 0]]]]]
  for {set step 0} {$step <= $::env(CTS_ALIGN_STEPS)} {incr step} {
    estimate_parasitics -placement
    set block_arrival [expr {[mean_arrival $pins] + $insertion}]
    set boundary_arrival [mean_arrival $boundary_clocks]
    puts [format "cts: %s: blocks' registers at %.1f ps, %d boundary registers at %.1f ps" $port $block_arrival \
      [llength $boundary_clocks] $boundary_arrival]
    if {$boundary_arrival - $block_arrival <= $::env(CTS_ALIGN_TOLERANCE) || $step == $::env(CTS_ALIGN_STEPS)} {
      break
    }
    set feed_loads [list [delay_ahead $feed_loads clkdly_boundary_${port}_$realigned]]
    incr realigned
  }
}
puts "cts: $realigned delay buffers ahead of the block feeds for the boundary registers"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Clock buffers stay as built through repair
# Setup repair would otherwise swap the delay chains and tree buffers to
# faster cells (run TC2) and undo the alignment above.
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkdly|clkload|delaybuf)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
