# ==============================================================================
# cts_ports.tcl - port registers of a level with hardened blocks
# ==============================================================================

# Sourced by cts.tcl at a level with hardened blocks, at global scope, with
# the variables and procedures that cts.tcl has set up to this point.

# Port registers of a level with blocks
# Registers on the paths of the data ports, by the leaf buffer or clock gate
# that drives them. A leaf whose port registers are early against the latest
# leaf of their clock gets delay buffers ahead of it, since sign-off holds the
# port registers of a clock within 5% of the period of their mean.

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
# The latest leaf of each clock sets the target once, so that a leaf that
# overshoots by part of a delay buffer does not raise it.
set delayed 0
set latest [dict create]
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
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
  }
  dict for {key mean} $means {
    if {[dict get $latest [lindex $key 0]] - $mean > $::env(CTS_PORT_TOLERANCE)} {
      lappend early $key
    }
  }
  dict for {clock target} $latest {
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

# Clock buffers stay as built through repair
# Setup repair would otherwise swap the delay chains and tree buffers to
# faster cells (run TC2) and undo the alignment above.
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkdly|clkload|delaybuf)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
