# =============================================================================
# cts.tcl : clock trees, post-tree timing repair, detailed placement
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_timing_views
read_db $::env(LAYOUT_BUILD)/3_place.odb
read_sdc $::env(LAYOUT_SDC)
set_layout_parasitics
apply_dont_use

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

# =============================================================================
# Clock tree plan
# =============================================================================

# core_clk reaches about 2,600 free registers, 29 clock gates with about 6,500
# registers behind them, and the 19 SRAMs. fab_clk reaches the 280 fabric
# registers and ring_clk the ring node. The tree builder would put the SRAMs on
# a macro tree of their own, clocked far from their registers. Each SRAM clock
# pin gets a buffer of its own beside it instead, whose input the builder
# balances as a sink of the register tree. A bare pin hung on a leaf loaded it
# with 25 fF and up to 90 um of wire and spread the SRAMs over 230 ps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "core_clk"} {
    error "[$inst getName]/clk is not on core_clk"
  }

  # Pins face the channel on the west edge of an R0 macro, the east edge of an MY one
  set pin_box [$pin getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[$pin_box xMax] / 1000.0 + 0.5}]
  } else {
    set buffer_x [expr {[$pin_box xMin] / 1000.0 - 1.5}]
  }
  set name [string map {\\ "" [ "" ] "" . _} [$inst getName]]
  insert_buffer \
    -buffer_cell $::env(CTS_SRAM_BUFFER) \
    -load_pins   [sta::find_pin [$pin getName]] \
    -location    [list $buffer_x $pin_y] \
    -buffer_name ${name}_clock_buffer \
    -net_name    ${name}_clock
}
global_connect

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# The tree builder leaves a clock gate with a small, spread group of registers
# unbuffered, and an ICGx1 then drove nine registers with 115 ps of slew at TT
# against the 60 ps allowed (run f1). Each clock gate with no more registers
# than a cluster steps up its family before the tree is built, so that the
# builder balances the stronger gate, until the pins it drives are under the
# target at SS. Sized after the tree, 25 steps widened the gated spread at SS
# from 89 to 124 ps (run f3). The same rule runs again on the built tree.
set clock_slew_target $::env(CTS_CLOCK_SLEW_TARGET)
set size_steps {
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

proc sink_pins {driver} {
  get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"
}

proc worst_sink_slew {driver} {
  set worst 0.0
  foreach pin [sink_pins $driver] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Steps one driver up its family until its pins meet the target
proc size_clock_driver {driver} {
  set instance [get_cells -of_objects $driver]
  set master [get_property $instance ref_name]
  set steps 0
  while {[worst_sink_slew $driver] > $::clock_slew_target} {
    set step [lsearch -exact $::size_steps $master]
    set next [lindex $::size_steps [expr {$step + 1}]]
    if {$step < 0 || $next eq "" || [string range $next 0 2] ne [string range $master 0 2]} break
    replace_cell $instance $next
    set master $next
    incr steps
  }
  return $steps
}

estimate_parasitics -placement
set resized 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {[llength [sink_pins $output]] <= $::env(CTS_CLUSTER_SIZE)} {
    incr resized [size_clock_driver $output]
  }
}
puts "Clock pin slew: $resized size steps on small clock gates before the tree"

# -----------------------------------------------------------------------------
# Tree build
# -----------------------------------------------------------------------------

# One strong buffer throughout: with clock wires on M5 a BUFx12 tree has the
# fewest levels, and the levels set the on-chip variation between the corners.
# The default non-default rule is left off, because repair after the tree stops
# on it (ODB-0445).
clock_tree_synthesis \
  -root_buf                     $::env(CTS_BUFFER) \
  -buf_list                     $::env(CTS_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr                    none \
  -repair_clock_nets

# =============================================================================
# Constraints on the built tree
# =============================================================================

# Port budgets count from the mean arrival at the port registers, which the
# SDC measures on the propagated tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set resized 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_target} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    incr resized [size_clock_driver $driver]
  }
}
puts "Clock pin slew: $resized size steps on the built tree, target $clock_slew_target ps at SS"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock arrivals by sink group
# -----------------------------------------------------------------------------

