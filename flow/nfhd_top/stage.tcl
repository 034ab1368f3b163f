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

# SRAM pin bands
# A band of RAM_PIN_BAND um beside each alignment SRAM's pin edge, over the
# strip's height, holds no cells, so that the pins' nets fan out on M2 to M5
# clear of cell pins. With the port fences reaching the SRAMs' halos, the
# route after repair of run TR10 ended with 147 overflow, 141 of them at port
# 1's SRAM pin edge and the channel corner above it (x 260 to 280 um, y 160
# to 220 um), where each SRAM's 524 pin nets, the equalizer outputs crossing
# the pair on M6 and the repair's buffers meet; there a net of 83 um took a
# route of 153 guides around the SRAM (TR10r2). The fences keep their width,
# since the global placer, which pads each cell by a site on either side,
# reads port 1's fence at 97% and rejects it at 110% with a 3 um band
# (GPL-0301); the bands are placement blockages from the first legalization
# on, and the fences end at them from there. They stop two end cap widths short of the SRAM's halo, where the rows
# end on the site grid with an end cap, since a fixed cell in a placement
# blockage fails check_placement (1,280 end caps, DPL-0004, in a trial on
# TR10's database). Returns each band with the side its cells go to and the
# box from the band to the SRAM, which no cell may enter: a cell moved out of
# a fence into the rows' ends beside the end caps could not be legalized
# (DPL-0036 on 10 cells in a trial).
proc sram_pin_bands {block} {
  set dbu [$block getDbUnitsPerMicron]
  set endcap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]]
  set inner [expr {round($::env(MACRO_HALO_X) * $dbu) + 2 * [$endcap getWidth]}]
  set band [expr {round($::env(RAM_PIN_BAND) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
  set bottom {}
  set top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nfhd_part"} {
      set box [$inst getBBox]
      if {[$box yMin] == 0} {
        set bottom [expr {[$box yMax] + $halo_y}]
      } else {
        set top [expr {[$box yMin] - $halo_y}]
      }
    }
  }
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
      continue
    }
    set ram [$inst getBBox]
    # R0 has its pins on the west edge, MY on the east
    if {[$inst getOrient] eq "R0"} {
      lappend bands [list [expr {[$ram xMin] - $band}] $bottom [expr {[$ram xMin] - $inner}] $top west \
        [odb::new_Rect [expr {[$ram xMin] - $band}] $bottom [$ram xMin] $top]]
    } else {
      lappend bands [list [expr {[$ram xMax] + $inner}] $bottom [expr {[$ram xMax] + $band}] $top east \
        [odb::new_Rect [$ram xMax] $bottom [expr {[$ram xMax] + $band}] $top]]
    }
  }
  if {[llength [$block getBlockages]] == 0} {
    foreach b $bands {
      lassign $b x1 y1 x2 y2 side
      odb::dbBlockage_create $block $x1 $y1 $x2 $y2
      # The legalizer places a fence's cells on the fence's sites even under a
      # blockage (2,195 cells in the bands after the place stage in a trial),
      # so the fence beside the band ends at it: the region is made again
      # with the narrower box, as a region's box cannot be changed.
      foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
          continue
        }
        set left [$box xMin]
        set right [$box xMax]
        if {$side eq "west" && $right > $x1 && $left < $x1} {
          set right $x1
        } elseif {$side eq "east" && $left < $x2 && $right > $x2} {
          set left $x2
        } else {
          continue
        }
        set name [$region getName]
        set type [$region getRegionType]
        set groups [$region getGroups]
        set bottom [$box yMin]
        set top [$box yMax]
        odb::dbRegion_destroy $region
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region $left $bottom $right $top
        $region setRegionType $type
        foreach group $groups {
          $region addGroup $group
        }
        puts [format "stage: fence %s ends at the SRAM pin band, %.3f to %.3f um" $name \
          [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
      }
    }
    puts "stage: [llength $bands] SRAM pin bands of $::env(RAM_PIN_BAND) um"
  }
  return $bands
}

rename detailed_placement detailed_placement_shared
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set bands [sram_pin_bands $block]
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
  foreach b $bands {
    lappend blocked [lindex $b 5]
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
  # Cells in a pin band go to its side away from the SRAM
  set cleared 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach b $bands {
      lassign $b x1 y1 x2 y2 side
      if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
        if {$side eq "west"} {
          $inst setLocation [expr {$x1 - [$box getDX]}] [$box yMin]
        } else {
          $inst setLocation $x2 [$box yMin]
        }
        incr cleared
        break
      }
    }
  }
  puts "stage: $joined new cells joined their unit's fence, $moved fenced cells moved into it,\
    $evicted other cells moved out of the fences, $cleared out of the SRAM pin bands"
  detailed_placement_shared {*}$args
}

source $::env(STAGE_SCRIPT)

# Macro placement
# The alignment SRAMs are placed again, back to back (srams.tcl)
if {[file tail $::env(STAGE_SCRIPT)] eq "macros.tcl"} {
  source flow/nfhd_top/srams.tcl
}
