# ==============================================================================
# views_sdc.tcl - self-contained constraints of one mode
# ==============================================================================

# The platform's suppressions call openroad's suppress_message
proc suppress_message {tool id} {
  suppress_msg $id
}

source flow/scripts/load.tcl

# Final netlist and parasitics at every corner
read_libraries
read_verilog $::env(VIEWS_BASE).v
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_BASE)_${corner}.spef
}
report_parasitic_annotation

# Constraints with the tree built
# The markers bound the read for the warning check of the hand-off.
set ::clock_tree_built 1
puts "views: reading $::env(VIEWS_SDC_IN)"
read_sdc $::env(VIEWS_SDC_IN)
puts "views: read $::env(VIEWS_SDC_IN)"

write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC_OUT)

# Figures of the mode, which the session that reads the written file must match
foreach corner $corners {
  foreach side {max min} {
    set slack [worst_slack -corner $corner -$side]
    set total [total_negative_slack -corner $corner -$side]
    puts [format "views: figures %-7s %s worst %.2f total %.2f" $corner $side $slack $total]
  }
}
