# ==============================================================================
# nfhd_part.toml - sign-off configuration of the partition
# ==============================================================================

include = "signoff/nfhd_part.limits.toml"
design  = "designs/nfhd_part.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/nfhd_part/1_synth.v"
odb   = "$flow/nfhd_part/6_final.odb"
gds   = "$flow/nfhd_part/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nfhd_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nfhd_part_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform's models OR each write into the old word
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Only in the top's bench, around the partition
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement, so the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Share of the period outside the partition, as in the budget history; a share
# is at least what the SDC states
[[timing.port]]
name      = ["in_valid", "in_data", "in_keep", "in_last", "in_error"]
modes     = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["in_ready"]
modes      = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["out_valid", "out_data", "out_subcarrier", "out_symbol", "out_missing", "out_last"]
modes      = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["out_ready"]
modes     = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["cfg_valid", "cfg_addr", "cfg_data"]
modes      = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["stat_sel"]
modes     = ["func", "shift"]
input_pct = [0.0, 70.0]

[[timing.port]]
name       = ["stat_count"]
modes      = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "shift"]
input_pct = [0.0, 65.0]

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
