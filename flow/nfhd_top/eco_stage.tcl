# ==============================================================================
# eco_stage.tcl - nfhd_top wrapper of the ECO stage (flow/scripts/eco.tcl)
# ==============================================================================
#
# The router may stop with DRT-1231 on a pin of an unchanged cell. On TR19b it
# stopped so 30% into its first iteration, on the scan-enable pin of port 0's
# slot 4 beat 170, in trials TE2, TE3 and TE4, whether repair had split 25 nets
# or 12 and with or without a free site beside each new cell. The database as
# routing began held no new, resized or moved cell within 2 um of that flop,
# and the pin's net kept its wires. With the wires of the signal nets within
# 1 um of the flop removed, a second routing round passed that pin (TE4), but
# a second round in the same session reuses the router's state of the first:
# it began with the first round's 885 violations, and 1,208 M1 and about 1,370
# M2 spacing violations then stayed through two iterations. So the stage
# routes once: before it, the signal nets of every cell within ECO_CLEAR_UM of
# the cells named in ECO_CLEAR_CELLS lose their wires (clock, power and ground
# nets aside), and should the router stop with DRT-1231 all the same, the
# stage stops and names the cells to add to that list. eco.tcl's own retry
# reads only the error's text, which holds the message code but not the pin.

proc eco_access_failures {file} {
  set f [open $file]
  set text [read $f]
  close $f
  set names {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend names [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  return [lsort -unique $names]
}

# Signal nets of the cells whose box comes within reach (database units) of an
# instance's box
proc eco_nets_near {name reach} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_stage: DRT-1231 names $name, which is not an instance"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set nets {}
  foreach cell [$block getInsts] {
    set b [$cell getBBox]
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set eco_route_args {}
proc eco_route_round {} {
  global eco_route_args
  eco_base_detailed_route {*}$eco_route_args
}

rename detailed_route eco_base_detailed_route
proc detailed_route {args} {
  global eco_route_args flow_dir
  set block [ord::get_db_block]
  set eco_route_args $args
  set reach [expr {round($::env(ECO_CLEAR_UM) * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach name [regexp -all -inline {\S+} $::env(ECO_CLEAR_CELLS)] {
    lappend nets {*}[eco_nets_near $name $reach]
  }
  set nets [lsort -unique $nets]
  set removed [destroy_wires $nets]
  puts "eco_stage: wires of $removed of the [llength $nets] signal nets within\
    $::env(ECO_CLEAR_UM) um of [llength [regexp -all -inline {\S+} $::env(ECO_CLEAR_CELLS)]] cells removed"
  set log $flow_dir/logs/eco_route.log
  if {[catch {tee -file $log eco_route_round} message]} {
    set failed [eco_access_failures $log]
    if {[llength $failed]} {
      error "eco_stage: DRT-1231 at [join $failed {, }]: add to ECO_CLEAR_CELLS"
    }
    error $message
  }
}

source $::env(STAGE_SCRIPT)
