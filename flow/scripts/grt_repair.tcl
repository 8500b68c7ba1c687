# =============================================================================
# grt_repair.tcl : timing and electrical repair on global routes
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl
load_stage 5_1_grt.odb
check_constrained $reports/5_2_repair_check_setup.rpt

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}
source $::env(FLOW_SCRIPTS)/routing_capacity.tcl
set_routing_capacity

estimate_parasitics -global_routing
read_constraints
report_corner SS routed
report_corner FF routed
report_size routed

# =============================================================================
# Electrical repair
# =============================================================================

# The margins keep slew and capacitance inside the limits once the wires are
# extracted, which adds coupling that the estimate leaves out
repair_design \
  -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin  $::env(CAP_MARGIN)

global_route -start_incremental
detailed_placement
end_incremental_route design $reports/5_2_repair_design_congestion.rpt

# =============================================================================
# Timing repair
# =============================================================================

# Both corners are loaded, so each move is judged against SS setup and FF hold
# together
estimate_parasitics -global_routing
repair_timing -setup \
  -setup_margin 0 \
  -repair_tns   $::env(GRT_SETUP_REPAIR_TNS) \
  -max_passes   $::env(GRT_SETUP_REPAIR_PASSES) \
  -skip_buffer_removal \
  -skip_last_gasp
report_corner SS setup
report_corner FF setup

# The timing repair judges slew against the limit itself and may size a
# driver up in place of a buffer, so the nets that it changed are brought back
# inside the margin. Run n1 ended with one net at 352 ps at SS, over the
# 320 ps limit, its seven loads 40 to 90 um from a BUFx24 (the kit update
# ECO's run k5 failed sign-off on the same kind of net).
repair_design \
  -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin  $::env(CAP_MARGIN)
report_corner SS slew

# The margin covers the step from global-route estimates to extracted
# parasitics after detailed placement and routing, and the few picoseconds by
# which hold inside a block reads worse in flat timing at the top
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
puts "Hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"

global_route -start_incremental
detailed_placement
end_incremental_route timing $reports/5_2_repair_timing_congestion.rpt

# Legalizing the hold buffers and routing them again cost about 20 ps of FF
# hold, so a second, small round follows
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
end_incremental_route hold $reports/5_2_repair_hold_congestion.rpt
check_placement -verbose

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology LEF states no antenna rule and the library has no diode
# cell, so the check stands in for a repair and a violation stops the stage
set antenna_nets [check_antennas -report_file $reports/5_2_repair_antennas.rpt]
puts "Antenna violations: $antenna_nets nets"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, see $reports/5_2_repair_antennas.rpt"
}

# =============================================================================
# Figures
# =============================================================================

estimate_parasitics -global_routing
report_corner SS repaired
report_corner FF repaired
report_size repaired
write_timing_report $reports/5_2_repair_timing.rpt

write_db $::env(LAYOUT_BUILD)/5_2_repair.odb
