# =============================================================================
# reserve_report.tcl : control-unit registers under the metal-fix reserve
# =============================================================================

# Setup slack at SS of every data input of the five control units' registers,
# on a final database and its extracted parasitics, with the sign-off func
# constraints, which do not carry the flow's reserve. Each register input whose
# slack is under the reserve is listed with its slack.

source $::env(FLOW_SCRIPTS)/handoff_setup.tcl

set source  $::env(RESERVE_SOURCE)
set reserve $::env(RESERVE_PS)
read_corner_libraries SS
read_db $source.odb
read_spef $source.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set units {
  u_datapath.u_command_decoder
  u_datapath.u_chunk_planner
  u_datapath.u_job_control
  u_datapath.u_output_packer
  u_ring_node
}

set report [open $::env(RESERVE_REPORT) w]
puts $report "# Setup slack at SS of the control units' register inputs, func mode, reserve $reserve ps"
puts $report "# Source: $source"

# Worst slack and inputs under the reserve, unit by unit
set total_under 0
foreach unit $units {
  set pins [get_pins -hierarchical $unit.*/D]
  if {![llength $pins]} {
    error "reserve report: no register input in $unit"
  }
  set under {}
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $reserve} {
      lappend under [list [get_full_name $pin] $slack]
    }
  }
  if {$worst eq ""} {
    error "reserve report: no timed register input in $unit"
  }
  set line [format "%-30s %5d inputs  worst %7.1f ps  under the reserve %4d" $unit [llength $pins] $worst [llength $under]]
  puts $line
  puts $report $line
  foreach entry [lsort -real -index 1 $under] {
    puts $report [format "  %-70s %7.1f ps" {*}$entry]
  }
  incr total_under [llength $under]
}
puts $report "total under the reserve: $total_under"
puts "reserve report: $total_under register inputs under $reserve ps"
close $report
