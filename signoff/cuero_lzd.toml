# =============================================================================
# cuero_lzd.toml : sign-off configuration of the closed slice
# =============================================================================

include  = "signoff/cuero_lzd.limits.toml"
design   = "design.json"
patience = 4

# The flow's build folder, its final stage and the netlist it was built from. Another run is judged with
# -D build=build/FOLDER, and -D netlist=PATH where that folder holds no synthesized netlist of its own.
[vars]
build   = "build/cuero_lzd"
stage   = "6_final"
netlist = "$build/1_synth.v"

[files]
synth = "$netlist"
odb   = "$build/$stage.odb"
gds   = "$build/$stage.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_command_crossing.request", "u_command_crossing.acknowledge"]
to     = ["u_command_crossing.u_request_sync.stage", "u_command_crossing.u_acknowledge_sync.stage"]
reason = "request and acknowledge of the four-phase command handshake from ring_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status_crossing.request", "u_status_crossing.acknowledge"]
to     = ["u_status_crossing.u_request_sync.stage", "u_status_crossing.u_acknowledge_sync.stage"]
reason = "request and acknowledge of the four-phase status mirror from core_clk to ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_command_crossing.bundle_start", "u_command_crossing.bundle_abort",
          "u_command_crossing.bundle_out_limit", "u_command_crossing.bundle_irq_enable"]
to     = ["u_command_crossing.job_start", "u_command_crossing.job_abort",
          "u_command_crossing.job_out_limit", "u_command_crossing.job_irq_enable"]
reason = "command bundle held stable while the request is high, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_status_crossing.holding_status", "u_status_crossing.holding_counters"]
to     = ["u_status_crossing.ring_state", "u_status_crossing.ring_irq", "u_status_crossing.ring_rejected",
          "u_status_crossing.ring_error_code", "u_status_crossing.ring_error_position",
          "u_status_crossing.ring_counters"]
reason = "status holding register, changed only between acknowledge and request, copied when the synchronized acknowledge matches the request"

# With test_mode at 1 each reset port bypasses its synchronizer and reaches its domain's flops directly, so
# the reset scheme holds in the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n", "ring_rst_n"]
to     = ["u_core_reset_sync.stage", "u_fabric_reset_sync.stage", "u_ring_reset_sync.stage"]
modes  = ["func"]
reason = "each reset port asserts its two-flop synchronizer asynchronously and is released through it"

