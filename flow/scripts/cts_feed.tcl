# ==============================================================================
# cts_feed.tcl - clock feeds of hardened blocks against the register tree
# ==============================================================================

# Sourced by cts.tcl at a level with hardened blocks, at global scope, with
# the variables and procedures that cts.tcl has set up to this point.

# Blocks' clock feeds
# Each block clock pin gets a buffer just outside the block. The feeds hang on
# a tree of their own, one buffer at the centre of each column of pins and one
# at the centre of the columns, so that every block pin sees the same arrival.
# The blocks' registers are then clocked at the pins' arrival plus the
# insertion that the view gives; a chain of delay buffers ahead of the register
# tree, or ahead of the feed tree, brings the two together.

# The tree is legalized and its late branches moved up first (cts_retap.tcl)
source flow/scripts/cts_retap.tcl

# The view's clock tree arcs span the block's earliest and latest clock pin.
# The earliest is an SRAM on the block's early branch, which leads its
# registers by design (130 ps in run C4), so the registers' arrival is the
# latest arc: the block's register tree is balanced, its port registers lie
# within 5% of the period of their mean at the block's sign-off, and their
# mean (345.0 ps at SS in run S2b) lies within a few ps of the latest arc
# (346.2 ps). The midpoint of the two arcs (260 ps) clocked the top's
# registers 85 ps early in tree trial TC4 and failed hold on 16,094
# endpoints (OW-15).
set view [lindex $::env(BLOCK_VIEWS) 0]
set file [open ${view}_slow.lib]
set text [read $file]
close $file
foreach arc {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $arc]
  if {![regexp $pattern $text - tree_path($arc)]} {
    error "cts: no ${arc}_clock_tree_path in ${view}_slow.lib"
  }
}
set insertion $tree_path(max)
puts [format "cts: block insertion %.1f ps at SS (tree paths %.1f to %.1f) from %s" $insertion \
  $tree_path(min) $tree_path(max) ${view}_slow.lib]

# Clock pins over the slew target
# Estimated wires are shorter than routed ones, so the target lies below the
# sign-off limit. The driver of a slow net is sized up first; pins that are
# still slow then get a buffer of their own at their centre, since the
# slew of a long leaf wire does not yield to drive strength.
set larger [dict create BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
                        BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R]
set isolated 0
foreach pass {size isolate} {
  estimate_parasitics -placement
  set slow_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::env(CTS_CLOCK_SLEW)} {
      dict lappend slow_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  puts "cts: $pass: [dict size $slow_pins] clock nets over $::env(CTS_CLOCK_SLEW) ps"
  dict for {name pins} $slow_pins {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq ""} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$pass eq "size"} {
      if {[dict exists $larger $master]} {
        set driver_pin [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
        replace_cell [$driver_pin instance] [dict get $larger $master]
        puts "cts: [[$driver getInst] getName] sized up to [dict get $larger $master] for [llength $pins] clock pins"
      }
      continue
    }
    set xs [lmap pin $pins {lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0}]
    set ys [lmap pin $pins {lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 1}]
    set name clkbuf_near_$isolated
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins [lmap pin $pins {get_full_name $pin}] \
      -location [list [expr {[tcl::mathop::+ {*}$xs] / 1000.0 / [llength $xs]}] \
                      [expr {[tcl::mathop::+ {*}$ys] / 1000.0 / [llength $ys]}]] \
      -buffer_name $name -net_name net_$name
    puts "cts: [llength $pins] clock pins of $name on a buffer of their own"
    incr isolated
  }
}

set count 0
set feed_buffer $::env(CTS_ROOT_BUFFER)
foreach port [lsort -unique [lmap entry $block_clocks {lindex $entry 2}]] {
  set root [[$block findBTerm $port] getNet]
  set tree_loads [lmap iterm [$root getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

  # Feed buffer beside each block pin
  set feeds {}
  set columns [dict create]
  foreach entry $block_clocks {
    lassign $entry inst iterm entry_port
    if {$entry_port ne $port} {
      continue
    }
    $iterm connect $root
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set edges [list [expr {$x - [$box xMin]}] W [expr {[$box xMax] - $x}] E \
                    [expr {$y - [$box yMin]}] S [expr {[$box yMax] - $y}] N]
    set side [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
    switch $side {
      W {set x [expr {[$box xMin] - 2000}]}
      E {set x [expr {[$box xMax] + 2000}]}
      S {set y [expr {[$box yMin] - 2000}]}
      N {set y [expr {[$box yMax] + 2000}]}
    }
    set name clkbuf_block_[$inst getName]
    insert_buffer -buffer_cell $feed_buffer \
      -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name net_$name
    set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend feeds $load
    dict lappend columns [expr {round($x / 20000.0)}] [list [driver_input $load] $x $y]
  }

  # Column buffers, then one at the centre of the columns
  set column_inputs {}
  set centre_x 0.0
  set centre_y 0.0
  dict for {column members} $columns {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set name clkbuf_feed_${port}_$column
    insert_buffer -buffer_cell $feed_buffer -load_pins [lmap member $members {get_full_name [lindex $member 0]}] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name net_$name
    lappend column_inputs [driver_input [lindex $members 0 0]]
    set centre_x [expr {$centre_x + $x / [dict size $columns]}]
    set centre_y [expr {$centre_y + $y / [dict size $columns]}]
  }
  set name clkbuf_feed_${port}
  insert_buffer -buffer_cell $feed_buffer -load_pins [lmap pin $column_inputs {get_full_name $pin}] \
    -location [list [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]] -buffer_name $name -net_name net_$name
  set feed_inputs [list [driver_input [lindex $column_inputs 0]]]

  # Root buffer beside the port
  # The port's driving cell would otherwise carry the wires to the register
  # tree and to the feed tree.
  set box [[$block findBTerm $port] getBBox]
  set name clkbuf_root_${port}
  insert_buffer -buffer_cell $feed_buffer \
    -load_pins [lmap pin [concat $tree_loads $feed_inputs] {get_full_name $pin}] \
    -location [list [expr {[$box xMax] / 1000.0 + 3.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
    -buffer_name $name -net_name net_$name

  # Arrivals without derates
  # The block's insertion lies midway between its early and late arrivals,
  # as do the port budgets' mean arrivals on both sides, and with both
  # corners loaded the early arrival is the fast corner's. The registers and
  # the feeds are therefore compared at nominal delays; the constraints are
  # read again once the blocks are aligned.
  unset_timing_derate
  set registers [dict get $free_registers $port]
  for {set step 0} {$step <= $::env(CTS_ALIGN_STEPS)} {incr step} {
    estimate_parasitics -placement
    set block_arrival [expr {[mean_arrival $feeds] + $insertion}]
    set register_arrival [mean_arrival $registers]
    set gap [expr {$block_arrival - $register_arrival}]
    puts [format "cts: %s: blocks' registers at %.1f ps, free registers at %.1f ps, gap %+.1f ps" $port \
      $block_arrival $register_arrival $gap]
    if {abs($gap) <= $::env(CTS_ALIGN_TOLERANCE)} {
      break
    }
    if {$step == $::env(CTS_ALIGN_STEPS)} {
      error "cts: $port: blocks and registers not aligned after $step delay buffers"
    }
    if {$gap > 0} {
      set tree_loads [list [delay_ahead $tree_loads clkdly_tree_${port}_$count]]
    } else {
      set feed_inputs [list [delay_ahead $feed_inputs clkdly_block_${port}_$count]]
    }
    incr count
  }
  foreach pin $feeds {
    puts [format "cts: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
puts "cts: $count delay buffers between the blocks and the register tree"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
