# =============================================================================
# eco_guides.tcl : the repair's global routes checked as routing guides
# =============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]
load_stage 2_repair.odb
check_constrained $reports/3_guides_check_setup.rpt
require_no_banned repaired

# =============================================================================
# Guides
# =============================================================================

# The detailed route follows the guides that the repair's incremental routes
# left in the database, as the closed flow does. A fresh global route here
# undid the repair: -238.5 ps at SS and 81 slew violators against -15.5 ps
# and none on the repair's own routes (run k3).
if {![grt::have_routes]} {
  error "2_repair.odb holds no global routes"
}

set guided   0
set guides   0
set unguided {}
set single   0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue

  # The open outputs of the revision ties are nets of one pin with nothing to route
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single
    continue
  }
  set count [llength [$net getGuides]]
  if {$count == 0} {
    lappend unguided [$net getName]
  } else {
    incr guided
    incr guides $count
  }
}
puts [format "Guides repaired: %d signal nets with %d guides, %d without, %d of one pin" \
  $guided $guides [llength $unguided] $single]
if {[llength $unguided] > 0} {
  error "[llength $unguided] signal nets have no guides, first [lindex $unguided 0]"
}

# The router counts overflow only where it routes nets again, so the overflow
# of these routes is that of the repair's last incremental route, in its log
set antenna_nets [check_antennas -report_file $reports/3_guides_antennas.rpt]
puts "Antenna violations: $antenna_nets nets"

# =============================================================================
# Timing on the guides
# =============================================================================

estimate_parasitics -global_routing
read_constraints
report_figures guides
write_timing_report $reports/3_guides_timing.rpt

check_against_closed guides

if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, see $reports/3_guides_antennas.rpt"
}
write_guides $eco_build/3_guides.guide
