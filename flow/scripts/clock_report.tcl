# =============================================================================
# clock_report.tcl : insertion delay of each clock tree, one corner
# =============================================================================

# The figures that the integration notes give the top: for each clock, the
# insertion delay from its port to the clock pins of its registers and, for
# core_clk, of the SRAM macros, at one corner in a session of its own. Each
# sink's arrival is taken midway between its early and its late arrival, as
# the port budgets take it, on the final database's extracted parasitics and
# the func constraints without their on-chip variation derates.

source $::env(FLOW_SCRIPTS)/handoff_setup.tcl

set corner $::env(CLOCK_CORNER)
set source $::env(CLOCK_SOURCE)
read_corner_libraries $corner
read_db $source.odb
read_spef $source.spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Clock gates are no sinks of the tree; the SRAMs are counted apart
set sinks {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $arrivals]} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  dict for {clock corners} $arrivals {
    dict for {arrival_corner time} $corners {
      dict lappend sinks [list $clock $kind] [sta::time_sta_ui $time]
    }
  }
}

set expected {core_clk register core_clk sram fab_clk register ring_clk register}
set report [open $::env(CLOCK_REPORT) w]
foreach {clock kind} $expected {
  if {![dict exists $sinks [list $clock $kind]]} {
    error "clock report: no $kind sink of $clock"
  }
  set values [lsort -real [dict get $sinks [list $clock $kind]]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-3s %-9s %-9s %6d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $corner $clock $kind \
    [llength $values] [lindex $values 0] $mean [lindex $values end]]
  puts $line
  puts $report $line
}
close $report
