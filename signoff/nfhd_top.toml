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
reason = "the top's own chains are swapped in and stitched by location after global placement, so the RTL ties scan_out[19:16] low"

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

# Bump array of the specification's top grid: four points per bump, on its own
# rail's M9 strap, one bump a line
[power.sources]
VDD = [
    ["M9", 13.2, 5.2], ["M9", 13.2, 9.2], ["M9", 13.2, 13.2], ["M9", 13.2, 17.2],
    ["M9", 13.2, 75.2], ["M9", 13.2, 79.2], ["M9", 13.2, 83.2], ["M9", 13.2, 87.2],
    ["M9", 13.2, 145.2], ["M9", 13.2, 149.2], ["M9", 13.2, 153.2], ["M9", 13.2, 157.2],
    ["M9", 13.2, 215.2], ["M9", 13.2, 219.2], ["M9", 13.2, 223.2], ["M9", 13.2, 227.2],
    ["M9", 13.2, 285.2], ["M9", 13.2, 289.2], ["M9", 13.2, 293.2], ["M9", 13.2, 297.2],
    ["M9", 48.2, 40.2], ["M9", 48.2, 44.2], ["M9", 48.2, 48.2], ["M9", 48.2, 52.2],
    ["M9", 48.2, 110.2], ["M9", 48.2, 114.2], ["M9", 48.2, 118.2], ["M9", 48.2, 122.2],
    ["M9", 48.2, 180.2], ["M9", 48.2, 184.2], ["M9", 48.2, 188.2], ["M9", 48.2, 192.2],
    ["M9", 48.2, 250.2], ["M9", 48.2, 254.2], ["M9", 48.2, 258.2], ["M9", 48.2, 262.2],
    ["M9", 83.2, 5.2], ["M9", 83.2, 9.2], ["M9", 83.2, 13.2], ["M9", 83.2, 17.2],
    ["M9", 83.2, 75.2], ["M9", 83.2, 79.2], ["M9", 83.2, 83.2], ["M9", 83.2, 87.2],
    ["M9", 83.2, 145.2], ["M9", 83.2, 149.2], ["M9", 83.2, 153.2], ["M9", 83.2, 157.2],
    ["M9", 83.2, 215.2], ["M9", 83.2, 219.2], ["M9", 83.2, 223.2], ["M9", 83.2, 227.2],
    ["M9", 83.2, 285.2], ["M9", 83.2, 289.2], ["M9", 83.2, 293.2], ["M9", 83.2, 297.2],
    ["M9", 118.2, 40.2], ["M9", 118.2, 44.2], ["M9", 118.2, 48.2], ["M9", 118.2, 52.2],
    ["M9", 118.2, 110.2], ["M9", 118.2, 114.2], ["M9", 118.2, 118.2], ["M9", 118.2, 122.2],
    ["M9", 118.2, 180.2], ["M9", 118.2, 184.2], ["M9", 118.2, 188.2], ["M9", 118.2, 192.2],
    ["M9", 118.2, 250.2], ["M9", 118.2, 254.2], ["M9", 118.2, 258.2], ["M9", 118.2, 262.2],
    ["M9", 153.2, 5.2], ["M9", 153.2, 9.2], ["M9", 153.2, 13.2], ["M9", 153.2, 17.2],
    ["M9", 153.2, 75.2], ["M9", 153.2, 79.2], ["M9", 153.2, 83.2], ["M9", 153.2, 87.2],
    ["M9", 153.2, 145.2], ["M9", 153.2, 149.2], ["M9", 153.2, 153.2], ["M9", 153.2, 157.2],
    ["M9", 153.2, 215.2], ["M9", 153.2, 219.2], ["M9", 153.2, 223.2], ["M9", 153.2, 227.2],
    ["M9", 153.2, 285.2], ["M9", 153.2, 289.2], ["M9", 153.2, 293.2], ["M9", 153.2, 297.2],
    ["M9", 188.2, 40.2], ["M9", 188.2, 44.2], ["M9", 188.2, 48.2], ["M9", 188.2, 52.2],
    ["M9", 188.2, 110.2], ["M9", 188.2, 114.2], ["M9", 188.2, 118.2], ["M9", 188.2, 122.2],
    ["M9", 188.2, 180.2], ["M9", 188.2, 184.2], ["M9", 188.2, 188.2], ["M9", 188.2, 192.2],
    ["M9", 188.2, 250.2], ["M9", 188.2, 254.2], ["M9", 188.2, 258.2], ["M9", 188.2, 262.2],
    ["M9", 223.2, 5.2], ["M9", 223.2, 9.2], ["M9", 223.2, 13.2], ["M9", 223.2, 17.2],
    ["M9", 223.2, 75.2], ["M9", 223.2, 79.2], ["M9", 223.2, 83.2], ["M9", 223.2, 87.2],
    ["M9", 223.2, 145.2], ["M9", 223.2, 149.2], ["M9", 223.2, 153.2], ["M9", 223.2, 157.2],
    ["M9", 223.2, 215.2], ["M9", 223.2, 219.2], ["M9", 223.2, 223.2], ["M9", 223.2, 227.2],
    ["M9", 223.2, 285.2], ["M9", 223.2, 289.2], ["M9", 223.2, 293.2], ["M9", 223.2, 297.2],
    ["M9", 258.2, 40.2], ["M9", 258.2, 44.2], ["M9", 258.2, 48.2], ["M9", 258.2, 52.2],
    ["M9", 258.2, 110.2], ["M9", 258.2, 114.2], ["M9", 258.2, 118.2], ["M9", 258.2, 122.2],
    ["M9", 258.2, 180.2], ["M9", 258.2, 184.2], ["M9", 258.2, 188.2], ["M9", 258.2, 192.2],
    ["M9", 258.2, 250.2], ["M9", 258.2, 254.2], ["M9", 258.2, 258.2], ["M9", 258.2, 262.2],
    ["M9", 293.2, 5.2], ["M9", 293.2, 9.2], ["M9", 293.2, 13.2], ["M9", 293.2, 17.2],
    ["M9", 293.2, 75.2], ["M9", 293.2, 79.2], ["M9", 293.2, 83.2], ["M9", 293.2, 87.2],
    ["M9", 293.2, 145.2], ["M9", 293.2, 149.2], ["M9", 293.2, 153.2], ["M9", 293.2, 157.2],
    ["M9", 293.2, 215.2], ["M9", 293.2, 219.2], ["M9", 293.2, 223.2], ["M9", 293.2, 227.2],
    ["M9", 293.2, 285.2], ["M9", 293.2, 289.2], ["M9", 293.2, 293.2], ["M9", 293.2, 297.2],
    ["M9", 328.2, 40.2], ["M9", 328.2, 44.2], ["M9", 328.2, 48.2], ["M9", 328.2, 52.2],
    ["M9", 328.2, 110.2], ["M9", 328.2, 114.2], ["M9", 328.2, 118.2], ["M9", 328.2, 122.2],
    ["M9", 328.2, 180.2], ["M9", 328.2, 184.2], ["M9", 328.2, 188.2], ["M9", 328.2, 192.2],
    ["M9", 328.2, 250.2], ["M9", 328.2, 254.2], ["M9", 328.2, 258.2], ["M9", 328.2, 262.2],
]
VSS = [
    ["M9", 18.8, 40.2], ["M9", 18.8, 44.2], ["M9", 18.8, 48.2], ["M9", 18.8, 52.2],
    ["M9", 18.8, 110.2], ["M9", 18.8, 114.2], ["M9", 18.8, 118.2], ["M9", 18.8, 122.2],
    ["M9", 18.8, 180.2], ["M9", 18.8, 184.2], ["M9", 18.8, 188.2], ["M9", 18.8, 192.2],
    ["M9", 18.8, 250.2], ["M9", 18.8, 254.2], ["M9", 18.8, 258.2], ["M9", 18.8, 262.2],
    ["M9", 53.8, 5.2], ["M9", 53.8, 9.2], ["M9", 53.8, 13.2], ["M9", 53.8, 17.2],
    ["M9", 53.8, 75.2], ["M9", 53.8, 79.2], ["M9", 53.8, 83.2], ["M9", 53.8, 87.2],
    ["M9", 53.8, 145.2], ["M9", 53.8, 149.2], ["M9", 53.8, 153.2], ["M9", 53.8, 157.2],
    ["M9", 53.8, 215.2], ["M9", 53.8, 219.2], ["M9", 53.8, 223.2], ["M9", 53.8, 227.2],
    ["M9", 53.8, 285.2], ["M9", 53.8, 289.2], ["M9", 53.8, 293.2], ["M9", 53.8, 297.2],
    ["M9", 88.8, 40.2], ["M9", 88.8, 44.2], ["M9", 88.8, 48.2], ["M9", 88.8, 52.2],
    ["M9", 88.8, 110.2], ["M9", 88.8, 114.2], ["M9", 88.8, 118.2], ["M9", 88.8, 122.2],
    ["M9", 88.8, 180.2], ["M9", 88.8, 184.2], ["M9", 88.8, 188.2], ["M9", 88.8, 192.2],
    ["M9", 88.8, 250.2], ["M9", 88.8, 254.2], ["M9", 88.8, 258.2], ["M9", 88.8, 262.2],
    ["M9", 123.8, 5.2], ["M9", 123.8, 9.2], ["M9", 123.8, 13.2], ["M9", 123.8, 17.2],
    ["M9", 123.8, 75.2], ["M9", 123.8, 79.2], ["M9", 123.8, 83.2], ["M9", 123.8, 87.2],
    ["M9", 123.8, 145.2], ["M9", 123.8, 149.2], ["M9", 123.8, 153.2], ["M9", 123.8, 157.2],
    ["M9", 123.8, 215.2], ["M9", 123.8, 219.2], ["M9", 123.8, 223.2], ["M9", 123.8, 227.2],
    ["M9", 123.8, 285.2], ["M9", 123.8, 289.2], ["M9", 123.8, 293.2], ["M9", 123.8, 297.2],
    ["M9", 158.8, 40.2], ["M9", 158.8, 44.2], ["M9", 158.8, 48.2], ["M9", 158.8, 52.2],
    ["M9", 158.8, 110.2], ["M9", 158.8, 114.2], ["M9", 158.8, 118.2], ["M9", 158.8, 122.2],
    ["M9", 158.8, 180.2], ["M9", 158.8, 184.2], ["M9", 158.8, 188.2], ["M9", 158.8, 192.2],
    ["M9", 158.8, 250.2], ["M9", 158.8, 254.2], ["M9", 158.8, 258.2], ["M9", 158.8, 262.2],
    ["M9", 193.8, 5.2], ["M9", 193.8, 9.2], ["M9", 193.8, 13.2], ["M9", 193.8, 17.2],
    ["M9", 193.8, 75.2], ["M9", 193.8, 79.2], ["M9", 193.8, 83.2], ["M9", 193.8, 87.2],
    ["M9", 193.8, 145.2], ["M9", 193.8, 149.2], ["M9", 193.8, 153.2], ["M9", 193.8, 157.2],
    ["M9", 193.8, 215.2], ["M9", 193.8, 219.2], ["M9", 193.8, 223.2], ["M9", 193.8, 227.2],
    ["M9", 193.8, 285.2], ["M9", 193.8, 289.2], ["M9", 193.8, 293.2], ["M9", 193.8, 297.2],
    ["M9", 228.8, 40.2], ["M9", 228.8, 44.2], ["M9", 228.8, 48.2], ["M9", 228.8, 52.2],
    ["M9", 228.8, 110.2], ["M9", 228.8, 114.2], ["M9", 228.8, 118.2], ["M9", 228.8, 122.2],
    ["M9", 228.8, 180.2], ["M9", 228.8, 184.2], ["M9", 228.8, 188.2], ["M9", 228.8, 192.2],
    ["M9", 228.8, 250.2], ["M9", 228.8, 254.2], ["M9", 228.8, 258.2], ["M9", 228.8, 262.2],
    ["M9", 263.8, 5.2], ["M9", 263.8, 9.2], ["M9", 263.8, 13.2], ["M9", 263.8, 17.2],
    ["M9", 263.8, 75.2], ["M9", 263.8, 79.2], ["M9", 263.8, 83.2], ["M9", 263.8, 87.2],
    ["M9", 263.8, 145.2], ["M9", 263.8, 149.2], ["M9", 263.8, 153.2], ["M9", 263.8, 157.2],
    ["M9", 263.8, 215.2], ["M9", 263.8, 219.2], ["M9", 263.8, 223.2], ["M9", 263.8, 227.2],
    ["M9", 263.8, 285.2], ["M9", 263.8, 289.2], ["M9", 263.8, 293.2], ["M9", 263.8, 297.2],
    ["M9", 298.8, 40.2], ["M9", 298.8, 44.2], ["M9", 298.8, 48.2], ["M9", 298.8, 52.2],
    ["M9", 298.8, 110.2], ["M9", 298.8, 114.2], ["M9", 298.8, 118.2], ["M9", 298.8, 122.2],
    ["M9", 298.8, 180.2], ["M9", 298.8, 184.2], ["M9", 298.8, 188.2], ["M9", 298.8, 192.2],
    ["M9", 298.8, 250.2], ["M9", 298.8, 254.2], ["M9", 298.8, 258.2], ["M9", 298.8, 262.2],
    ["M9", 333.8, 5.2], ["M9", 333.8, 9.2], ["M9", 333.8, 13.2], ["M9", 333.8, 17.2],
    ["M9", 333.8, 75.2], ["M9", 333.8, 79.2], ["M9", 333.8, 83.2], ["M9", 333.8, 87.2],
    ["M9", 333.8, 145.2], ["M9", 333.8, 149.2], ["M9", 333.8, 153.2], ["M9", 333.8, 157.2],
    ["M9", 333.8, 215.2], ["M9", 333.8, 219.2], ["M9", 333.8, 223.2], ["M9", 333.8, 227.2],
    ["M9", 333.8, 285.2], ["M9", 333.8, 289.2], ["M9", 333.8, 293.2], ["M9", 333.8, 297.2],
]
