# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

# Floorplan and scan targets
set target_utilization  52.0
set utilization_margin  1.0
set target_aspect       1.6
set aspect_margin       0.1
set bank_channel_range  {8.0 12.0}
set minimum_edge_column 15.0
set minimum_halo        1.0
set tap_reach           30.0
set north_edge_reach    2.5
set fabric_reach        10.0
set top_signal_layer    M7
set chain_targets       {core_clk 8 fab_clk 1 ring_clk 1}

set failures 0

# One verdict line; condition and message are evaluated where check is called
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    [uplevel 1 [list subst $message]]"
  } else {
    puts "FAIL  [uplevel 1 [list subst $message]]"
    incr ::failures
  }
}

# The placed database unless another one is named, such as the final one
if {[info exists ::env(CHECK_DATABASE)]} {
  read_db $::env(CHECK_DATABASE)
} else {
  read_db $::env(LAYOUT_BUILD)/3_place.odb
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_um [$block getDieArea]]  die_x0  die_y0  die_x1  die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# =============================================================================
# Flow settings
# =============================================================================

check {abs($::env(CORE_UTILIZATION) - $target_utilization) <= $utilization_margin} \
  {setting CORE_UTILIZATION $::env(CORE_UTILIZATION)% against $target_utilization%}
check {abs($::env(CORE_ASPECT_RATIO) - $target_aspect) <= $aspect_margin} \
  {setting CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO) against $target_aspect}
check {$::env(EDGE_COLUMN) >= $minimum_edge_column} \
  {setting EDGE_COLUMN $::env(EDGE_COLUMN) um against at least $minimum_edge_column um}
check {$::env(MACRO_HALO) >= $minimum_halo} \
  {setting MACRO_HALO $::env(MACRO_HALO) um against at least $minimum_halo um}

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($variable)]
  check {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} \
    {setting $variable $::env($variable) within M1 to $top_signal_layer}
}

# =============================================================================
# Outline
# =============================================================================

# The starting utilization is read from the floorplan stage, before taps and repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(LAYOUT_BUILD)/2_1_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign [box_um [$floorplan_block getCoreArea]] x0 y0 x1 y1
set utilization [expr {100.0 * $instance_area / (($x1 - $x0) * ($y1 - $y0))}]
check {abs($utilization - $target_utilization) <= $utilization_margin} \
  {floorplan utilization [format %.2f $utilization]% against $target_utilization +- $utilization_margin%}

set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
check {abs($aspect - $target_aspect) <= $aspect_margin} \
  {die [format "%.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] um, aspect [format %.3f $aspect] against $target_aspect +- $aspect_margin}

# =============================================================================
# Macros
# =============================================================================

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid       [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set core_box   [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 19} {[llength $macros] macros against 19}

# Every macro stands where this build's macro stage placed it, with its
# master and orientation. For a database of another build, such as the kit
# update ECO's, that holds its macros to the closed places.
set macro_db [odb::dbDatabase_create]
odb::read_db $macro_db $::env(LAYOUT_BUILD)/2_2_macros.odb
set placed_macros [dict create]
foreach inst [[[$macro_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set placed_macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
odb::dbDatabase_destroy $macro_db
set moved_macros {}
foreach inst $macros {
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed_macros [$inst getName]] || [dict get $placed_macros [$inst getName]] ne $place} {
    lappend moved_macros [$inst getName]
  }
}
check {[llength $moved_macros] == 0 && [dict size $placed_macros] == [llength $macros]} \
  {macros as placed by the macro stage: [llength $moved_macros] of [dict size $placed_macros] moved or changed[expr {[llength $moved_macros] ? ", first [lindex $moved_macros 0]" : ""}]}

# Side of the signal pins, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set banks    {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [box_um $box] x0 y0 x1 y1

  check {[$inst getPlacementStatus] eq "FIRM"} {$name placed FIRM ([$inst getPlacementStatus])}
  check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
         && ([$box xMin] - [$core_box xMin]) % $site_width == 0
         && ([$box yMin] - [$core_box yMin]) % $row_height == 0} \
    {$name at ([format "%.3f %.3f" $x0 $y0]) on the manufacturing and placement grids}
  check {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1} {$name inside the core}

  if {[regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    lappend banks [list $bank $inst $x0 $y0 $x1 $y1 [pin_side $inst]]
    set wing [expr {$bank % 2 == 0 ? "west" : "east"}]
    check {($wing eq "west") == ($x1 <= $centre_x)} {bank $bank in the $wing wing}
  }
}

# Overlaps
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check {0} {[[lindex $macros $i] getName] clear of [[lindex $macros $j] getName]}
    }
  }
}

