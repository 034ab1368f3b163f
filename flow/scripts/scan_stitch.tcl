# ==============================================================================
# scan_stitch.tcl - scan chains stitched by location
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]

# Chains of each clock
# Each entry: clock, then the scan_in/scan_out bits of its chains.
set chain_plan $::env(SCAN_CHAINS)

# Clock of a register
# Follows the clock pin's net back through buffers, inverters and clock gates
# to a clock port.
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Register order within one chain
# The chain's registers are split at their median x: it climbs the western
# half row band by row band, snaking in x, and comes down the eastern half, so
# that it starts and ends at the pin edge.
set band_height 2.16
proc snake {registers ascending} {
  global band_height
  set bands [dict create]
  foreach entry $registers {
    lassign $entry inst x y
    dict lappend bands [expr {int(floor($y / $band_height))}] $entry
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set flip 0
  foreach key $keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {$flip} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set flip [expr {!$flip}]
  }
  return $order
}

proc chain_order {registers} {
  set registers [lsort -real -index 1 $registers]
  set half [expr {[llength $registers] / 2}]
  set west [lrange $registers 0 [expr {$half - 1}]]
  set east [lrange $registers $half end]
  return [concat [snake $west 1] [snake $east 0]]
}

# Register order by clock branch
# With SCAN_ORDER set to branch, the registers of each clock gate, and those
# on the ungated clock, are snaked as groups from west to east. A shift path
# then crosses between branches only where one group ends, instead of between
# neighbours on different gates, whose arrivals differ by up to 180 ps at the
# top's fast corner (tree trial TC1: 22,640 hold buffers, most on SI pins).
# With SCAN_ORDER set to branch_return, the groups at even ranks from the west
# are passed on the way east and those at odd ranks on the way back, so that
# the chain ends beside the group where it starts, at the pin edge.
proc branch_order {registers {return_west 0}} {
  set groups [dict create]
  foreach entry $registers {
    set driver [net_driver [[[lindex $entry 0] findITerm CLK] getNet]]
    set branch root
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set branch [[$driver getInst] getName]
    }
    dict lappend groups $branch $entry
  }
  set ranked {}
  dict for {branch members} $groups {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $branch]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {$return_west} {
    set outward {}
    set back {}
    foreach {even odd} $ranked {
      lappend outward $even
      if {$odd ne ""} {
        set back [linsert $back 0 $odd]
      }
    }
    set ranked [concat $outward $back]
  }
  set order {}
  set ascending 1
  foreach item $ranked {
    lappend order {*}[snake [dict get $groups [lindex $item 1]] $ascending]
    set ascending [expr {!$ascending}]
  }
  return $order
}

# Synchronizer pairs
# A synchronizer's first stage is followed at once by its second stage, so
# that its output reaches only the next flop of the synchronizer. The second
# stages leave the list and return behind their first stages.
proc split_pairs {registers} {
  set by_name [dict create]
  foreach entry $registers {
    dict set by_name [[lindex $entry 0] getName] $entry
  }
  set seconds [dict create]
  foreach name [dict keys $by_name] {
    if {[regsub {/stage1(\\?\[\d+\\?\])?\$} $name {/stage2\1$} second] && [dict exists $by_name $second]} {
      dict set seconds $name [dict get $by_name $second]
    }
  }
  set moved {}
  foreach entry [dict values $seconds] {
    dict set moved [[lindex $entry 0] getName] 1
  }
  set singles {}
  foreach entry $registers {
    if {![dict exists $moved [[lindex $entry 0] getName]]} {
      lappend singles $entry
    }
  }
  return [list $singles $seconds]
}

proc join_pairs {order seconds} {
  set result {}
  foreach entry $order {
    lappend result $entry
    set name [[lindex $entry 0] getName]
    if {[dict exists $seconds $name]} {
      lappend result [dict get $seconds $name]
    }
  }
  return $result
}

# Registers by clock
set by_clock [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_of $inst]
  if {$clock eq ""} {
    puts "scan_stitch: no clock port found for [$inst getName]"
    incr unclocked
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
if {$unclocked > 0} {
  error "scan_stitch: $unclocked scan flops without a clock port"
}

# Nets and buffers at the ports
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc port_buffer {name location} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each own chain's scan_out low through one tie cell; the
# partitions drive the others
set own_bits {}
foreach {clock bits} $chain_plan {
  lappend own_bits {*}$bits
}
foreach bit $own_bits {
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  if {[$bterm getNet] ne "NULL"} {
    set net [$bterm getNet]
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Stitch
set report [open $flow_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-14s %-14s %7s" chain clock scan_in scan_out flops]
set stitched 0
foreach {clock bits} $chain_plan {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: no scan flops in clock $clock"
  }
  lassign [split_pairs [dict get $by_clock $clock]] registers seconds
  # The clock's registers are dealt to its chains by x, so that each chain
  # takes a slice of the level's width; with SCAN_SPLIT set to y, by y, so
  # that each chain spans the whole width in a band and can come back to its
  # pins (the top: chain 18 in the east third ended 355 um from scan_out[18]
  # on the west edge, -25.6 ps in run TR9).
  set split_index 1
  if {[info exists ::env(SCAN_SPLIT)] && $::env(SCAN_SPLIT) eq "y"} {
    set split_index 2
  }
  set registers [lsort -real -index $split_index $registers]
  puts "scan_stitch: $clock, [dict size $seconds] synchronizer pairs kept together"
  set chains [llength $bits]
  set total [llength $registers]
  for {set index 0} {$index < $chains} {incr index} {
    set bit   [lindex $bits $index]
    set first [expr {$index * $total / $chains}]
    set last  [expr {($index + 1) * $total / $chains - 1}]
    set members [lrange $registers $first $last]
    if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "branch"} {
      set order [join_pairs [branch_order $members] $seconds]
    } elseif {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "branch_return"} {
      set order [join_pairs [branch_order $members 1] $seconds]
    } else {
      set order [join_pairs [chain_order $members] $seconds]
    }

    # Input port to the first flop
    set in_bterm [$block findBTerm "scan_in\[$bit\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_bterm connect $in_net
    }
    set head [lindex $order 0 0]
    set in_buffer [port_buffer "scan_in_buffer_$bit" [$head getLocation]]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_${bit}_buffered"]
    [$in_buffer findITerm Y] connect $previous

    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }

    # Last flop to the output port
    set tail [lindex $order end 0]
    set out_bterm [$block findBTerm "scan_out\[$bit\]"]
    set out_net [odb::dbNet_create $block "scan_out\[$bit\]"]
    $out_bterm connect $out_net
    set out_buffer [port_buffer "scan_out_buffer_$bit" [$tail getLocation]]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    puts $report [format "%-6d %-8s %-14s %-14s %7d" $bit $clock "scan_in\[$bit\]" "scan_out\[$bit\]" [llength $order]]
    incr stitched [llength $order]
  }
}

# Every scan flop on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $report "total  $stitched of $scan_flops scan flops"
close $report
puts "scan_stitch: $stitched of $scan_flops scan flops on [expr {[llength $chain_plan] / 2}] clock groups"
if {$stitched != $scan_flops} {
  error "scan_stitch: [expr {$scan_flops - $stitched}] scan flops on no chain"
}

# Long chain wires and the new buffers
global_connect
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)
