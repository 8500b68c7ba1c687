# =============================================================================
# eco_detail_route.tcl : every signal wire laid again from the guides
# =============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]
load_stage 2_repair.odb
check_constrained $reports/4_route_check_setup.rpt
require_no_banned repaired

# The guides are the repair's incremental routes, checked in 3_guides
if {![grt::have_routes]} {
  error "2_repair.odb holds no global routes"
}

# The repair removed every wire, so none should be left; any found goes too
remove_signal_wires routed
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] > 0} {
    incr rerouted
  }
}
puts "Route  nets    : $rerouted nets with guides routed again"

# =============================================================================
# Detailed routing
# =============================================================================

detailed_route \
  -droute_end_iter      $::env(DETAILED_ROUTE_ITERATIONS) \
  -output_drc           $reports/4_route_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose              1
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations"

# The router's checker on the routed database, and the nets of its markers
# routed again (see route_setup.tcl)
set markers [reroute_markers 4_route]

# The database is written before extraction, which drops the router's patches
write_db $eco_build/4_route.odb

set antenna_nets [check_antennas -report_file $reports/4_route_antennas.rpt]
puts "Antenna violations: $antenna_nets nets"
report_size routed

# A database with open nets is kept for inspection under another name
if {![design_is_routed]} {
  file rename -force $eco_build/4_route.odb $eco_build/4_route_open.odb
  error "nets are left unrouted, see 4_route_open.odb"
}

# =============================================================================
# Extracted timing at the raised capacitance
# =============================================================================

extract_to $eco_build/4_route.spef
report_figures extracted
write_timing_report $reports/4_route_timing.rpt
check_against_closed extracted

if {$violations > 0} {
  puts "eco_detail_route: $violations router violations remain, see $reports/4_route_drc.rpt"
}
if {$markers > 0} {
  puts "eco_detail_route: $markers markers of the router's checker remain on the routed database, see $reports"
}