# Wings: two rows of four columns from the south edge, pairs facing a channel
check {[llength $banks] == 16} {[llength $banks] history banks against 16}
foreach wing {west east} parity {0 1} {
  set members [lmap entry $banks {expr {[lindex $entry 0] % 2 == $parity ? $entry : [continue]}}]
  set rows    [lsort -real -unique [lmap entry $members {lindex $entry 3}]]
  check {[llength $rows] == 2 && abs([lindex $rows 0] - $core_y0) < 1e-6} \
    {$wing wing in two rows from the south core edge (rows at $rows um)}
  foreach row $rows {
    set columns [lsort -real -index 2 [lmap entry $members {expr {[lindex $entry 3] == $row ? $entry : [continue]}}]]
    check {[llength $columns] == 4} {$wing wing row at $row um has [llength $columns] banks against 4}
    # Channels are read only in a row of four, whose count the line above checks
    if {[llength $columns] != 4} { continue }
    foreach {left right} $columns {
      set channel [expr {[lindex $right 2] - [lindex $left 4]}]
      check {[lindex $left 6] eq "east" && [lindex $right 6] eq "west"
             && $channel >= [lindex $bank_channel_range 0] && $channel <= [lindex $bank_channel_range 1]} \
        {banks [lindex $left 0] and [lindex $right 0] mirrored, pins facing a [format %.2f $channel] um channel}
    }
  }
}

# Buffers at the north edge between the wings
set west_inner [tcl::mathfunc::max {*}[lmap entry $banks {expr {[lindex $entry 0] % 2 == 0 ? [lindex $entry 4] : [continue]}}]]
set east_inner [tcl::mathfunc::min {*}[lmap entry $banks {expr {[lindex $entry 0] % 2 == 1 ? [lindex $entry 2] : [continue]}}]]
set wing_top   [tcl::mathfunc::max {*}[lmap entry $banks {lindex $entry 5}]]
foreach {pattern side} {*u_literal_buffer* west *u_command_buffer* east *u_offset_buffer* east} {
  set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  check {[llength $found] == 1} {one macro matching $pattern}
  foreach inst $found {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check {$x0 >= $west_inner && $x1 <= $east_inner && $core_y1 - $y1 <= $north_edge_reach} \
      {[$inst getName] at the north edge between the wings, [format %.2f [expr {$core_y1 - $y1}]] um below it}
    check {[pin_side $inst] eq $side} {[$inst getName] pins face $side}
  }
}

# Fabric stage between the wings at mid-height
set fabric_boxes [lmap inst [$block getInsts] {
  expr {[string match u_fabric_stage.* [$inst getName]] ? [box_um [$inst getBBox]] : [continue]}
}]
set fabric_x0 [tcl::mathfunc::min {*}[lmap box $fabric_boxes {lindex $box 0}]]
set fabric_y0 [tcl::mathfunc::min {*}[lmap box $fabric_boxes {lindex $box 1}]]
set fabric_x1 [tcl::mathfunc::max {*}[lmap box $fabric_boxes {lindex $box 2}]]
set fabric_y1 [tcl::mathfunc::max {*}[lmap box $fabric_boxes {lindex $box 3}]]
set fabric_offset [expr {abs(($fabric_y0 + $fabric_y1) - ($core_y0 + $core_y1)) / 2.0}]
check {[llength $fabric_boxes] == 280} {[llength $fabric_boxes] fabric registers against 280}
check {$fabric_x0 >= $west_inner && $fabric_x1 <= $east_inner && $fabric_offset <= $fabric_reach} \
  {fabric registers between the wings in [format "%.2f to %.2f by %.2f to %.2f" $fabric_x0 $fabric_x1 $fabric_y0 $fabric_y1] um, [format %.2f $fabric_offset] um off mid-height}

