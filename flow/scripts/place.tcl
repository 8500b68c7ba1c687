# =============================================================================
# place.tcl : port buffers, electrical repair and detailed placement
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_timing_views
read_db $::env(LAYOUT_BUILD)/3_1_gpl.odb
read_sdc $::env(LAYOUT_SDC)
set_layout_parasitics
apply_dont_use

# NAND5xp2 draws its output 9 nm from its west edge, where an abutting cell's
# pin left an M1 spacing marker that the router could not clear (run n1), so
# it keeps one free site on that side
set_placement_padding -masters {NAND5xp2_ASAP7_75t_*} -left 1

set block   [ord::get_db_block]
set reports $::env(LAYOUT_BUILD)/reports

# Slack figures of one corner, with the derates and uncertainties of the SDC
proc report_corner {corner stage} {
  set scene [sta::find_scene $corner]
  puts [format "Timing %-8s %s: setup WNS %s ps, TNS %s ps, hold WNS %s ps" $stage $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1]]
}

# -----------------------------------------------------------------------------
# Port buffers and fanout trees
# -----------------------------------------------------------------------------

# These edits come before the first parasitics estimate: once it exists, every
# inserted buffer estimates the scan enable's 9,800-pin net again.

# Fanout trees of the global placement stage come out before the port buffers
# go in, and are rebuilt on the final locations
set tree_buffers [lmap inst [$block getInsts] {
  expr {[string match fanout_tree* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $tree_buffers]} {
  unset_dont_touch [get_cells $tree_buffers]
  unset_dont_touch [get_nets -of_objects [get_cells $tree_buffers]]
  remove_buffers {*}$tree_buffers
}

# Every switching port gets its own buffer at the edge
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

foreach net [high_fanout_nets $::env(FANOUT_LIMIT)] {
  set buffers [build_fanout_tree $net $::env(FANOUT_LEAF_LOADS) $::env(FANOUT_BRANCH_LOADS)]
  puts "Fanout tree: $net, [llength $buffers] buffers"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner SS global
report_corner FF global

repair_design
global_connect

estimate_parasitics -placement
report_corner SS repaired
report_corner FF repaired

set report $reports/3_place_timing.rpt
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout >> $report
}

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_constrained $reports/3_place_check_setup.rpt

estimate_parasitics -placement
report_corner SS placed
report_corner FF placed
report_design_area

# -----------------------------------------------------------------------------
# Supply and results
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_place_$net.rpt
}

write_db  $::env(LAYOUT_BUILD)/3_place.odb
write_def $::env(LAYOUT_BUILD)/3_place.def
