# =============================================================================
# cuero_lzd_metal.toml : sign-off configuration after a metal-only ECO
# =============================================================================

include  = ["signoff/cuero_lzd_metal.limits.toml", "signoff/cuero_lzd_bumps.toml"]
design   = "$design_file"
patience = 4

# The change's design file and build folder, the production database it starts from, the closed build whose
# SRAM views serve here too, and the updated kit. The netlist is the patched RTL synthesized again. Another
# change takes its own design file and build folder by -D.
[vars]
design_file = "tests/cases/metal_revision/design.json"
build       = "build/metal/revision"
stage       = "6_final"
production  = "build/eco"
closed      = "build/cuero_lzd"
kit         = "build/kit_update/asap7"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/$stage.gds"

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The update's wire capacitance stands in its extraction rules. The Liberty views stay the kit's, as in the
# kit update ECO's configuration.

[[corner]]
name = "SS"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "$kit/rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Frozen against the production database
# -----------------------------------------------------------------------------

# A metal-only change keeps every cell of the production database in its place, fillers included, with the
# ports, pins, pin order and outline.
[frozen]
start = "$production/6_final.odb"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline"]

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

# The zero-power copies of the fakeram views from the closed build, as in the closed configuration.

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]
lib   = "$closed/macro_views/fakeram_256x128.lib"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
lib   = "$closed/macro_views/fakeram_256x64.lib"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib   = "$closed/macro_views/fakeram7_64x256.lib"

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

# The change keeps the production grid and die, so the closed layout's bump sources serve here too.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
mode     = "func"
corner   = "SS"
