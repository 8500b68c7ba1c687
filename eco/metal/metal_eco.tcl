# =============================================================================
# metal_eco.tcl : change list applied and touched nets rerouted
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl
source $::env(FLOW_SCRIPTS)/routing_capacity.tcl
source [file join [file dirname [info script]] changes.tcl]

set metal_build $::env(LAYOUT_BUILD)
set changes     $::env(METAL_CHANGES)
set report_file $reports/metal_eco.rpt

read_db $::env(METAL_START)
set block [ord::get_db_block]
puts "Metal  start   : $::env(METAL_START), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

set start_problems [metal::connectivity_problems]
if {[llength $start_problems] > 0} {
  error "the start database has [llength $start_problems] open inputs or badly driven nets, first [lindex $start_problems 0]"
}

# Every wire of the start, so that the nets that the router changes can be
# named afterwards
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}
set cells_before [metal::cell_snapshot $block]
set wires_before [wire_signatures]

# =============================================================================
# Change list
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_capacity

global_route -start_incremental

set edits [metal::apply_changes $changes]
metal::remove_empty_nets
puts "Metal  changes : $edits edits from $changes"
foreach line $metal::log {
  puts "  $line"
}

set problems [metal::connectivity_problems]
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  error "the change list leaves [llength $problems] open inputs or badly driven nets"
}

# Nets that lost a pin access point on an earlier attempt (DRT-1231) are
# routed again as well
set reroute [dict keys $metal::touched]
if {[info exists ::env(METAL_REROUTE_PINS)] && [file readable $::env(METAL_REROUTE_PINS)]} {
  set channel [open $::env(METAL_REROUTE_PINS) r]
  foreach pin [regexp -all -inline {\S+} [read $channel]] {
    set iterm NULL
    if {[regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on the pin $pin that the router named"
    }
    lappend reroute [[$iterm getNet] getName]
  }
  close $channel
  set reroute [lsort -unique $reroute]
}

set destroyed 0
foreach name $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Wires  metal   : [llength $reroute] nets to route, $destroyed lose their wires"

end_incremental_route metal $reports/metal_eco_congestion.rpt

set unguided {}
foreach name $reroute {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "the global router left [llength $unguided] nets without guides, first [lindex $unguided 0]"
}

# =============================================================================
# Detailed routing
# =============================================================================

detailed_route \
  -droute_end_iter      $::env(DETAILED_ROUTE_ITERATIONS) \
  -output_drc           $reports/metal_eco_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose              1

set violations   [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports/metal_eco_antennas.rpt]
puts "Router violations: $violations"
puts "Antenna violations: $antenna_nets nets"

# =============================================================================
# Cells and wires against the start
# =============================================================================

set cell_changes [metal::cell_differences $cells_before [metal::cell_snapshot $block]]
if {[llength $cell_changes] > 0} {
  foreach line [lrange $cell_changes 0 19] {
    puts "  $line"
  }
  error "[llength $cell_changes] instances were added, removed, moved, resized or turned"
}
puts "Cells  metal   : [llength $cells_before] instances with the start's masters, origins and orientations"

set wires_after [wire_signatures]
set changed_wires {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set was [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
  set now [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : ""}]
  if {$was ne $now} {
    lappend changed_wires $name
  }
}
set neighbours [lmap name $changed_wires {expr {$name in $reroute || $name in $metal::removed ? [continue] : $name}}]

if {![design_is_routed]} {
  write_db $metal_build/6_1_fill_open.odb
  error "nets are left unrouted, see 6_1_fill_open.odb"
}

# Fillers and taps are the start's, so the routed database is the fill stage's
write_db $metal_build/6_1_fill.odb

# =============================================================================
# Report
# =============================================================================

set text [list \
  "# generated by eco/metal/metal_eco.tcl" \
  "" \
  "Start        $::env(METAL_START)" \
  "Change list  $changes ($edits edits)" \
  "Instances    [llength $cells_before], none added, removed, moved, resized or turned" \
  "" \
  "Edits"]
foreach line $metal::log {
  lappend text "  $line"
}

lappend text "" "Spares used"
set spare_lines {}
dict for {inst_name alias} $metal::used {
  set inst [$block findInst $inst_name]
  lappend spare_lines [format "  %-18s %-22s as %s" $inst_name [[$inst getMaster] getName] $alias]
}
lappend text {*}[expr {$spare_lines eq {} ? [list "  none"] : [lsort $spare_lines]}]

lappend text "" "Nets routed again ([llength $reroute])"
foreach name $reroute {
  set net [$block findNet $name]
  lappend text [format "  %-48s %3d pins" $name [llength [$net getITerms]]]
}
lappend text "" "Other nets whose wires the router changed ([llength $neighbours])"
foreach name [lrange $neighbours 0 49] {
  lappend text "  $name"
}
if {[llength $neighbours] > 50} {
  lappend text "  and [expr {[llength $neighbours] - 50}] more"
}
lappend text "" \
  [format "Router violations  %d" $violations] \
  [format "Antenna nets       %d" $antenna_nets]

# Used spares by name, for the spare check's exemption
set channel [open $metal_build/spares_used.txt w]
puts $channel [join [lsort [dict keys $metal::used]] \n]
close $channel

set channel [open $report_file w]
puts $channel [join $text \n]
close $channel
puts "Metal  report  : $report_file"

if {$violations > 0} {
  puts "metal_eco: $violations router violations remain, see $reports/metal_eco_drc.rpt"
}