# =============================================================================
# Keep-outs, rows and taps
# =============================================================================

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]

proc overlaps_keepout {x0 y0 x1 y1} {
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 1
    }
  }
  return 0
}

set row_taps   [dict create]
set bad_rows   {}
set edge_rows  {0 0}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend bad_rows [$row getName]
  }
  dict set row_taps [$row getName] {}
  if {[$box yMax] <= round($wing_top * $dbu) && [$box xMin] == [$core_box xMin]} {
    lset edge_rows 0 [expr {[lindex $edge_rows 0] + ([um [$box xMax]] - $core_x0 < $minimum_edge_column)}]
  }
  if {[$box yMax] <= round($wing_top * $dbu) && [$box xMax] == [$core_box xMax]} {
    lset edge_rows 1 [expr {[lindex $edge_rows 1] + ($core_x1 - [um [$box xMin]] < $minimum_edge_column)}]
  }
}
check {$bad_rows eq {}} {rows clear of the macro keep-outs ([llength $bad_rows] inside)}
check {[lindex $edge_rows 0] == 0 && [lindex $edge_rows 1] == 0} \
  {cell columns beside the wings at least $minimum_edge_column um wide (narrower rows: west [lindex $edge_rows 0], east [lindex $edge_rows 1])}

# Rows by their lower edge, each with its taps
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
}

proc row_of {x y} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach segment [dict get $::rows_at $y] {
    lassign $segment x0 x1 name
    if {$x >= $x0 && $x < $x1} {
      return $name
    }
  }
  return ""
}

set cells_in_keepout 0
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells_in_keepout
  }
  set row [row_of [$box xMin] [$box yMin]]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend row_taps $row [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    lappend cells [list $row [$box xMin] [$box xMax] [$inst getName]]
  }
}
check {$unplaced == 0} {every instance placed ($unplaced not)}
check {$cells_in_keepout == 0} {no cell inside a macro keep-out ($cells_in_keepout inside)}

set rows_without_tap [llength [lmap {row taps} $row_taps {expr {$taps eq {} ? $row : [continue]}}]]
check {$rows_without_tap == 0} {every row has a tap ($rows_without_tap without)}

# Each cell must lie within reach of a tap in its own row, which ties both of its wells
set reach [expr {$tap_reach * $dbu}]
set far_cells {}
foreach cell $cells {
  lassign $cell row x0 x1 name
  set nearest Inf
  foreach tap [expr {$row eq "" ? {} : [dict get $row_taps $row]}] {
    set nearest [expr {min($nearest, max(abs($x0 - $tap), abs($x1 - $tap)))}]
  }
  if {$nearest > $reach} {
    lappend far_cells $name
  }
}
check {$far_cells eq {}} {every cell within $tap_reach um of a tap in its row ([llength $far_cells] beyond: [lrange $far_cells 0 4])}

# =============================================================================
# Ports
# =============================================================================

# Planned edge of each port
proc planned_edge {name} {
  switch -glob -- $name {
    lit_* - cmd_* - ofs_* - core_clk - core_rst_n {return north}
    out_*                                         {return south}
    ring_* - irq                                  {return northwest}
    fab_in_* - fab_clk - fab_rst_n - scan_* - test_mode {return west}
    fab_out_*                                     {return east}
  }
  return ""
}

