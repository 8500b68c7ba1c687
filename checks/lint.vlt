// =============================================================================
// lint.vlt : Verilator waivers for the RTL lint
// =============================================================================

`verilator_config

// Kit clock gate model, a latch by function
lint_off -rule LATCH -file "*checks/clock_gate_cell.v"

// Scan inputs are unread until the flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/cuero_lzd.sv" -match "*'scan_in'*"

// Keep masks of the command and offset beats are checked at the port and not stored
lint_off -rule PINCONNECTEMPTY -file "*rtl/cuero_command_buffer.sv" -match "*'beat_keep'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/cuero_offset_buffer.sv" -match "*'beat_keep'*"

// Each reset port clears its synchronizer and, through the test-mode bypass, resets the domain synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/cuero_lzd.sv"

// Parse fields that the decision does not read, and the literal sum's top bit, which only the count
// compare uses
lint_off -rule UNUSEDSIGNAL -file "*rtl/cuero_command_decoder.sv" -match "*'parsed'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cuero_command_decoder.sv" -match "*'lit_after'*"

// The metal revision field's unconnected tie cells drive nothing until a metal-only ECO connects them
lint_off -rule UNUSEDSIGNAL -file "*rtl/cuero_metal_revision.sv" -match "*'tie_high'*"
