# ==============================================================================
# stage.tcl - top settings around the shared stage scripts
# ==============================================================================

# Global placement
# The top's placement diverged near an overflow of 0.2 in every run so far
# (GPL-0324 and a revert to the snapshot at 0.21 in T1 and T5, GPL-0305 in
# trial T6), while the partitions and SRAMs leave the strip at 44% use. It
# stops at GPL_OVERFLOW instead, and detailed placement legalizes from there.
rename global_placement global_placement_shared
proc global_placement {args} {
  global_placement_shared -overflow $::env(GPL_OVERFLOW) {*}$args
}

# Hold repair
# A first call that starts with the scan_en tree failing stops once that tree
# is buffered: trial TC5 ended it with 10 buffers at -101 ps and -18.5 ns. A
# second call from there reached the margin (+15 ps, no failing endpoint).
rename repair_timing repair_timing_shared
proc repair_timing {args} {
  repair_timing_shared {*}$args
  if {"-hold" in $args} {
    repair_timing_shared {*}$args
  }
}

# Fences before legalization
# Global placement stops at an overflow of GPL_OVERFLOW, with cells of other
# units inside the exclusive port fences and over the SRAMs, and repair
# inserts buffers that join no group. The legalizer gave up on such cells
# beyond its search range (fpD, DPL-0036 on 122 to 229 cells). Before each
# legalization a new cell joins the group of the unit whose name it carries,
# every fenced cell goes to the nearest point of its fence, and every other
# cell inside a fence, a macro or a placement blockage goes to the nearest
# point outside them.
proc inside {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

rename detailed_placement detailed_placement_shared
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set fences {}
  set units {}
  foreach group [$block getGroups] {
    set member [lindex [$group getInsts] 0]
    regexp {^[^/]*/} [$member getName] unit
    dict set units $unit $group
    lappend fences {*}[[$group getRegion] getBoundaries]
  }
  set blocked $fences
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend blocked [odb::new_Rect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }

  set joined 0
  set moved 0
  set evicted 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set group [$inst getGroup]
    if {$group eq "NULL" && [regexp {^[^/]*/} [$inst getName] unit] && [dict exists $units $unit]} {
      set group [dict get $units $unit]
      $group addInst $inst
      incr joined
    }
    set box [$inst getBBox]
    set width  [$box getDX]
    set height [$box getDY]
    set x0 [$box xMin]
    set y0 [$box yMin]
    if {$group ne "NULL"} {
      set best {}
      foreach fence [[$group getRegion] getBoundaries] {
        set x [expr {min(max($x0, [$fence xMin]), [$fence xMax] - $width)}]
        set y [expr {min(max($y0, [$fence yMin]), [$fence yMax] - $height)}]
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
      if {[lindex $best 0] > 0} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
    } elseif {[inside [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}] $blocked]} {
      set best {}
      foreach fence $blocked {
        foreach {x y} [list [expr {[$fence xMin] - $width}] $y0 [$fence xMax] $y0 \
                            $x0 [expr {[$fence yMin] - $height}] $x0 [$fence yMax]] {
          if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $height > [$core yMax] ||
              [inside [expr {$x + $width / 2}] [expr {$y + $height / 2}] $blocked]} {
            continue
          }
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
      }
      if {$best ne {}} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr evicted
      }
    }
  }
  puts "stage: $joined new cells joined their unit's fence, $moved fenced cells moved into it,\
    $evicted other cells moved out of the fences"
  detailed_placement_shared {*}$args
}

source $::env(STAGE_SCRIPT)

# Macro placement
# The alignment SRAMs are placed again, back to back (srams.tcl)
if {[file tail $::env(STAGE_SCRIPT)] eq "macros.tcl"} {
  source flow/nfhd_top/srams.tcl
}
