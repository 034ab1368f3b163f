# ==============================================================================
# grt_stage.tcl - top global routing stage: setup margin of the repair
# ==============================================================================

# Setup margin
# The top's setup repair on global-route parasitics aims GRT_SETUP_MARGIN ps
# above zero instead of SETUP_SLACK_MARGIN. Run TR8 lost 11.8 ps of setup from
# its global route (-29.6 ps) to extraction (-41.4 ps), and the top has no ECO
# stage in its chain (trial TE1).
rename repair_timing repair_timing_grt
proc repair_timing {args} {
  if {"-setup" in $args} {
    set at [lsearch -exact $args -setup_margin]
    if {$at >= 0} {
      set args [lreplace $args [expr {$at + 1}] [expr {$at + 1}] $::env(GRT_SETUP_MARGIN)]
    }
  }
  # With GRT_HOLD_ALLOW_SETUP set, hold repair may insert buffers on drivers
  # whose other paths miss setup (scratch runs TR14 and TR15; in their first
  # repair, as in TR12's, it made no difference: 4 hold buffers, -24.3 ps).
  if {"-hold" in $args && [info exists ::env(GRT_HOLD_ALLOW_SETUP)] && $::env(GRT_HOLD_ALLOW_SETUP)} {
    lappend args -allow_setup_violations
  }
  repair_timing_grt {*}$args
}

# Routes again after repair
# The incremental route of the nets that repair and legalization changed ran
# for over 75 minutes in its maze routing without ending in run TR9, where the
# stage's first route takes 7.5 to 9.5 minutes; in TR6 and TR7 it also moved
# the figures far from repair's (OW-24). TR9b routed every net again instead,
# and printed EST-0026 (missing route to pin) from its third overflow
# iteration on; it was still in its 19th when stopped. The repair had left the
# parasitics on global-route estimates, which the routes under way invalidate.
# In TR10a, with placement estimates and no critical-net ordering, the full
# route printed no EST-0026 but needed over 52 overflow iterations, a minute
# each and slowing, where the first route needs 20 (stopped).
# GRT_REROUTE chooses the route after repair, both on placement estimates:
#   incremental  the changed nets only, as the stock flow does
#   full         every net, with GRT_REROUTE_ITERATIONS overflow iterations,
#                leaving what overflow remains to detailed routing
# SRAM clock nets without their non-default rule
# TR10f's full route after repair was left with overflow after 30 iterations
# and took the tree's double-spacing rule off port 3's SRAM group net, then
# port 1's, one net each 30 iterations; TR10i's incremental route sat in its
# maze routing as TR9's did (stack seen with gdb). The SRAMs' pins all lie on
# their west edge, where the group buffers' nets, the delay chains ahead of
# them and the write inputs' hold buffers meet. Those nets, two pins each,
# one on an SRAM, and at most GRT_SRAM_RULE_LENGTH um long, route at the
# default spacing from the start (GRT_SRAM_RULE = default; tree keeps the
# tree's rule). The tree's other SRAM nets, the group roots and the repeaters
# of each branch's run, keep the rule, because their lead sets the SRAM write
# inputs' hold.
proc sram_clock_nets_default_rule {} {
  set limit [ord::microns_to_dbu $::env(GRT_SRAM_RULE_LENGTH)]
  set cleared 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match *sram* [$net getName]] || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set at_sram 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        set at_sram 1
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$at_sram && $pins == 2 && $length <= $limit} {
      $net setNonDefaultRule NULL
      incr cleared
    } else {
      incr kept
    }
  }
  puts "grt_stage: $cleared SRAM pin nets on the default rule, $kept SRAM clock nets keep the tree's rule"
}

