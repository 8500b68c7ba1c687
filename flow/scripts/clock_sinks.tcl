# =============================================================================
# clock_sinks.tcl : clock pins over the slew limit moved to a nearer leaf
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl

# The clock tree's leaves are sized and split on estimated wires (cts.tcl).
# Run r6's leaf clknet_leaf_51_core_clk_regs kept two literal buffer
# registers 39 um from its driver beside 18 near it: within the split's span,
# but their pins read 70.5 ps of slew at SS on extracted wires, 62.3 ps at TT
# at sign-off against 60 ps, and the leaf's long wire made its 15 port
# registers up to 60.2 ps later than the mean against 58.8 ps. Every other
# clock pin read under 58 ps at SS (run r7). A pin over this stage's limit at SS on
# the routed wires is taken off its leaf and put on the nearest other leaf
# of the same tree within reach, whose own pins are under the limit; both
# nets are then routed again. The limit leaves room under sign-off's 60 ps at
# TT for the kit update's raised wire capacitance.

load_stage 5_3_route.odb
foreach corner {SS FF} {
  read_spef -corner $corner $::env(LAYOUT_BUILD)/5_3_route.spef
}
read_constraints
check_constrained $reports/5_3_clock_check_setup.rpt

set block [ord::get_db_block]
set limit $::env(CLOCK_SINK_SLEW_LIMIT)
set reach [expr {round($::env(CLOCK_SINK_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set most  $::env(CLOCK_SINK_MOST_LOADS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_slew {iterm} {
  set slew [get_property [sta::find_pin [$iterm getName]] slew_max_rise]
  expr {$slew eq "" ? 0.0 : $slew}
}

# A leaf: a clock net driven by a buffer whose loads are register clock pins,
# with the builder's dummy loads aside
proc is_leaf {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}

# The tree of a leaf: the first driver up the tree that is not a buffer (a
# clock gate, or the clock port), so that a pin keeps its gate and clock
proc tree_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "inst [$inst getName]" }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return "none" }
    set net $input
  }
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

# -----------------------------------------------------------------------------
# Pins over the limit and their new leaves
# -----------------------------------------------------------------------------

set leaves {}
foreach net [$block getNets] {
  if {[is_leaf $net]} { lappend leaves $net }
}
set worst {}
set over {}
foreach net $leaves {
  foreach iterm [register_loads $net] {
    set slew [pin_slew $iterm]
    lappend worst [list [$iterm getName] $slew]
    if {$slew > $limit} { lappend over [list $iterm $net $slew] }
  }
}
puts [format "Clock  5_3_clock: %d leaves, %d register clock pins, %d over %s ps at SS" \
  [llength $leaves] [llength $worst] [llength $over] $limit]
foreach entry [lrange [lsort -real -decreasing -index 1 $worst] 0 4] {
  puts [format "Clock  5_3_clock: %-60s %.1f ps" {*}$entry]
}

set moves {}
set added {}
set orphans {}
foreach entry $over {
  lassign $entry iterm old_net slew
  lassign [centre [$iterm getInst]] x y
  set source [tree_source $old_net]
  set best ""
  set best_distance $reach
  foreach net $leaves {
    if {$net eq $old_net} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [centre $driver] dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance >= $best_distance} continue
    set loads [register_loads $net]
    set count [llength $loads]
    if {[dict exists $added [$net getName]]} { incr count [dict get $added [$net getName]] }
    if {$count >= $most} continue
    if {[tree_source $net] ne $source} continue
    set farthest 0.0
    foreach load $loads { set farthest [expr {max($farthest, [pin_slew $load])}] }
    if {$farthest > $limit} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    dict lappend orphans [$old_net getName] $iterm
    puts [format "Clock  5_3_clock: %s (%.1f ps) on %s, no other leaf of its tree (%s) within reach takes it" \
      [$iterm getName] $slew [$old_net getName] $source]
    continue
  }
  dict incr added [$best getName]
  lappend moves [list $iterm $old_net $best]
  puts [format "Clock  5_3_clock: %s (%.1f ps) from %s to %s, whose driver is %.1f um away" \
    [$iterm getName] $slew [$old_net getName] [$best getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# -----------------------------------------------------------------------------
# Pins that no other leaf takes
# -----------------------------------------------------------------------------

# A pin over the limit can have no other leaf of its tree within reach, as
# the copy engine's queue_tag[1] and queue_tag[9] behind the head gate in
# runs r9 and r10. Such pins get a buffer of their own on their leaf, as the
# tree stage splits a wide leaf: a CLOCK_SINK_BUFFER at the free sites
# nearest their centre, one for each group within CTS_LEAF_GROUP, driven by
# the old leaf's net, so that the new buffer's delay stands in for the long
# wire that it takes off them. On the net above the leaf the pins' clock
# would come earlier than on the routed leaf (17 ps at FF for run r10's two
# pins), out of the hold slack of the paths that they launch. One site stays
# free on each side of the new buffer.
set site_reach [expr {round($::env(CLOCK_SINK_SITE_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# Occupied spans of each row, by the row's lower edge: cells, macros and
# placement blockages
proc row_spans {block} {
  set spans {}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set base   [tcl::mathfunc::min {*}[dict keys $rows]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
  foreach box $boxes {
    set first [expr {$base + (([$box yMin] - $base) / $height) * $height}]
    for {set y $first} {$y < [$box yMax]} {incr y $height} {
      if {$y + $height <= [$box yMin]} continue
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  return [list $rows $spans]
}

# {x y orient} of the free place for the master nearest the point, or ""
proc free_place {rows spans master x y reach} {
  set width [$master getWidth]
  set best ""
  set best_distance $reach
  dict for {row_y row_list} $rows {
    foreach row $row_list {
      set site  [$row getSite]
      set step  [$site getWidth]
      set box   [$row getBBox]
      set centre_y [expr {$row_y + [$site getHeight] / 2}]
      if {abs($centre_y - $y) >= $best_distance} continue
      set taken {}
      if {[dict exists $spans $row_y]} { set taken [lsort -integer -index 0 [dict get $spans $row_y]] }
      set gaps {}
      set from [$box xMin]
      foreach span $taken {
        lassign $span x0 x1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
        if {$x0 > $from} { lappend gaps [list $from $x0] }
        set from [expr {max($from, $x1)}]
      }
      if {$from < [$box xMax]} { lappend gaps [list $from [$box xMax]] }
      foreach gap $gaps {
        lassign $gap g0 g1
        # One free site on each side, on the row's site grid
        set low  [expr {[$box xMin] + int(ceil(($g0 + $step - [$box xMin]) / double($step))) * $step}]
        set high [expr {$g1 - $step - $width}]
        if {$high < $low} continue
        set high [expr {[$box xMin] + (($high - [$box xMin]) / $step) * $step}]
        if {$high < $low} continue
        set want [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($step)) * $step}]
        set cell_x [expr {min(max($want, $low), $high)}]
        set distance [expr {abs($cell_x + $width / 2 - $x) + abs($centre_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $cell_x $row_y [$row getOrient]]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

set new_leaves {}
set added_leaves {}
set unplaced {}
if {[dict size $orphans]} {
  lassign [row_spans $block] rows spans
  set master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
  if {$master eq "NULL"} { error "no master $::env(CLOCK_SINK_BUFFER)" }
  set group_span [expr {round($::env(CTS_LEAF_GROUP) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set count 0
  dict for {leaf_name iterms} $orphans {
    set leaf [$block findNet $leaf_name]
    while {[llength $iterms]} {
      lassign [centre [[lindex $iterms 0] getInst]] seed_x seed_y
      set group {}
      set rest {}
      foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} { lappend group $iterm } else { lappend rest $iterm }
      }
      set iterms $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set place [free_place $rows $spans $master $x $y $site_reach]
      if {$place eq ""} {
        lappend unplaced {*}[lmap iterm $group {$iterm getName}]
        continue
      }
      lassign $place cell_x cell_y orient
      dict lappend spans $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      lappend new_leaves [list $count $master $place $leaf $group]
      puts [format "Clock  5_3_clock: clock_sink_buffer_%d at (%.3f, %.3f) um on %s for %d of its pins: %s" \
        $count [expr {$cell_x / 1000.0}] [expr {$cell_y / 1000.0}] $leaf_name [llength $group] \
        [join [lmap iterm $group {$iterm getName}] {, }]]
      incr count
    }
  }
}
if {[llength $unplaced]} {
  error "no free place within $::env(CLOCK_SINK_SITE_REACH) um for a clock sink buffer of [join $unplaced {, }]"
}

# Clock arrival of a register clock pin at SS and FF on the loaded wires, in ps
proc pin_arrivals {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set found {}
  dict for {clock corners} $arrivals {
    foreach corner {SS FF} {
      if {[dict exists $corners $corner]} {
        lappend found [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
  }
  if {[llength $found] != 2} { error "no clock arrival at SS and FF on [$iterm getName]" }
  return $found
}

set arrivals_before {}
if {[llength $moves] || [llength $new_leaves]} {
  sta::worst_slack_cmd max
  foreach move $moves {
    dict set arrivals_before [[lindex $move 0] getName] [pin_arrivals [lindex $move 0]]
  }
  foreach entry $new_leaves {
    foreach iterm [lindex $entry 4] { dict set arrivals_before [$iterm getName] [pin_arrivals $iterm] }
  }
}

# -----------------------------------------------------------------------------
# Moves and routing of the nets changed
# -----------------------------------------------------------------------------

if {[llength $moves] || [llength $new_leaves]} {
  if {[info commands set_routing_capacity] eq ""} {
    source $::env(FLOW_SCRIPTS)/routing_capacity.tcl
  }
  set_routing_capacity
  global_route -start_incremental
  set nets {}
  foreach move $moves {
    lassign $move iterm old_net new_net
    $iterm disconnect
    $iterm connect $new_net
    lappend nets [$old_net getName] [$new_net getName]
  }
  set added_leaves {}
  foreach entry $new_leaves {
    lassign $entry count master place leaf group
    lassign $place cell_x cell_y orient
    set inst [odb::dbInst_create $block $master clock_sink_buffer_$count]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_sink_$count]
    $net setSigType CLOCK
    lappend added_leaves [list $net $group]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $leaf
    [$inst findITerm Y] connect $net
    lappend nets [$leaf getName] [$net getName]
  }
  if {[llength $new_leaves]} {
    global_connect
    check_placement -verbose
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Clock  5_3_clock: routing again [join [lsort -unique $nets] {, }]"
  end_incremental_route 5_3_clock $reports/5_3_clock_congestion.rpt
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "Router violations: $violations"
  if {$violations > 0} {
    error "the route of the moved clock pins left $violations router violations"
  }
}

# The router's checker on the routed database, as after detailed routing
set markers [reroute_markers 5_3_clock]
if {$markers > 0} {
  error "$markers markers of the router's checker remain, see $reports"
}

# The database is written before extraction, which drops the router's patches
write_db $::env(LAYOUT_BUILD)/5_3_clock.odb
if {![design_is_routed]} {
  error "nets are left unrouted after the clock pins' move"
}

# -----------------------------------------------------------------------------
# Extracted figures
# -----------------------------------------------------------------------------

extract_to $::env(LAYOUT_BUILD)/5_3_clock.spef
set still 0
set leaves {}
foreach net [$block getNets] {
  if {[is_leaf $net]} { lappend leaves $net }
}
foreach net $leaves {
  foreach iterm [register_loads $net] {
    if {[pin_slew $iterm] > $limit} {
      puts [format "Clock  5_3_clock: %s still %.1f ps" [$iterm getName] [pin_slew $iterm]]
      incr still
    }
  }
}
set moved {}
foreach move $moves {
  lassign $move iterm old_net new_net
  lappend moved [list $iterm $new_net]
}
foreach entry $added_leaves {
  lassign $entry net group
  foreach iterm $group { lappend moved [list $iterm $net] }
}
if {[llength $moved]} { sta::worst_slack_cmd max }
foreach entry $moved {
  lassign $entry iterm net
  lassign [dict get $arrivals_before [$iterm getName]] ss_before ff_before
  lassign [pin_arrivals $iterm] ss_after ff_after
  puts [format "Clock  5_3_clock: %s now %.1f ps on %s, clock arrival %.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" \
    [$iterm getName] [pin_slew $iterm] [$net getName] $ss_after [expr {$ss_after - $ss_before}] \
    $ff_after [expr {$ff_after - $ff_before}]]
}
report_corner SS moved
report_corner FF moved
if {$still > 0} {
  error "$still register clock pins over $limit ps at SS after the move"
}