# The clock gate or port that a sink's clock net comes from, through buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc arrival_figures {corner values} {
  set values [lsort -real $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%-3s min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" $corner \
    [sta::time_sta_ui [lindex $values 0]] [sta::time_sta_ui $mean] \
    [sta::time_sta_ui [lindex $values end]] \
    [sta::time_sta_ui [expr {[lindex $values end] - [lindex $values 0]}]]
}

set arrivals {}
set register_arrivals {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set group [clock_source $iterm]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set group "$group sram"
  } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set group "$group clock gate"
  }
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    dict for {corner time} $corners {
      dict lappend arrivals [list "$clock: $group" $corner] $time
      if {![string match "* sram" $group] && ![string match "* clock gate" $group]} {
        dict set register_arrivals $clock $corner [get_full_name [get_cells -of_objects $pin]] $time
      }
    }
  }
}

set report [open $reports/4_cts_clock.rpt w]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key group corner
  set values [dict get $arrivals $key]
  set line [format "%-28s %5d sinks  %s" $group [llength $values] [arrival_figures $corner $values]]
  puts $line
  puts $report $line
}
close $report

# -----------------------------------------------------------------------------
# Port registers against the mean arrival
# -----------------------------------------------------------------------------

# Sign-off holds each register on a port path within 5% of the period of its
# clock's mean arrival at every corner
set port_registers {}
foreach {side ports end} {
  -from {lit_* cmd_* ofs_* fab_in_*} endpoint
  -to   {out_* fab_out_*}           startpoint
} {
  foreach path [find_timing_paths $side [get_ports $ports] -scenes SS -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path $end]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "Port registers: [dict size $port_registers]"
set report [open $reports/4_cts_clock.rpt a]
dict for {clock corners} $register_arrivals {
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
  dict for {corner times} $corners {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set outside 0
    set count 0
    dict for {name time} $times {
      if {![dict exists $port_registers $name]} continue
      incr count
      set offset [sta::time_sta_ui [expr {$time - $mean}]]
      if {abs($offset) > abs($worst)} { set worst $offset }
      if {abs($offset) > $window} { incr outside }
    }
    if {$count == 0} continue
    set line [format "%-9s %-3s port registers %5d  worst %+6.1f ps from the mean, %d beyond %.1f ps" \
      $clock $corner $count $worst $outside $window]
    puts $line
    puts $report $line
  }
}
close $report

foreach corner {SS FF} {
  report_clock_skew -setup -scenes $corner >> $reports/4_cts_clock.rpt
  report_clock_skew -hold  -scenes $corner >> $reports/4_cts_clock.rpt
}

# =============================================================================
# Timing repair
# =============================================================================

report_corner SS tree
report_corner FF tree

# Setup repair is bounded to the worst endpoints and skips the last-gasp
# phase, which ran for over ten minutes without converging in run g1
repair_timing -setup \
  -setup_margin 0 \
  -repair_tns   $::env(SETUP_REPAIR_TNS) \
  -max_passes   $::env(SETUP_REPAIR_PASSES) \
  -skip_last_gasp
report_corner SS setup
report_corner FF setup

# The hold margin covers the step from estimated to extracted parasitics
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "Hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_corner SS hold
report_corner FF hold

# =============================================================================
# Detailed placement
# =============================================================================

detailed_placement
check_placement -verbose
check_constrained $reports/4_cts_check_setup.rpt

estimate_parasitics -placement
report_corner SS placed
report_corner FF placed
report_design_area

set report $reports/4_cts_timing.rpt
file delete $report
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
}

write_db $::env(LAYOUT_BUILD)/4_cts.odb
