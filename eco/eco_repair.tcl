# =============================================================================
# eco_repair.tcl : legalization and repair at the raised capacitance
# =============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]
source $::env(FLOW_SCRIPTS)/routing_capacity.tcl
load_stage 1_swap.odb
check_constrained $reports/2_repair_check_setup.rpt
require_no_banned swapped

set masters [check_against_closed swapped]
remove_signal_wires swapped

# =============================================================================
# New cells legalized
# =============================================================================

legalize_changed $masters swapped
check_placement -verbose

# =============================================================================
# Global routes for the estimates
# =============================================================================

# The repair reads its wires from global routes, whose layers carry the
# updated kit's capacitance
set_routing_capacity
global_route \
  -congestion_iterations 30 \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
read_constraints
report_figures legal
write_timing_report $reports/2_repair_legal_timing.rpt

# =============================================================================
# Electrical repair
# =============================================================================

repair_design \
  -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN) \
  -cap_margin  $::env(ECO_REPAIR_CAP_MARGIN)

global_route -start_incremental
legalize_changed $masters design
end_incremental_route design $reports/2_repair_design_congestion.rpt

# =============================================================================
# Timing repair
# =============================================================================

# Both corners are loaded, so setup at SS and hold at SS and FF are judged
# together. Buffers may be added, since every net is routed again, but none
# of the closed flow's buffers is removed: in run k5 the repair removed six,
# one of them place19506, whose 29 loads, 70 to 90 um away, then hung on
# place19508's net. The global routes put their slew at 305.8 ps at SS,
# under the 320 ps limit, and extraction at 353.0 ps, the only miss of that
# run's sign-off.
estimate_parasitics -global_routing
repair_timing -setup \
  -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) \
  -repair_tns   $::env(ECO_REPAIR_SETUP_TNS) \
  -max_passes   $::env(ECO_REPAIR_SETUP_PASSES) \
  -skip_buffer_removal \
  -skip_last_gasp
report_corner SS setup
report_corner FF setup

# The timing repair judges slew against the limit itself, the electrical
# repair against the limit less its margin, which covers the estimate's
# error on long wires. Nets that the timing repair resized, cloned or
# buffered are brought back inside the margin before the hold repair.
repair_design \
  -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN) \
  -cap_margin  $::env(ECO_REPAIR_CAP_MARGIN)
report_corner SS slew

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN)
puts "Hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"

global_route -start_incremental
legalize_changed $masters timing
end_incremental_route timing $reports/2_repair_timing_congestion.rpt

# Legalizing the hold buffers moves them off their best places, so a second,
# small hold round follows, as in the closed flow
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN)
global_route -start_incremental
legalize_changed $masters hold
end_incremental_route hold $reports/2_repair_hold_congestion.rpt
check_placement -verbose

# =============================================================================
# Figures
# =============================================================================

estimate_parasitics -global_routing
report_figures repaired
write_timing_report $reports/2_repair_timing.rpt

require_no_banned repaired
check_against_closed repaired
write_db $eco_build/2_repair.odb
