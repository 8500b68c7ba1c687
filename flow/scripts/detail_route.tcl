# =============================================================================
# detail_route.tcl : detailed routing on M2 to M7, extracted timing
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl
load_stage 5_2_repair.odb
check_constrained $reports/5_3_route_check_setup.rpt

if {![grt::have_routes]} {
  error "5_2_repair.odb holds no global routes"
}

# =============================================================================
# Detailed routing
# =============================================================================

# Signal wires stay on the layers that load_stage sets, M2 to M7, and reach
# the cells' M1 pins by V1 cuts. M8 and M9 hold only the power mesh. A report
# every few iterations shows whether the violations fall.
detailed_route \
  -droute_end_iter      $::env(DETAILED_ROUTE_ITERATIONS) \
  -output_drc           $reports/5_3_route_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose              1
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations"

# The router's checker on the routed database, and the nets of its markers
# routed again (see route_setup.tcl)
set markers [reroute_markers 5_3_route]

# The database is written before extraction, which drops the router's patches
write_db $::env(LAYOUT_BUILD)/5_3_route.odb

set antenna_nets [check_antennas -report_file $reports/5_3_route_antennas.rpt]
puts "Antenna violations: $antenna_nets nets"
report_size routed

# A database with open nets is kept for inspection under another name
if {![design_is_routed]} {
  file rename -force $::env(LAYOUT_BUILD)/5_3_route.odb $::env(LAYOUT_BUILD)/5_3_route_open.odb
  error "nets are left unrouted, see 5_3_route_open.odb"
}

# =============================================================================
# Extracted timing
# =============================================================================

extract_to $::env(LAYOUT_BUILD)/5_3_route.spef
report_corner SS extracted
report_corner FF extracted
write_timing_report $reports/5_3_route_timing.rpt

if {$violations > 0} {
  puts "detail_route: $violations router violations remain, see $reports/5_3_route_drc.rpt"
}
if {$markers > 0} {
  puts "detail_route: $markers markers of the router's checker remain on the routed database, see $reports"
}
