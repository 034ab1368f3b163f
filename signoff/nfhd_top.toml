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
# and y = 27.40 + 35 j um, VDD where i + j is even: four points per bump on its
# own rail's M9 strap, 2.8 um west (VDD) or east (VSS) of the bump's centre
# and 6 and 2 um either side of it, one bump a line
[power.sources]
VDD = [
    ["M9", 22.868, 21.40], ["M9", 22.868, 25.40], ["M9", 22.868, 29.40], ["M9", 22.868, 33.40],
    ["M9", 22.868, 91.40], ["M9", 22.868, 95.40], ["M9", 22.868, 99.40], ["M9", 22.868, 103.40],
    ["M9", 22.868, 161.40], ["M9", 22.868, 165.40], ["M9", 22.868, 169.40], ["M9", 22.868, 173.40],
    ["M9", 22.868, 231.40], ["M9", 22.868, 235.40], ["M9", 22.868, 239.40], ["M9", 22.868, 243.40],
    ["M9", 22.868, 301.40], ["M9", 22.868, 305.40], ["M9", 22.868, 309.40], ["M9", 22.868, 313.40],
    ["M9", 57.868, 56.40], ["M9", 57.868, 60.40], ["M9", 57.868, 64.40], ["M9", 57.868, 68.40],
    ["M9", 57.868, 126.40], ["M9", 57.868, 130.40], ["M9", 57.868, 134.40], ["M9", 57.868, 138.40],
    ["M9", 57.868, 196.40], ["M9", 57.868, 200.40], ["M9", 57.868, 204.40], ["M9", 57.868, 208.40],
    ["M9", 57.868, 266.40], ["M9", 57.868, 270.40], ["M9", 57.868, 274.40], ["M9", 57.868, 278.40],
    ["M9", 92.868, 21.40], ["M9", 92.868, 25.40], ["M9", 92.868, 29.40], ["M9", 92.868, 33.40],
    ["M9", 92.868, 91.40], ["M9", 92.868, 95.40], ["M9", 92.868, 99.40], ["M9", 92.868, 103.40],
    ["M9", 92.868, 161.40], ["M9", 92.868, 165.40], ["M9", 92.868, 169.40], ["M9", 92.868, 173.40],
    ["M9", 92.868, 231.40], ["M9", 92.868, 235.40], ["M9", 92.868, 239.40], ["M9", 92.868, 243.40],
    ["M9", 92.868, 301.40], ["M9", 92.868, 305.40], ["M9", 92.868, 309.40], ["M9", 92.868, 313.40],
    ["M9", 127.868, 56.40], ["M9", 127.868, 60.40], ["M9", 127.868, 64.40], ["M9", 127.868, 68.40],
    ["M9", 127.868, 126.40], ["M9", 127.868, 130.40], ["M9", 127.868, 134.40], ["M9", 127.868, 138.40],
    ["M9", 127.868, 196.40], ["M9", 127.868, 200.40], ["M9", 127.868, 204.40], ["M9", 127.868, 208.40],
    ["M9", 127.868, 266.40], ["M9", 127.868, 270.40], ["M9", 127.868, 274.40], ["M9", 127.868, 278.40],
    ["M9", 162.868, 21.40], ["M9", 162.868, 25.40], ["M9", 162.868, 29.40], ["M9", 162.868, 33.40],
    ["M9", 162.868, 91.40], ["M9", 162.868, 95.40], ["M9", 162.868, 99.40], ["M9", 162.868, 103.40],
    ["M9", 162.868, 161.40], ["M9", 162.868, 165.40], ["M9", 162.868, 169.40], ["M9", 162.868, 173.40],
    ["M9", 162.868, 231.40], ["M9", 162.868, 235.40], ["M9", 162.868, 239.40], ["M9", 162.868, 243.40],
    ["M9", 162.868, 301.40], ["M9", 162.868, 305.40], ["M9", 162.868, 309.40], ["M9", 162.868, 313.40],
    ["M9", 197.868, 56.40], ["M9", 197.868, 60.40], ["M9", 197.868, 64.40], ["M9", 197.868, 68.40],
    ["M9", 197.868, 126.40], ["M9", 197.868, 130.40], ["M9", 197.868, 134.40], ["M9", 197.868, 138.40],
    ["M9", 197.868, 196.40], ["M9", 197.868, 200.40], ["M9", 197.868, 204.40], ["M9", 197.868, 208.40],
    ["M9", 197.868, 266.40], ["M9", 197.868, 270.40], ["M9", 197.868, 274.40], ["M9", 197.868, 278.40],
    ["M9", 232.868, 21.40], ["M9", 232.868, 25.40], ["M9", 232.868, 29.40], ["M9", 232.868, 33.40],
    ["M9", 232.868, 91.40], ["M9", 232.868, 95.40], ["M9", 232.868, 99.40], ["M9", 232.868, 103.40],
    ["M9", 232.868, 161.40], ["M9", 232.868, 165.40], ["M9", 232.868, 169.40], ["M9", 232.868, 173.40],
    ["M9", 232.868, 231.40], ["M9", 232.868, 235.40], ["M9", 232.868, 239.40], ["M9", 232.868, 243.40],
    ["M9", 232.868, 301.40], ["M9", 232.868, 305.40], ["M9", 232.868, 309.40], ["M9", 232.868, 313.40],
    ["M9", 267.868, 56.40], ["M9", 267.868, 60.40], ["M9", 267.868, 64.40], ["M9", 267.868, 68.40],
    ["M9", 267.868, 126.40], ["M9", 267.868, 130.40], ["M9", 267.868, 134.40], ["M9", 267.868, 138.40],
    ["M9", 267.868, 196.40], ["M9", 267.868, 200.40], ["M9", 267.868, 204.40], ["M9", 267.868, 208.40],
    ["M9", 267.868, 266.40], ["M9", 267.868, 270.40], ["M9", 267.868, 274.40], ["M9", 267.868, 278.40],
    ["M9", 302.868, 21.40], ["M9", 302.868, 25.40], ["M9", 302.868, 29.40], ["M9", 302.868, 33.40],
    ["M9", 302.868, 91.40], ["M9", 302.868, 95.40], ["M9", 302.868, 99.40], ["M9", 302.868, 103.40],
    ["M9", 302.868, 161.40], ["M9", 302.868, 165.40], ["M9", 302.868, 169.40], ["M9", 302.868, 173.40],
    ["M9", 302.868, 231.40], ["M9", 302.868, 235.40], ["M9", 302.868, 239.40], ["M9", 302.868, 243.40],
    ["M9", 302.868, 301.40], ["M9", 302.868, 305.40], ["M9", 302.868, 309.40], ["M9", 302.868, 313.40],
    ["M9", 337.868, 56.40], ["M9", 337.868, 60.40], ["M9", 337.868, 64.40], ["M9", 337.868, 68.40],
    ["M9", 337.868, 126.40], ["M9", 337.868, 130.40], ["M9", 337.868, 134.40], ["M9", 337.868, 138.40],
    ["M9", 337.868, 196.40], ["M9", 337.868, 200.40], ["M9", 337.868, 204.40], ["M9", 337.868, 208.40],
    ["M9", 337.868, 266.40], ["M9", 337.868, 270.40], ["M9", 337.868, 274.40], ["M9", 337.868, 278.40],
]
VSS = [
    ["M9", 28.468, 56.40], ["M9", 28.468, 60.40], ["M9", 28.468, 64.40], ["M9", 28.468, 68.40],
    ["M9", 28.468, 126.40], ["M9", 28.468, 130.40], ["M9", 28.468, 134.40], ["M9", 28.468, 138.40],
    ["M9", 28.468, 196.40], ["M9", 28.468, 200.40], ["M9", 28.468, 204.40], ["M9", 28.468, 208.40],
    ["M9", 28.468, 266.40], ["M9", 28.468, 270.40], ["M9", 28.468, 274.40], ["M9", 28.468, 278.40],
    ["M9", 63.468, 21.40], ["M9", 63.468, 25.40], ["M9", 63.468, 29.40], ["M9", 63.468, 33.40],
    ["M9", 63.468, 91.40], ["M9", 63.468, 95.40], ["M9", 63.468, 99.40], ["M9", 63.468, 103.40],
    ["M9", 63.468, 161.40], ["M9", 63.468, 165.40], ["M9", 63.468, 169.40], ["M9", 63.468, 173.40],
    ["M9", 63.468, 231.40], ["M9", 63.468, 235.40], ["M9", 63.468, 239.40], ["M9", 63.468, 243.40],
    ["M9", 63.468, 301.40], ["M9", 63.468, 305.40], ["M9", 63.468, 309.40], ["M9", 63.468, 313.40],
    ["M9", 98.468, 56.40], ["M9", 98.468, 60.40], ["M9", 98.468, 64.40], ["M9", 98.468, 68.40],
    ["M9", 98.468, 126.40], ["M9", 98.468, 130.40], ["M9", 98.468, 134.40], ["M9", 98.468, 138.40],
    ["M9", 98.468, 196.40], ["M9", 98.468, 200.40], ["M9", 98.468, 204.40], ["M9", 98.468, 208.40],
    ["M9", 98.468, 266.40], ["M9", 98.468, 270.40], ["M9", 98.468, 274.40], ["M9", 98.468, 278.40],
    ["M9", 133.468, 21.40], ["M9", 133.468, 25.40], ["M9", 133.468, 29.40], ["M9", 133.468, 33.40],
    ["M9", 133.468, 91.40], ["M9", 133.468, 95.40], ["M9", 133.468, 99.40], ["M9", 133.468, 103.40],
    ["M9", 133.468, 161.40], ["M9", 133.468, 165.40], ["M9", 133.468, 169.40], ["M9", 133.468, 173.40],
    ["M9", 133.468, 231.40], ["M9", 133.468, 235.40], ["M9", 133.468, 239.40], ["M9", 133.468, 243.40],
    ["M9", 133.468, 301.40], ["M9", 133.468, 305.40], ["M9", 133.468, 309.40], ["M9", 133.468, 313.40],
    ["M9", 168.468, 56.40], ["M9", 168.468, 60.40], ["M9", 168.468, 64.40], ["M9", 168.468, 68.40],
    ["M9", 168.468, 126.40], ["M9", 168.468, 130.40], ["M9", 168.468, 134.40], ["M9", 168.468, 138.40],
    ["M9", 168.468, 196.40], ["M9", 168.468, 200.40], ["M9", 168.468, 204.40], ["M9", 168.468, 208.40],
    ["M9", 168.468, 266.40], ["M9", 168.468, 270.40], ["M9", 168.468, 274.40], ["M9", 168.468, 278.40],
    ["M9", 203.468, 21.40], ["M9", 203.468, 25.40], ["M9", 203.468, 29.40], ["M9", 203.468, 33.40],
    ["M9", 203.468, 91.40], ["M9", 203.468, 95.40], ["M9", 203.468, 99.40], ["M9", 203.468, 103.40],
    ["M9", 203.468, 161.40], ["M9", 203.468, 165.40], ["M9", 203.468, 169.40], ["M9", 203.468, 173.40],
    ["M9", 203.468, 231.40], ["M9", 203.468, 235.40], ["M9", 203.468, 239.40], ["M9", 203.468, 243.40],
    ["M9", 203.468, 301.40], ["M9", 203.468, 305.40], ["M9", 203.468, 309.40], ["M9", 203.468, 313.40],
    ["M9", 238.468, 56.40], ["M9", 238.468, 60.40], ["M9", 238.468, 64.40], ["M9", 238.468, 68.40],
    ["M9", 238.468, 126.40], ["M9", 238.468, 130.40], ["M9", 238.468, 134.40], ["M9", 238.468, 138.40],
    ["M9", 238.468, 196.40], ["M9", 238.468, 200.40], ["M9", 238.468, 204.40], ["M9", 238.468, 208.40],
    ["M9", 238.468, 266.40], ["M9", 238.468, 270.40], ["M9", 238.468, 274.40], ["M9", 238.468, 278.40],
    ["M9", 273.468, 21.40], ["M9", 273.468, 25.40], ["M9", 273.468, 29.40], ["M9", 273.468, 33.40],
    ["M9", 273.468, 91.40], ["M9", 273.468, 95.40], ["M9", 273.468, 99.40], ["M9", 273.468, 103.40],
    ["M9", 273.468, 161.40], ["M9", 273.468, 165.40], ["M9", 273.468, 169.40], ["M9", 273.468, 173.40],
    ["M9", 273.468, 231.40], ["M9", 273.468, 235.40], ["M9", 273.468, 239.40], ["M9", 273.468, 243.40],
    ["M9", 273.468, 301.40], ["M9", 273.468, 305.40], ["M9", 273.468, 309.40], ["M9", 273.468, 313.40],
    ["M9", 308.468, 56.40], ["M9", 308.468, 60.40], ["M9", 308.468, 64.40], ["M9", 308.468, 68.40],
    ["M9", 308.468, 126.40], ["M9", 308.468, 130.40], ["M9", 308.468, 134.40], ["M9", 308.468, 138.40],
    ["M9", 308.468, 196.40], ["M9", 308.468, 200.40], ["M9", 308.468, 204.40], ["M9", 308.468, 208.40],
    ["M9", 308.468, 266.40], ["M9", 308.468, 270.40], ["M9", 308.468, 274.40], ["M9", 308.468, 278.40],
    ["M9", 343.468, 21.40], ["M9", 343.468, 25.40], ["M9", 343.468, 29.40], ["M9", 343.468, 33.40],
    ["M9", 343.468, 91.40], ["M9", 343.468, 95.40], ["M9", 343.468, 99.40], ["M9", 343.468, 103.40],
    ["M9", 343.468, 161.40], ["M9", 343.468, 165.40], ["M9", 343.468, 169.40], ["M9", 343.468, 173.40],
    ["M9", 343.468, 231.40], ["M9", 343.468, 235.40], ["M9", 343.468, 239.40], ["M9", 343.468, 243.40],
    ["M9", 343.468, 301.40], ["M9", 343.468, 305.40], ["M9", 343.468, 309.40], ["M9", 343.468, 313.40],
]
