# =============================================================================
# cuero_lzd.toml : sign-off configuration of the closed slice
# =============================================================================

include  = ["signoff/cuero_lzd.limits.toml", "signoff/cuero_lzd_bumps.toml"]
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

# Sign-off adds the specification's power for each SRAM (power.macro_mw in the limits) to the power of its
# Liberty view. The kit's fakeram views carry power tables of their own (2.42 mW a macro on the workload of
# run f1), so each view is replaced by a copy with zero power tables and leakage, written by
# flow/scripts/macro_power_view.py, and its timing is the kit's.

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]
lib   = "$build/macro_views/fakeram_256x128.lib"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
lib   = "$build/macro_views/fakeram_256x64.lib"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib   = "$build/macro_views/fakeram7_64x256.lib"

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

# The IR sources stand in signoff/cuero_lzd_bumps.toml, written from the layout's M9 straps by
# flow/scripts/bump_sources.tcl. Flip-chip bumps are one of each rail every 50 um in both directions with a
# 16 um pad, VSS offset from VDD by 25 um in x and y, and the lattice is centred on the die. M9 is thin, so a
# bump feeds every M9 strap of its rail under its pad at five points 3.6 um apart, not one point at its centre,
# and a pad that overhangs the die edge feeds the straps beneath it.
