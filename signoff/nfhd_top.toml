# ==============================================================================
# nfhd_top.toml - sign-off configuration of the top
# ==============================================================================

include = "signoff/nfhd_top.limits.toml"
design  = "designs/nfhd_top.json"

# Four partitions and 42,000 own cells, read flat by the layout checks
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/nfhd_top/1_synth.v"
odb   = "$flow/nfhd_top/6_final.odb"
gds   = "$flow/nfhd_top/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nfhd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nfhd_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform's models OR each write into the old word
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Hardened partition, placed four times, with its views from its own run
[[macro]]
name = "nfhd_part"
lef  = "$flow/nfhd_part/nfhd_part.lef"
gds  = "$flow/nfhd_part/6_final.gds"
lib  = { slow = "$flow/nfhd_part/nfhd_part_slow.lib", typical = "$flow/nfhd_part/nfhd_part_typical.lib", fast = "$flow/nfhd_part/nfhd_part_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are swapped in and stitched by clock branch and location after global placement, so the RTL ties scan_out[19:16] low"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The specification's budgets bind the functional mode, and scan's the shift
# mode. The same figures hold in the other mode, and the status and scan ports
# take half the period of their clock.
[[timing.port]]
name       = ["rx*"]
modes      = ["shift"]
input_ns   = [0.0, 1.0]
output_ns  = [0.0, 1.0]

[[timing.port]]
name       = ["eq_ready"]
modes      = ["shift"]
input_ns   = [0.0, 0.48]

[[timing.port]]
name       = ["eq_*"]
modes      = ["shift"]
output_ns  = [0.0, 0.40]

[[timing.port]]
name       = ["stat_port", "stat_sel", "stat_count"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*u_rx_fifo*write_gray", "*u_rx_fifo*read_gray"]
reason = "FIFO pointers in Gray code, one bit changing per write or read, each into a two-flop nfhd_sync of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_rx_fifo*write_state", "*u_rx_fifo*read_ack"]
reason = "reset request and acknowledge of the FIFO's handshake, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from   = ["*u_rx_fifo*word"]
reason = "FIFO words, written in mac_clk and read only once the synchronized write pointer shows them"

# The shift mode holds every scan enable at 1, so the crossing search leaves it
# out and the reset bypass under test_mode needs no entry of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "mac_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own two-flop nfhd_reset_sync"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bump array of the specification's top grid, bump (i, j) at x = 25.668 + 35 i
# and y = 17.68 + 35 j um, VDD where i + j is even: four points per bump on its
# own rail's M9 strap, 2.8 um west (VDD) or east (VSS) of the bump's centre
# and 6 and 2 um either side of it, one bump a line
[power.sources]
VDD = [
    ["M9", 22.868, 11.68], ["M9", 22.868, 15.68], ["M9", 22.868, 19.68], ["M9", 22.868, 23.68],
    ["M9", 22.868, 81.68], ["M9", 22.868, 85.68], ["M9", 22.868, 89.68], ["M9", 22.868, 93.68],
    ["M9", 22.868, 151.68], ["M9", 22.868, 155.68], ["M9", 22.868, 159.68], ["M9", 22.868, 163.68],
    ["M9", 22.868, 221.68], ["M9", 22.868, 225.68], ["M9", 22.868, 229.68], ["M9", 22.868, 233.68],
    ["M9", 22.868, 291.68], ["M9", 22.868, 295.68], ["M9", 22.868, 299.68], ["M9", 22.868, 303.68],
    ["M9", 57.868, 46.68], ["M9", 57.868, 50.68], ["M9", 57.868, 54.68], ["M9", 57.868, 58.68],
    ["M9", 57.868, 116.68], ["M9", 57.868, 120.68], ["M9", 57.868, 124.68], ["M9", 57.868, 128.68],
    ["M9", 57.868, 186.68], ["M9", 57.868, 190.68], ["M9", 57.868, 194.68], ["M9", 57.868, 198.68],
    ["M9", 57.868, 256.68], ["M9", 57.868, 260.68], ["M9", 57.868, 264.68], ["M9", 57.868, 268.68],
    ["M9", 92.868, 11.68], ["M9", 92.868, 15.68], ["M9", 92.868, 19.68], ["M9", 92.868, 23.68],
    ["M9", 92.868, 81.68], ["M9", 92.868, 85.68], ["M9", 92.868, 89.68], ["M9", 92.868, 93.68],
    ["M9", 92.868, 151.68], ["M9", 92.868, 155.68], ["M9", 92.868, 159.68], ["M9", 92.868, 163.68],
    ["M9", 92.868, 221.68], ["M9", 92.868, 225.68], ["M9", 92.868, 229.68], ["M9", 92.868, 233.68],
    ["M9", 92.868, 291.68], ["M9", 92.868, 295.68], ["M9", 92.868, 299.68], ["M9", 92.868, 303.68],
    ["M9", 127.868, 46.68], ["M9", 127.868, 50.68], ["M9", 127.868, 54.68], ["M9", 127.868, 58.68],
    ["M9", 127.868, 116.68], ["M9", 127.868, 120.68], ["M9", 127.868, 124.68], ["M9", 127.868, 128.68],
    ["M9", 127.868, 186.68], ["M9", 127.868, 190.68], ["M9", 127.868, 194.68], ["M9", 127.868, 198.68],
    ["M9", 127.868, 256.68], ["M9", 127.868, 260.68], ["M9", 127.868, 264.68], ["M9", 127.868, 268.68],
    ["M9", 162.868, 11.68], ["M9", 162.868, 15.68], ["M9", 162.868, 19.68], ["M9", 162.868, 23.68],
    ["M9", 162.868, 81.68], ["M9", 162.868, 85.68], ["M9", 162.868, 89.68], ["M9", 162.868, 93.68],
    ["M9", 162.868, 151.68], ["M9", 162.868, 155.68], ["M9", 162.868, 159.68], ["M9", 162.868, 163.68],
    ["M9", 162.868, 221.68], ["M9", 162.868, 225.68], ["M9", 162.868, 229.68], ["M9", 162.868, 233.68],
    ["M9", 162.868, 291.68], ["M9", 162.868, 295.68], ["M9", 162.868, 299.68], ["M9", 162.868, 303.68],
    ["M9", 197.868, 46.68], ["M9", 197.868, 50.68], ["M9", 197.868, 54.68], ["M9", 197.868, 58.68],
    ["M9", 197.868, 116.68], ["M9", 197.868, 120.68], ["M9", 197.868, 124.68], ["M9", 197.868, 128.68],
    ["M9", 197.868, 186.68], ["M9", 197.868, 190.68], ["M9", 197.868, 194.68], ["M9", 197.868, 198.68],
    ["M9", 197.868, 256.68], ["M9", 197.868, 260.68], ["M9", 197.868, 264.68], ["M9", 197.868, 268.68],
    ["M9", 232.868, 11.68], ["M9", 232.868, 15.68], ["M9", 232.868, 19.68], ["M9", 232.868, 23.68],
    ["M9", 232.868, 81.68], ["M9", 232.868, 85.68], ["M9", 232.868, 89.68], ["M9", 232.868, 93.68],
    ["M9", 232.868, 151.68], ["M9", 232.868, 155.68], ["M9", 232.868, 159.68], ["M9", 232.868, 163.68],
    ["M9", 232.868, 221.68], ["M9", 232.868, 225.68], ["M9", 232.868, 229.68], ["M9", 232.868, 233.68],
    ["M9", 232.868, 291.68], ["M9", 232.868, 295.68], ["M9", 232.868, 299.68], ["M9", 232.868, 303.68],
    ["M9", 267.868, 46.68], ["M9", 267.868, 50.68], ["M9", 267.868, 54.68], ["M9", 267.868, 58.68],
    ["M9", 267.868, 116.68], ["M9", 267.868, 120.68], ["M9", 267.868, 124.68], ["M9", 267.868, 128.68],
    ["M9", 267.868, 186.68], ["M9", 267.868, 190.68], ["M9", 267.868, 194.68], ["M9", 267.868, 198.68],
    ["M9", 267.868, 256.68], ["M9", 267.868, 260.68], ["M9", 267.868, 264.68], ["M9", 267.868, 268.68],
    ["M9", 302.868, 11.68], ["M9", 302.868, 15.68], ["M9", 302.868, 19.68], ["M9", 302.868, 23.68],
    ["M9", 302.868, 81.68], ["M9", 302.868, 85.68], ["M9", 302.868, 89.68], ["M9", 302.868, 93.68],
    ["M9", 302.868, 151.68], ["M9", 302.868, 155.68], ["M9", 302.868, 159.68], ["M9", 302.868, 163.68],
    ["M9", 302.868, 221.68], ["M9", 302.868, 225.68], ["M9", 302.868, 229.68], ["M9", 302.868, 233.68],
    ["M9", 302.868, 291.68], ["M9", 302.868, 295.68], ["M9", 302.868, 299.68], ["M9", 302.868, 303.68],
    ["M9", 337.868, 46.68], ["M9", 337.868, 50.68], ["M9", 337.868, 54.68], ["M9", 337.868, 58.68],
    ["M9", 337.868, 116.68], ["M9", 337.868, 120.68], ["M9", 337.868, 124.68], ["M9", 337.868, 128.68],
    ["M9", 337.868, 186.68], ["M9", 337.868, 190.68], ["M9", 337.868, 194.68], ["M9", 337.868, 198.68],
    ["M9", 337.868, 256.68], ["M9", 337.868, 260.68], ["M9", 337.868, 264.68], ["M9", 337.868, 268.68],
]
VSS = [
    ["M9", 28.468, 46.68], ["M9", 28.468, 50.68], ["M9", 28.468, 54.68], ["M9", 28.468, 58.68],
    ["M9", 28.468, 116.68], ["M9", 28.468, 120.68], ["M9", 28.468, 124.68], ["M9", 28.468, 128.68],
    ["M9", 28.468, 186.68], ["M9", 28.468, 190.68], ["M9", 28.468, 194.68], ["M9", 28.468, 198.68],
    ["M9", 28.468, 256.68], ["M9", 28.468, 260.68], ["M9", 28.468, 264.68], ["M9", 28.468, 268.68],
    ["M9", 63.468, 11.68], ["M9", 63.468, 15.68], ["M9", 63.468, 19.68], ["M9", 63.468, 23.68],
    ["M9", 63.468, 81.68], ["M9", 63.468, 85.68], ["M9", 63.468, 89.68], ["M9", 63.468, 93.68],
    ["M9", 63.468, 151.68], ["M9", 63.468, 155.68], ["M9", 63.468, 159.68], ["M9", 63.468, 163.68],
    ["M9", 63.468, 221.68], ["M9", 63.468, 225.68], ["M9", 63.468, 229.68], ["M9", 63.468, 233.68],
    ["M9", 63.468, 291.68], ["M9", 63.468, 295.68], ["M9", 63.468, 299.68], ["M9", 63.468, 303.68],
    ["M9", 98.468, 46.68], ["M9", 98.468, 50.68], ["M9", 98.468, 54.68], ["M9", 98.468, 58.68],
    ["M9", 98.468, 116.68], ["M9", 98.468, 120.68], ["M9", 98.468, 124.68], ["M9", 98.468, 128.68],
    ["M9", 98.468, 186.68], ["M9", 98.468, 190.68], ["M9", 98.468, 194.68], ["M9", 98.468, 198.68],
    ["M9", 98.468, 256.68], ["M9", 98.468, 260.68], ["M9", 98.468, 264.68], ["M9", 98.468, 268.68],
    ["M9", 133.468, 11.68], ["M9", 133.468, 15.68], ["M9", 133.468, 19.68], ["M9", 133.468, 23.68],
    ["M9", 133.468, 81.68], ["M9", 133.468, 85.68], ["M9", 133.468, 89.68], ["M9", 133.468, 93.68],
    ["M9", 133.468, 151.68], ["M9", 133.468, 155.68], ["M9", 133.468, 159.68], ["M9", 133.468, 163.68],
    ["M9", 133.468, 221.68], ["M9", 133.468, 225.68], ["M9", 133.468, 229.68], ["M9", 133.468, 233.68],
    ["M9", 133.468, 291.68], ["M9", 133.468, 295.68], ["M9", 133.468, 299.68], ["M9", 133.468, 303.68],
    ["M9", 168.468, 46.68], ["M9", 168.468, 50.68], ["M9", 168.468, 54.68], ["M9", 168.468, 58.68],
    ["M9", 168.468, 116.68], ["M9", 168.468, 120.68], ["M9", 168.468, 124.68], ["M9", 168.468, 128.68],
    ["M9", 168.468, 186.68], ["M9", 168.468, 190.68], ["M9", 168.468, 194.68], ["M9", 168.468, 198.68],
    ["M9", 168.468, 256.68], ["M9", 168.468, 260.68], ["M9", 168.468, 264.68], ["M9", 168.468, 268.68],
    ["M9", 203.468, 11.68], ["M9", 203.468, 15.68], ["M9", 203.468, 19.68], ["M9", 203.468, 23.68],
    ["M9", 203.468, 81.68], ["M9", 203.468, 85.68], ["M9", 203.468, 89.68], ["M9", 203.468, 93.68],
    ["M9", 203.468, 151.68], ["M9", 203.468, 155.68], ["M9", 203.468, 159.68], ["M9", 203.468, 163.68],
    ["M9", 203.468, 221.68], ["M9", 203.468, 225.68], ["M9", 203.468, 229.68], ["M9", 203.468, 233.68],
    ["M9", 203.468, 291.68], ["M9", 203.468, 295.68], ["M9", 203.468, 299.68], ["M9", 203.468, 303.68],
    ["M9", 238.468, 46.68], ["M9", 238.468, 50.68], ["M9", 238.468, 54.68], ["M9", 238.468, 58.68],
    ["M9", 238.468, 116.68], ["M9", 238.468, 120.68], ["M9", 238.468, 124.68], ["M9", 238.468, 128.68],
    ["M9", 238.468, 186.68], ["M9", 238.468, 190.68], ["M9", 238.468, 194.68], ["M9", 238.468, 198.68],
    ["M9", 238.468, 256.68], ["M9", 238.468, 260.68], ["M9", 238.468, 264.68], ["M9", 238.468, 268.68],
    ["M9", 273.468, 11.68], ["M9", 273.468, 15.68], ["M9", 273.468, 19.68], ["M9", 273.468, 23.68],
    ["M9", 273.468, 81.68], ["M9", 273.468, 85.68], ["M9", 273.468, 89.68], ["M9", 273.468, 93.68],
    ["M9", 273.468, 151.68], ["M9", 273.468, 155.68], ["M9", 273.468, 159.68], ["M9", 273.468, 163.68],
    ["M9", 273.468, 221.68], ["M9", 273.468, 225.68], ["M9", 273.468, 229.68], ["M9", 273.468, 233.68],
    ["M9", 273.468, 291.68], ["M9", 273.468, 295.68], ["M9", 273.468, 299.68], ["M9", 273.468, 303.68],
    ["M9", 308.468, 46.68], ["M9", 308.468, 50.68], ["M9", 308.468, 54.68], ["M9", 308.468, 58.68],
    ["M9", 308.468, 116.68], ["M9", 308.468, 120.68], ["M9", 308.468, 124.68], ["M9", 308.468, 128.68],
    ["M9", 308.468, 186.68], ["M9", 308.468, 190.68], ["M9", 308.468, 194.68], ["M9", 308.468, 198.68],
    ["M9", 308.468, 256.68], ["M9", 308.468, 260.68], ["M9", 308.468, 264.68], ["M9", 308.468, 268.68],
    ["M9", 343.468, 11.68], ["M9", 343.468, 15.68], ["M9", 343.468, 19.68], ["M9", 343.468, 23.68],
    ["M9", 343.468, 81.68], ["M9", 343.468, 85.68], ["M9", 343.468, 89.68], ["M9", 343.468, 93.68],
    ["M9", 343.468, 151.68], ["M9", 343.468, 155.68], ["M9", 343.468, 159.68], ["M9", 343.468, 163.68],
    ["M9", 343.468, 221.68], ["M9", 343.468, 225.68], ["M9", 343.468, 229.68], ["M9", 343.468, 233.68],
    ["M9", 343.468, 291.68], ["M9", 343.468, 295.68], ["M9", 343.468, 299.68], ["M9", 343.468, 303.68],
]
