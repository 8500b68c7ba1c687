# =============================================================================
# eco_global_route.tcl : global routing of the whole repaired block
# =============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]
source $::env(FLOW_SCRIPTS)/routing_capacity.tcl
load_stage 2_repair.odb
check_constrained $reports/3_grt_check_setup.rpt
require_no_banned repaired

# =============================================================================
# Global routing
# =============================================================================

# The repair's incremental routes are laid again from scratch, with the
# closed flow's capacities, for the guides of the full detailed route
set_routing_capacity
set congestion_file $reports/3_grt_congestion.rpt
file delete $congestion_file
global_route \
  -guide_file             $eco_build/3_grt.guide \
  -congestion_report_file $congestion_file \
  -congestion_iterations  30 \
  -allow_congestion \
  -verbose

# The router writes the report only when overflow remains
set overflow 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set overflow [regexp -all -line {bbox =} [read $channel]]
  close $channel
}
puts [format "Route  %-8s: %d overflowed routing cells" global $overflow]

set antenna_nets [check_antennas -report_file $reports/3_grt_antennas.rpt]
puts "Antenna violations: $antenna_nets nets"

# =============================================================================
# Timing on global routes
# =============================================================================

estimate_parasitics -global_routing
read_constraints
report_figures routed
write_timing_report $reports/3_grt_timing.rpt

check_against_closed routed

# A database that overflows is kept for inspection under another name
if {$overflow > 0 || $antenna_nets > 0} {
  write_db $eco_build/3_grt_failed.odb
  error "$overflow routing cells overflow and $antenna_nets nets break the antenna rules, see $reports"
}
write_db $eco_build/3_grt.odb
