# ==============================================================================
# image.tcl - placed level written as DEF for its picture
# ==============================================================================

read_db $::env(STAGE_INPUT)
write_def $::env(STAGE_OUTPUT)
