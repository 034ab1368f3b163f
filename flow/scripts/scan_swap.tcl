# ==============================================================================
# scan_swap.tcl - DFFHQN flops replaced by SDFH scan flops
# ==============================================================================

source flow/scripts/load.tcl
load_design $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# Swap
# The scan flop has two more pins than its plain twin, so odb cannot swap the
# master in place: each flop is rebuilt under its own name and in its own
# fence group. Until the chains are stitched, SI takes the flop's own D, so
# shift mode captures as capture mode does.
set swapped 0
set flops   {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
    lappend flops [list $inst SDFH${drive}_${suffix}]
  }
}
foreach flop $flops {
  lassign $flop inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_master_name"
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN VDD VSS} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

# No plain flop left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] \
        && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    puts "scan_swap: [$inst getName] stays a [$master getName]"
    incr plain
  }
}
if {$plain > 0} {
  error "scan_swap: $plain flops without a scan twin"
}
puts "scan_swap: $swapped flops now SDFH"

global_connect

write_db $::env(STAGE_OUTPUT)