# scan_en and test_mode are 0 in operation and change only under the tester. The shift mode holds both at 1.
[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "test inputs, constant in every mode of operation"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------

# The macro power stands in the specification's limits. The specification's targets hold at SS, so the
# workload's power and the drop are taken there.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
mode     = "func"
corner   = "SS"

# Flip-chip bumps, one of each rail every 50 um in both directions with a 16 um pad, VSS offset from VDD by
# 25 um in x and y, centred on the die (6 x 4 bumps of each rail). M9 is thin, so each bump feeds the M9
# straps under its pad at five points 3.6 um apart, not one point at its centre. The points follow the
# floorplan's strap positions (VSS at 4.91 um + 10.8 um k, VDD at 10.31 um + 10.8 um k).
sources.VDD = [
  # bumps at y 16.2, x 28.6, 78.6, 128.6, 178.6, 228.6, 278.6
  ["M9",  21.11,   9.0], ["M9",  21.11,  12.6], ["M9",  21.11,  16.2], ["M9",  21.11,  19.8], ["M9",  21.11,  23.4],
  ["M9",  31.91,   9.0], ["M9",  31.91,  12.6], ["M9",  31.91,  16.2], ["M9",  31.91,  19.8], ["M9",  31.91,  23.4],
  ["M9",  75.11,   9.0], ["M9",  75.11,  12.6], ["M9",  75.11,  16.2], ["M9",  75.11,  19.8], ["M9",  75.11,  23.4],
  ["M9",  85.91,   9.0], ["M9",  85.91,  12.6], ["M9",  85.91,  16.2], ["M9",  85.91,  19.8], ["M9",  85.91,  23.4],
  ["M9", 129.11,   9.0], ["M9", 129.11,  12.6], ["M9", 129.11,  16.2], ["M9", 129.11,  19.8], ["M9", 129.11,  23.4],
  ["M9", 172.31,   9.0], ["M9", 172.31,  12.6], ["M9", 172.31,  16.2], ["M9", 172.31,  19.8], ["M9", 172.31,  23.4],
  ["M9", 183.11,   9.0], ["M9", 183.11,  12.6], ["M9", 183.11,  16.2], ["M9", 183.11,  19.8], ["M9", 183.11,  23.4],
  ["M9", 226.31,   9.0], ["M9", 226.31,  12.6], ["M9", 226.31,  16.2], ["M9", 226.31,  19.8], ["M9", 226.31,  23.4],
  ["M9", 280.31,   9.0], ["M9", 280.31,  12.6], ["M9", 280.31,  16.2], ["M9", 280.31,  19.8], ["M9", 280.31,  23.4],
  # bumps at y 66.2, x 28.6, 78.6, 128.6, 178.6, 228.6, 278.6
  ["M9",  21.11,  59.0], ["M9",  21.11,  62.6], ["M9",  21.11,  66.2], ["M9",  21.11,  69.8], ["M9",  21.11,  73.4],
  ["M9",  31.91,  59.0], ["M9",  31.91,  62.6], ["M9",  31.91,  66.2], ["M9",  31.91,  69.8], ["M9",  31.91,  73.4],
  ["M9",  75.11,  59.0], ["M9",  75.11,  62.6], ["M9",  75.11,  66.2], ["M9",  75.11,  69.8], ["M9",  75.11,  73.4],
  ["M9",  85.91,  59.0], ["M9",  85.91,  62.6], ["M9",  85.91,  66.2], ["M9",  85.91,  69.8], ["M9",  85.91,  73.4],
  ["M9", 129.11,  59.0], ["M9", 129.11,  62.6], ["M9", 129.11,  66.2], ["M9", 129.11,  69.8], ["M9", 129.11,  73.4],
  ["M9", 172.31,  59.0], ["M9", 172.31,  62.6], ["M9", 172.31,  66.2], ["M9", 172.31,  69.8], ["M9", 172.31,  73.4],
  ["M9", 183.11,  59.0], ["M9", 183.11,  62.6], ["M9", 183.11,  66.2], ["M9", 183.11,  69.8], ["M9", 183.11,  73.4],
  ["M9", 226.31,  59.0], ["M9", 226.31,  62.6], ["M9", 226.31,  66.2], ["M9", 226.31,  69.8], ["M9", 226.31,  73.4],
  ["M9", 280.31,  59.0], ["M9", 280.31,  62.6], ["M9", 280.31,  66.2], ["M9", 280.31,  69.8], ["M9", 280.31,  73.4],
  # bumps at y 116.2, x 28.6, 78.6, 128.6, 178.6, 228.6, 278.6
  ["M9",  21.11, 109.0], ["M9",  21.11, 112.6], ["M9",  21.11, 116.2], ["M9",  21.11, 119.8], ["M9",  21.11, 123.4],
  ["M9",  31.91, 109.0], ["M9",  31.91, 112.6], ["M9",  31.91, 116.2], ["M9",  31.91, 119.8], ["M9",  31.91, 123.4],
  ["M9",  75.11, 109.0], ["M9",  75.11, 112.6], ["M9",  75.11, 116.2], ["M9",  75.11, 119.8], ["M9",  75.11, 123.4],
  ["M9",  85.91, 109.0], ["M9",  85.91, 112.6], ["M9",  85.91, 116.2], ["M9",  85.91, 119.8], ["M9",  85.91, 123.4],
  ["M9", 129.11, 109.0], ["M9", 129.11, 112.6], ["M9", 129.11, 116.2], ["M9", 129.11, 119.8], ["M9", 129.11, 123.4],
  ["M9", 172.31, 109.0], ["M9", 172.31, 112.6], ["M9", 172.31, 116.2], ["M9", 172.31, 119.8], ["M9", 172.31, 123.4],
  ["M9", 183.11, 109.0], ["M9", 183.11, 112.6], ["M9", 183.11, 116.2], ["M9", 183.11, 119.8], ["M9", 183.11, 123.4],
  ["M9", 226.31, 109.0], ["M9", 226.31, 112.6], ["M9", 226.31, 116.2], ["M9", 226.31, 119.8], ["M9", 226.31, 123.4],
  ["M9", 280.31, 109.0], ["M9", 280.31, 112.6], ["M9", 280.31, 116.2], ["M9", 280.31, 119.8], ["M9", 280.31, 123.4],
  # bumps at y 166.2, x 28.6, 78.6, 128.6, 178.6, 228.6, 278.6
  ["M9",  21.11, 159.0], ["M9",  21.11, 162.6], ["M9",  21.11, 166.2], ["M9",  21.11, 169.8], ["M9",  21.11, 173.4],
  ["M9",  31.91, 159.0], ["M9",  31.91, 162.6], ["M9",  31.91, 166.2], ["M9",  31.91, 169.8], ["M9",  31.91, 173.4],
  ["M9",  75.11, 159.0], ["M9",  75.11, 162.6], ["M9",  75.11, 166.2], ["M9",  75.11, 169.8], ["M9",  75.11, 173.4],
  ["M9",  85.91, 159.0], ["M9",  85.91, 162.6], ["M9",  85.91, 166.2], ["M9",  85.91, 169.8], ["M9",  85.91, 173.4],
  ["M9", 129.11, 159.0], ["M9", 129.11, 162.6], ["M9", 129.11, 166.2], ["M9", 129.11, 169.8], ["M9", 129.11, 173.4],
  ["M9", 172.31, 159.0], ["M9", 172.31, 162.6], ["M9", 172.31, 166.2], ["M9", 172.31, 169.8], ["M9", 172.31, 173.4],
  ["M9", 183.11, 159.0], ["M9", 183.11, 162.6], ["M9", 183.11, 166.2], ["M9", 183.11, 169.8], ["M9", 183.11, 173.4],
  ["M9", 226.31, 159.0], ["M9", 226.31, 162.6], ["M9", 226.31, 166.2], ["M9", 226.31, 169.8], ["M9", 226.31, 173.4],
  ["M9", 280.31, 159.0], ["M9", 280.31, 162.6], ["M9", 280.31, 166.2], ["M9", 280.31, 169.8], ["M9", 280.31, 173.4],
]
sources.VSS = [
  # bumps at y 41.2, x 53.6, 103.6, 153.6, 203.6, 253.6, 303.6
  ["M9",  48.11,  34.0], ["M9",  48.11,  37.6], ["M9",  48.11,  41.2], ["M9",  48.11,  44.8], ["M9",  48.11,  48.4],
  ["M9",  58.91,  34.0], ["M9",  58.91,  37.6], ["M9",  58.91,  41.2], ["M9",  58.91,  44.8], ["M9",  58.91,  48.4],
  ["M9", 102.11,  34.0], ["M9", 102.11,  37.6], ["M9", 102.11,  41.2], ["M9", 102.11,  44.8], ["M9", 102.11,  48.4],
  ["M9", 156.11,  34.0], ["M9", 156.11,  37.6], ["M9", 156.11,  41.2], ["M9", 156.11,  44.8], ["M9", 156.11,  48.4],
  ["M9", 199.31,  34.0], ["M9", 199.31,  37.6], ["M9", 199.31,  41.2], ["M9", 199.31,  44.8], ["M9", 199.31,  48.4],
  ["M9", 210.11,  34.0], ["M9", 210.11,  37.6], ["M9", 210.11,  41.2], ["M9", 210.11,  44.8], ["M9", 210.11,  48.4],
  ["M9", 253.31,  34.0], ["M9", 253.31,  37.6], ["M9", 253.31,  41.2], ["M9", 253.31,  44.8], ["M9", 253.31,  48.4],
  ["M9", 296.51,  34.0], ["M9", 296.51,  37.6], ["M9", 296.51,  41.2], ["M9", 296.51,  44.8], ["M9", 296.51,  48.4],
  ["M9", 307.31,  34.0], ["M9", 307.31,  37.6], ["M9", 307.31,  41.2], ["M9", 307.31,  44.8], ["M9", 307.31,  48.4],
  # bumps at y 91.2, x 53.6, 103.6, 153.6, 203.6, 253.6, 303.6
  ["M9",  48.11,  84.0], ["M9",  48.11,  87.6], ["M9",  48.11,  91.2], ["M9",  48.11,  94.8], ["M9",  48.11,  98.4],
  ["M9",  58.91,  84.0], ["M9",  58.91,  87.6], ["M9",  58.91,  91.2], ["M9",  58.91,  94.8], ["M9",  58.91,  98.4],
  ["M9", 102.11,  84.0], ["M9", 102.11,  87.6], ["M9", 102.11,  91.2], ["M9", 102.11,  94.8], ["M9", 102.11,  98.4],
  ["M9", 156.11,  84.0], ["M9", 156.11,  87.6], ["M9", 156.11,  91.2], ["M9", 156.11,  94.8], ["M9", 156.11,  98.4],
  ["M9", 199.31,  84.0], ["M9", 199.31,  87.6], ["M9", 199.31,  91.2], ["M9", 199.31,  94.8], ["M9", 199.31,  98.4],
  ["M9", 210.11,  84.0], ["M9", 210.11,  87.6], ["M9", 210.11,  91.2], ["M9", 210.11,  94.8], ["M9", 210.11,  98.4],
  ["M9", 253.31,  84.0], ["M9", 253.31,  87.6], ["M9", 253.31,  91.2], ["M9", 253.31,  94.8], ["M9", 253.31,  98.4],
  ["M9", 296.51,  84.0], ["M9", 296.51,  87.6], ["M9", 296.51,  91.2], ["M9", 296.51,  94.8], ["M9", 296.51,  98.4],
  ["M9", 307.31,  84.0], ["M9", 307.31,  87.6], ["M9", 307.31,  91.2], ["M9", 307.31,  94.8], ["M9", 307.31,  98.4],
  # bumps at y 141.2, x 53.6, 103.6, 153.6, 203.6, 253.6, 303.6
  ["M9",  48.11, 134.0], ["M9",  48.11, 137.6], ["M9",  48.11, 141.2], ["M9",  48.11, 144.8], ["M9",  48.11, 148.4],
  ["M9",  58.91, 134.0], ["M9",  58.91, 137.6], ["M9",  58.91, 141.2], ["M9",  58.91, 144.8], ["M9",  58.91, 148.4],
  ["M9", 102.11, 134.0], ["M9", 102.11, 137.6], ["M9", 102.11, 141.2], ["M9", 102.11, 144.8], ["M9", 102.11, 148.4],
  ["M9", 156.11, 134.0], ["M9", 156.11, 137.6], ["M9", 156.11, 141.2], ["M9", 156.11, 144.8], ["M9", 156.11, 148.4],
  ["M9", 199.31, 134.0], ["M9", 199.31, 137.6], ["M9", 199.31, 141.2], ["M9", 199.31, 144.8], ["M9", 199.31, 148.4],
  ["M9", 210.11, 134.0], ["M9", 210.11, 137.6], ["M9", 210.11, 141.2], ["M9", 210.11, 144.8], ["M9", 210.11, 148.4],
  ["M9", 253.31, 134.0], ["M9", 253.31, 137.6], ["M9", 253.31, 141.2], ["M9", 253.31, 144.8], ["M9", 253.31, 148.4],
  ["M9", 296.51, 134.0], ["M9", 296.51, 137.6], ["M9", 296.51, 141.2], ["M9", 296.51, 144.8], ["M9", 296.51, 148.4],
  ["M9", 307.31, 134.0], ["M9", 307.31, 137.6], ["M9", 307.31, 141.2], ["M9", 307.31, 144.8], ["M9", 307.31, 148.4],
  # bumps at y 191.2, x 53.6, 103.6, 153.6, 203.6, 253.6, 303.6
  ["M9",  48.11, 184.0], ["M9",  48.11, 187.6], ["M9",  48.11, 191.2], ["M9",  48.11, 194.8], ["M9",  48.11, 198.4],
  ["M9",  58.91, 184.0], ["M9",  58.91, 187.6], ["M9",  58.91, 191.2], ["M9",  58.91, 194.8], ["M9",  58.91, 198.4],
  ["M9", 102.11, 184.0], ["M9", 102.11, 187.6], ["M9", 102.11, 191.2], ["M9", 102.11, 194.8], ["M9", 102.11, 198.4],
  ["M9", 156.11, 184.0], ["M9", 156.11, 187.6], ["M9", 156.11, 191.2], ["M9", 156.11, 194.8], ["M9", 156.11, 198.4],
  ["M9", 199.31, 184.0], ["M9", 199.31, 187.6], ["M9", 199.31, 191.2], ["M9", 199.31, 194.8], ["M9", 199.31, 198.4],
  ["M9", 210.11, 184.0], ["M9", 210.11, 187.6], ["M9", 210.11, 191.2], ["M9", 210.11, 194.8], ["M9", 210.11, 198.4],
  ["M9", 253.31, 184.0], ["M9", 253.31, 187.6], ["M9", 253.31, 191.2], ["M9", 253.31, 194.8], ["M9", 253.31, 198.4],
  ["M9", 296.51, 184.0], ["M9", 296.51, 187.6], ["M9", 296.51, 191.2], ["M9", 296.51, 194.8], ["M9", 296.51, 198.4],
  ["M9", 307.31, 184.0], ["M9", 307.31, 187.6], ["M9", 307.31, 191.2], ["M9", 307.31, 194.8], ["M9", 307.31, 198.4],
]
