# =============================================================================
# global_route.tcl : global routing, congestion and routed-estimate timing
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_timing_views
read_db $::env(LAYOUT_BUILD)/4_cts.odb

set ::clock_tree_built 0
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_layout_parasitics
apply_dont_use

set block   [ord::get_db_block]
set reports $::env(LAYOUT_BUILD)/reports

proc report_corner {corner stage} {
  set scene [sta::find_scene $corner]
  puts [format "Timing %-8s %s: setup WNS %s ps, TNS %s ps, hold WNS %s ps" $stage $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1]]
}

# =============================================================================
# Global routing
# =============================================================================

source $::env(FLOW_SCRIPTS)/routing_capacity.tcl
set_routing_capacity

global_route \
  -guide_file              $::env(LAYOUT_BUILD)/5_1_grt.guide \
  -congestion_report_file  $reports/5_1_grt_congestion.rpt \
  -congestion_iterations   30 \
  -allow_congestion \
  -verbose

# -----------------------------------------------------------------------------
# Overflow by region
# -----------------------------------------------------------------------------

# Overflowed cells of the routing grid, summed by layer and by a 4 x 3 grid of
# floorplan regions, from the router's congestion report
set core    [$block getCoreArea]
set columns 4
set rows    3
set region_width  [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set region_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set overflow {}
set congestion_file $reports/5_1_grt_congestion.rpt

# The router writes the report only when overflow remains
if {[file exists $congestion_file]} {
  set marker_file [open $congestion_file]
  foreach line [split [read $marker_file] \n] {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
            $line -> x0 y0 x1 y1 layer]} continue
    set column [expr {min($columns - 1, int((($x0 + $x1) * 500 - [$core xMin]) / $region_width))}]
    set row    [expr {min($rows - 1,    int((($y0 + $y1) * 500 - [$core yMin]) / $region_height))}]
    dict incr overflow "$layer row $row column $column"
  }
  close $marker_file
}
set report [open $reports/5_1_grt_regions.rpt w]
puts $report "Overflowed routing cells by layer and region (row 0 south, column 0 west): [dict size $overflow] groups"
foreach key [lsort [dict keys $overflow]] {
  puts $report [format "%-24s %6d" $key [dict get $overflow $key]]
}
close $report

# =============================================================================
# Timing on global routes
# =============================================================================

estimate_parasitics -global_routing
read_constraints
report_corner SS routed
report_corner FF routed

set report $reports/5_1_grt_timing.rpt
file delete $report
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout >> $report
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold  -scenes $corner >> $report
}

write_db $::env(LAYOUT_BUILD)/5_1_grt.odb
