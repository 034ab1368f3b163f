# ==============================================================================
# final.tcl - filler cells, final database, DEF and netlist
# ==============================================================================

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)

# Filler and decap
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(STAGE_OUTPUT)]_power.v
