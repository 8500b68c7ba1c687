# =============================================================================
# fabric_report.tcl : slack of every fabric bit at its port
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl
load_stage 6_final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $::env(LAYOUT_BUILD)/6_final.spef
}
read_constraints

# Input ports start their paths, output ports end them
set file $reports/6_final_fabric.rpt
set report [open $file w]
puts $report [format "%-18s %9s %9s %9s %9s" port "SS setup" "SS hold" "FF setup" "FF hold"]
set worst {}
foreach port [lsort -dictionary [lmap object [get_ports {fab_in_data* fab_in_ctrl* fab_out_data* fab_out_ctrl*}] {get_full_name $object}]] {
  set side [expr {[string match fab_in_* $port] ? "-from" : "-to"}]
  set line [format "%-18s" $port]
  foreach corner {SS FF} {
    foreach delay {max min} {
      set path [find_timing_paths $side [get_ports $port] -scenes $corner -path_delay $delay]
      if {![llength $path]} {
        error "fabric report: no $delay path $side $port at $corner"
      }
      set slack [get_property $path slack]
      append line [format " %9.1f" $slack]
      set key [list $side $corner $delay]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $port]
      }
    }
  }
  puts $report $line
}
close $report

dict for {key entry} $worst {
  lassign $key side corner delay
  lassign $entry slack port
  puts [format "Fabric %-6s %s %s: worst %.1f ps at %s" [expr {$side eq "-from" ? "input" : "output"}] \
    $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $port]
}
