# =============================================================================
# spare_fix_cost.tcl : setup slack lost to a one-gate spare fix
# =============================================================================

# SS LVT views
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# The kit's SIMPLE views carry timing groups from output pins, which OpenSTA
# reports and ignores
suppress_msg 1212
read_liberty $library_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $library_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Test path
# The capture flop stands twice: once behind the inverter as placed, once
# behind the spare NAND2x1 that the fix puts on the inverter's output.
set netlist_channel [file tempfile netlist_path spare_fix_cost.v]
puts $netlist_channel {
module spare_fix_cost (
  input  core_clk,
  input  data,
  input  fix_input,
  output placed_out,
  output fixed_out
);
  wire launched;
  wire inverted;
  wire fixed;
  DFFHQNx1_ASAP7_75t_L launch      (.CLK(core_clk), .D(data), .QN(launched));
  INVx2_ASAP7_75t_L    inverter    (.A(launched), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L capture     (.CLK(core_clk), .D(inverted), .QN(placed_out));
  NAND2x1_ASAP7_75t_L  spare       (.A(inverted), .B(fix_input), .Y(fixed));
  DFFHQNx1_ASAP7_75t_L fix_capture (.CLK(core_clk), .D(fixed), .QN(fixed_out));
endmodule
}
close $netlist_channel
read_verilog $netlist_path
file delete $netlist_path
link_design spare_fix_cost

create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_delay 0 -clock core_clk [get_ports {data fix_input}]
set_input_transition 20 [get_ports {core_clk data fix_input}]

# Derates of the flow and sign-off constraints
set late_derate 1.05
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  $late_derate -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  $late_derate -net_delay

# Wire RC
# The fix's two wires are short and local, so they take the kit's signal wire
# estimate with the kit update's 10% on M1 to M3.
set rc_file $::env(PLATFORM_DIR)/setRC.tcl
set rc_channel [open $rc_file]
set rc_text [read $rc_channel]
close $rc_channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_resistance kit_capacitance]} {
  error "spare_fix_cost: no signal wire RC in $rc_file"
}
set wire_capacitance [expr {$kit_capacitance * 1.10}]
puts [format "signal wire: %.4f kohm/um, %.4f fF/um with the kit update" $wire_resistance $wire_capacitance]

proc path_slack {from to} {
  set path_ends [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max]
  if {[llength $path_ends] != 1} {
    error "spare_fix_cost: no single path from $from to $to"
  }
  return [get_property [lindex $path_ends 0] slack]
}

# Path as placed
set placed_load 1.0
set_load $placed_load [get_nets inverted]
set_load 0 [get_nets fixed]
set placed_slack [path_slack launch/CLK capture/D]
puts [format "placed path slack: %.1f ps" $placed_slack]

# Cost by distance
# The spare stands at the given distance from the inverter and from the
# capture flop. Lumped loads leave out each wire's own delay, so half its
# resistance times its capacitance, derated, is added for both wires.
puts ""
puts [format "%8s  %9s  %9s  %9s  %9s" distance wire_load fix_slack wire_rc slack_lost]
puts [format "%8s  %9s  %9s  %9s  %9s" um fF ps ps ps]
foreach distance {10 15 20 23 25 30 40} {
  set wire_load [expr {$distance * $wire_capacitance}]
  set_load [expr {$placed_load + $wire_load}] [get_nets inverted]
  set_load $wire_load [get_nets fixed]
  set fix_slack [path_slack launch/CLK fix_capture/D]
  set wire_delay [expr {$late_derate * 2 * 0.5 * $distance * $wire_resistance * $wire_load}]
  set slack_lost [expr {$placed_slack - $fix_slack + $wire_delay}]
  puts [format "%8d  %9.3f  %9.1f  %9.1f  %9.1f" $distance $wire_load $fix_slack $wire_delay $slack_lost]
}