# Second repair
# A full route after repair gives some nets that repair timed a longer route:
# in TR12 the slot registers' nets to port 2's SRAM write data, of 22 to 27 um,
# went from 29 to 83 um of guides to 229 to 330 um, round the fence, and setup
# fell from -33.7 ps to -269.1 ps. With GRT_SECOND_REPAIR set, repair runs once
# more on the parasitics of that route, in the same session, whose routes the
# global router then still holds, and only the nets that it changes are routed
# again. (The router does not take up the routes of a database read in a new
# session: an incremental route there starts from no demand at all.)
# Scratch runs TR14b to TR14d on TR12's repaired database: the route after
# repair read -179.9 ps, and the second repair met setup on it (+7.3 ps) with
# 366 buffers; its legalization moved 262 cells off the SRAMs and partitions
# and the incremental route after it read -149.7 ps again (TR14c), its hold
# repair (2,484 endpoints) did not end in almost three hours (TR14b), and a
# full route after it did not converge (TR14d); by sizing alone (TR14e) it
# read -129.3 ps of setup and -152.4 ps of hold after the route; with the
# unchanged cells held (TR14f) -142.6 ps of setup, so grt.mk leaves
# GRT_SECOND_REPAIR unset.
proc second_repair {congestion_report} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkdly|clkload|delaybuf)} [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  estimate_parasitics -global_routing
  report_stage_figures route_after_repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # Repair routes the nets that it changes itself; an incremental route begun
  # around it as well stopped the router with GRT-0228 (an edge's usage at
  # 65535) in setup repair (scratch run TR14). Only legalization is wrapped.
  # GRT_SECOND_BUFFERING = 0 repairs setup by sizing alone, with no new cells
  # and no slew repair, so that legalization moves only resized cells
  set sizing_only [expr {[info exists ::env(GRT_SECOND_BUFFERING)] && !$::env(GRT_SECOND_BUFFERING)}]
  if {!$sizing_only} {
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin 10
  }
  set_case_analysis 0 [get_ports scan_en]
  if {$sizing_only} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  } else {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  }
  unset_case_analysis [get_ports scan_en]
  if {![info exists ::env(GRT_SECOND_HOLD)] || $::env(GRT_SECOND_HOLD)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  # GRT_SECOND_LOCK = 1 holds every cell that the second repair left as it
  # was during its legalization, so that only new and resized cells move
  set locked {}
  if {[info exists ::env(GRT_SECOND_LOCK)] && $::env(GRT_SECOND_LOCK)} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
          && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "grt_stage: [llength $locked] cells held in the second repair's legalization"
  }
  # GRT_SECOND_REROUTE = full routes every net once more after legalization
  # instead of the changed nets alone
  if {[info exists ::env(GRT_SECOND_REROUTE)] && $::env(GRT_SECOND_REROUTE) eq "full"} {
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    grt_route -congestion_iterations $::env(GRT_REROUTE_ITERATIONS) \
      -critical_nets_percentage 0 -allow_congestion -verbose \
      -congestion_report_file [file rootname $congestion_report]_second.rpt
    return
  }
  grt_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  grt_route -end_incremental -congestion_report_file [file rootname $congestion_report]_second.rpt
}

rename global_route global_route_grt

# Resistance-aware routes
# With GRT_RESISTANCE_AWARE set, every route of the stage, incremental ones
# too, assigns layers by resistance as well as by congestion (the flag is set
# again on each call, so each call carries it). Scratch run TR15a routed TR12's
# repaired database again in a session of its own: setup -91.6 ps (TNS
# -0.47 ns) and hold -15.4 ps against -179.9 ps (TNS -17.89 ns) and -58.5 ps
# with the stock layer assignment (TR14b), at 970,674 um of wire.
proc grt_route {args} {
  if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
    lappend args -resistance_aware
  }
  global_route_grt {*}$args
}

