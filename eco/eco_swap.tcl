# =============================================================================
# eco_swap.tcl : closed database timed, fillers removed, banned cells replaced
# =============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

# The closed database still holds the banned cells, so this stage reads the
# kit's own timing views and takes only the updated extraction rules
read_timing_views
read_db $::env(ECO_CLOSED_DATABASE)
set ::clock_tree_built 0
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_layout_parasitics
apply_dont_use
check_constrained $reports/1_swap_check_setup.rpt

# -----------------------------------------------------------------------------
# Closed database at the raised capacitance
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_UPDATED_KIT)/rcx_patterns.rules
write_spef $eco_build/0_closed.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_build/0_closed.spef
}
read_constraints
report_figures closed
puts [format "Banned %-8s: %d instances" closed [banned_count]]
write_timing_report $reports/0_closed_timing.rpt

# -----------------------------------------------------------------------------
# Replacement
# -----------------------------------------------------------------------------

remove_fillers

source [file join [file dirname [info script]] swap_banned.tcl]

require_no_banned swapped
check_against_closed swapped
write_db $eco_build/1_swap.odb
