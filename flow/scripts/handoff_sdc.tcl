# =============================================================================
# handoff_sdc.tcl : one mode's constraints resolved on the routed tree
# =============================================================================

source $::env(FLOW_SCRIPTS)/handoff_setup.tcl
read_corner_libraries {SS TT FF}
read_db $::env(HANDOFF_SOURCE).odb

# Each port budget names the register nearest the tree's mean arrival, picked
# on the extracted wires at every corner as sign-off picks it, so the top
# reads plain SDC and needs no script of this project
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(HANDOFF_SOURCE).spef
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so under the shift mode's case analysis the gated registers would drop
# out of the mean arrival and the reference would move 29 ps late at SS (run
# f4). Case analysis is therefore applied once the constraints are read; it
# holds only test inputs, which set no clock.
set deferred_cases {}
rename set_case_analysis apply_case_analysis
proc set_case_analysis {args} {
  lappend ::deferred_cases $args
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

rename set_case_analysis {}
rename apply_case_analysis set_case_analysis
foreach case $deferred_cases {
  set_case_analysis {*}$case
}
write_sdc -no_timestamp $::env(HANDOFF)/cuero_lzd_$::env(HANDOFF_MODE).sdc