# Fence adjustments
# Detailed routing of TR17's global route left 80% of its markers in port 2's
# fence and 11% in port 1's (scratch run DR17), on M2 to M5, where the global
# route had kept within the top's layer adjustment of 0.15. These two fences
# hold their own SRAM pins and slot registers and carry the other port of the
# column's beats across their width to the aligner. Over the fence of each port
# in GRT_FENCES, GRT_FENCE_WIDTH um from its SRAM's pin edge over the strip's
# height, the router keeps GRT_FENCE_ADJUSTMENT of those layers free, so that
# the crossing nets take the layers above. The area stays GRT_FENCE_INSET um
# clear of the SRAM and the partitions: a region adjustment over gcells that
# they block wraps their zero capacity round to 65,533 (GRT-0114), and the
# first try derated M2 to M5 to ten times their resources. (The place stage removes the fence
# regions once the cells are legal, so the area is taken from the SRAM.)
proc fence_adjustments {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set width [expr {round($::env(GRT_FENCE_WIDTH) * $dbu)}]
  set partitions {}
  set rams [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "nfhd_part"} {
      lappend partitions [$inst getBBox]
    } elseif {$master eq "fakeram7_256x256"
              && [regexp {^g_port\\?\[(\d)\\?\]\.} [$inst getName] -> port]} {
      dict set rams $port $inst
    }
  }
  foreach port $::env(GRT_FENCES) {
    if {![dict exists $rams $port]} {
      error "grt_stage: no alignment SRAM of port $port"
    }
    set ram [dict get $rams $port]
    set box [$ram getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set bottom [[$block getCoreArea] yMin]
    set top [[$block getCoreArea] yMax]
    foreach part $partitions {
      if {[$part yMax] <= $centre} {
        set bottom [expr {max($bottom, [$part yMax])}]
      } else {
        set top [expr {min($top, [$part yMin])}]
      }
    }
    set inset [expr {round($::env(GRT_FENCE_INSET) * $dbu)}]
    set bottom [expr {$bottom + $inset}]
    set top [expr {$top - $inset}]
    if {[$ram getOrient] eq "MY"} {
      set left [expr {[$box xMax] + $inset}]
      set right [expr {[$box xMax] + $width}]
    } else {
      set left [expr {[$box xMin] - $width}]
      set right [expr {[$box xMin] - $inset}]
    }
    set area [lmap value [list $left $bottom $right $top] {expr {$value / double($dbu)}}]
    foreach layer $::env(GRT_FENCE_LAYERS) {
      set_global_routing_region_adjustment $area -layer $layer -adjustment $::env(GRT_FENCE_ADJUSTMENT)
    }
    puts "grt_stage: port $port's fence ($area) keeps $::env(GRT_FENCE_ADJUSTMENT) of $::env(GRT_FENCE_LAYERS) free"
  }
}

proc global_route {args} {
  if {!("-start_incremental" in $args) && !("-end_incremental" in $args)} {
    if {$::env(GRT_SRAM_RULE) eq "default"} {
      sram_clock_nets_default_rule
    }
    if {$::env(GRT_FENCES) ne ""} {
      fence_adjustments
    }
  }
  if {"-start_incremental" in $args} {
    if {$::env(GRT_REROUTE) eq "incremental"} {
      estimate_parasitics -placement
      grt_route {*}$args
    }
    return
  }
  if {"-end_incremental" in $args} {
    if {$::env(GRT_REROUTE) eq "incremental"} {
      grt_route {*}$args
      if {[info exists ::env(GRT_SECOND_REPAIR)] && $::env(GRT_SECOND_REPAIR)} {
        second_repair [lindex $args [expr {[lsearch -exact $args -congestion_report_file] + 1}]]
      }
      return
    }
    set at [lsearch -exact $args -congestion_report_file]
    # The repaired and legalized database, from which the route can be tried
    # again without the repair
    write_db $::env(FLOW_DIR)/5_1_repaired.odb
    estimate_parasitics -placement
    grt_route -congestion_iterations $::env(GRT_REROUTE_ITERATIONS) \
      -critical_nets_percentage 0 -allow_congestion -verbose \
      -congestion_report_file [lindex $args [expr {$at + 1}]]
    if {[info exists ::env(GRT_SECOND_REPAIR)] && $::env(GRT_SECOND_REPAIR)} {
      second_repair [lindex $args [expr {$at + 1}]]
    }
    return
  }
  grt_route {*}$args
}

source flow/nfhd_top/stage.tcl