set buses [dict create]
set fabric_in_top 0.0
set scan_bottom   Inf
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set pins  [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap pin $pins {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
    check {$layers eq "M9"} {supply port $name with pins on M9 ($layers)}
    continue
  }
  set edge  [planned_edge $name]
  if {$pins eq {} || $edge eq ""} {
    check {0} {port $name placed on a planned edge}
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  set on(north) [expr {$die_y1 - $y < 1.0}]
  set on(south) [expr {$y - $die_y0 < 1.0}]
  set on(west)  [expr {$x - $die_x0 < 1.0}]
  set on(east)  [expr {$die_x1 - $x < 1.0}]

  switch $edge {
    northwest {set placed [expr {($on(north) || $on(west)) && ($x - $die_x0) + ($die_y1 - $y) <= 60.0}]}
    default   {set placed $on($edge)}
  }
  if {$name in {core_clk core_rst_n}} {
    set placed [expr {$placed && abs($x - $centre_x) <= 5.0}]
  }
  if {[string match fab_* $name]} {
    set placed [expr {$placed && $layer eq "M4" && $y <= $wing_top}]
  }
  if {!$placed || [[$shape getTechLayer] getRoutingLevel] > $top_level} {
    check {0} {port $name on its planned edge ($edge), found at ([format "%.2f %.2f" $x $y]) on $layer}
  }

  if {[string match fab_in_* $name]} {
    set fabric_in_top [expr {max($fabric_in_top, $y)}]
  }
  if {[string match scan_* $name] || $name eq "test_mode"} {
    set scan_bottom [expr {min($scan_bottom, $y)}]
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit [expr {$edge in {west east} ? $y : $x}]]
  }
}
check {$scan_bottom > $fabric_in_top} {scan ports at the north end of the west edge, above the fabric bus}

set unordered {}
dict for {bus bits} $buses {
  set positions [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  if {$positions ne [lsort -real $positions]} {
    lappend unordered $bus
  }
}
check {$unordered eq {}} {every bus ordered by bit along its edge ([llength [dict keys $buses]] buses; out of order: $unordered)}

# =============================================================================
# Layers
# =============================================================================

set grid_layers [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict incr grid_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
check {![dict exists $grid_layers $top_signal_layer]} {no supply strap on $top_signal_layer, which is left to signals}
check {[dict exists $grid_layers M8] && [dict exists $grid_layers M9]} {supply mesh on M8 and M9 ([dict keys $grid_layers])}

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} {no signal shape above $top_signal_layer ($high_wires)}

# =============================================================================
# Scan chains
# =============================================================================

# Nets reached from a net through buffers and inverters, which repair may insert
proc through_buffers {net} {
  set nets [list $net]
  set reached {}
  while {$nets ne {}} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend reached $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set chains_per_clock [dict create]
set stitched         [dict create]
set chain_lengths    {}
set longest_chain    [llength [$block getInsts]]
for {set k 0} {$k < 64} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL"} {
    break
  }
  set net    [$scan_in getNet]
  set clocks {}
  set length 0
  set end    ""
  while {$net ne "NULL" && $end eq "" && $length <= $longest_chain} {
    set next {}
    foreach reached [through_buffers $net] {
      foreach iterm [$reached getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
      foreach bterm [$reached getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set end [$bterm getName]
        }
      }
    }
    if {$end ne "" || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    dict set stitched [$flop getName] $k
    lappend clocks [clock_source [$flop findITerm CLK]]
    incr length
    set net "NULL"
    foreach output {QN Q} {
      set iterm [$flop findITerm $output]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  set clocks [lsort -unique $clocks]
  check {$end eq "scan_out\[$k\]" && [llength $clocks] == 1} \
    {chain $k: $length flops on $clocks, from scan_in\[$k\] to [expr {$end eq "" ? "no scan output" : $end}]}
  if {[llength $clocks] == 1} {
    dict incr chains_per_clock [lindex $clocks 0]
  }
  lappend chain_lengths $length
}

dict for {clock count} $chain_targets {
  set found [expr {[dict exists $chains_per_clock $clock] ? [dict get $chains_per_clock $clock] : 0}]
  check {$found == $count} {$found scan chains on $clock against $count}
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
    incr unstitched
  }
}
check {$unstitched == 0} {every scan flop on a chain ($unstitched off chain; lengths $chain_lengths)}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
