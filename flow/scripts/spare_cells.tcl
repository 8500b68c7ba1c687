# ==============================================================================
# spare_cells.tcl : spare cell groups and the metal revision field's tie cells
# ==============================================================================

# Sourced after global placement and before the scan chains are stitched
# The groups are written to SPARE_FILE, one line a group

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set spare_reach      $::env(SPARE_REACH)
set spare_unit_reach $::env(SPARE_UNIT_REACH)

# Control units and the clock of their groups' flops
set spare_units {
  u_datapath.u_command_decoder core_clk
  u_datapath.u_chunk_planner   core_clk
  u_datapath.u_job_control     core_clk
  u_datapath.u_output_packer   core_clk
  u_ring_node                  ring_clk
}

# Members of a group: name, master, pins tied low
set spare_vt _ASAP7_75t_L
set spare_members {
  inv0  INVx2   {A}
  inv1  INVx2   {A}
  buf0  BUFx2   {A}
  buf1  BUFx2   {A}
  nand0 NAND2x1 {A B}
  nand1 NAND2x1 {A B}
  nor0  NOR2x1  {A B}
  nor1  NOR2x1  {A B}
  and0  AND2x2  {A B}
  or0   OR2x2   {A B}
  xor0  XOR2x1  {A B}
  aoi0  AOI22x1 {A1 A2 B1 B2}
  oai0  OAI22x1 {A1 A2 B1 B2}
  flop0 SDFHx1  {D}
}
set spare_tie_master TIELOx1

# ==============================================================================
# Legal sites
# ==============================================================================

# Rows with their fixed obstacles (taps, end caps, blockages and what this script places), as x intervals in
# database units
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
                           [[$row getSite] getWidth] $row]
}
set spare_obstacles [dict create]

proc spare_row_index {y0 y1} {
  set indices {}
  set index 0
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry0 < $y1 && $ry1 > $y0} {
      lappend indices $index
    }
    incr index
  }
  return $indices
}

proc spare_add_obstacle {x0 y0 x1 y1} {
  foreach index [spare_row_index $y0 $y1] {
    dict lappend ::spare_obstacles $index [list $x0 $x1]
  }
}

foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  spare_add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  spare_add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_free {index x0 x1} {
  lassign [lindex $::spare_rows $index] rx0 ry0 rx1 ry1
  if {$x0 < $rx0 || $x1 > $rx1} {
    return 0
  }
  if {[dict exists $::spare_obstacles $index]} {
    foreach span [dict get $::spare_obstacles $index] {
      lassign $span ox0 ox1
      if {$ox0 < $x1 && $ox1 > $x0} {
        return 0
      }
    }
  }
  return 1
}

# The free span of the given width nearest to (x, y) in um, searched over the nearest rows and up to
# 20 um either side, then over 160 rows and 60 um either side, where macros leave no room nearer;
# returns row index and left edge in database units
proc spare_find_site {x y width} {
  set found [spare_search_site $x $y $width 40 20]
  if {$found eq ""} {
    set found [spare_search_site $x $y $width 160 60]
  }
  if {$found eq ""} {
    error "spare_cells: no free site near $x $y"
  }
  return $found
}

proc spare_search_site {x y width row_count reach} {
  set x [expr {round($x * $::spare_dbu)}]
  set y [expr {round($y * $::spare_dbu)}]
  set candidates {}
  set index 0
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1
    lappend candidates [list [expr {abs(($ry0 + $ry1) / 2 - $y)}] $index]
    incr index
  }
  set best {}
  set best_cost {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$row_count - 1}]] {
    lassign $candidate dy index
    lassign [lindex $::spare_rows $index] rx0 ry0 rx1 ry1 orient site
    set left [expr {$x - $width / 2}]
    set left [expr {$rx0 + (($left - $rx0) / $site) * $site}]
    set limit [expr {$reach * $::spare_dbu / $site}]
    for {set step 0} {$step <= $limit} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$left + $sign * $step * $site}]
        if {[spare_free $index $x0 [expr {$x0 + $width}]]} {
          set cost [expr {$dy + abs($x0 + $width / 2 - $x)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best      [list $index $x0]
            set best_cost $cost
          }
          break
        }
      }
      if {$best_cost ne "" && $step * $site > $best_cost} break
    }
  }
  return $best
}

# Places instances abutted from the left edge of a free span, FIRM, in the row's orientation; returns the
# span's centre in um
proc spare_place_span {insts index x0} {
  lassign [lindex $::spare_rows $index] rx0 ry0 rx1 ry1 orient
  set x $x0
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $ry0
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  dict lappend ::spare_obstacles $index [list $x0 $x]
  return [list [expr {($x0 + $x) / 2.0 / $::spare_dbu}] [expr {($ry0 + $ry1) / 2.0 / $::spare_dbu}]]
}

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  return $master
}

# ==============================================================================
# Metal revision tie cells
# ==============================================================================

set revision_cells {}
set revision_loads {}
foreach bit {0 1 2 3} {
  foreach side {high low} {
    set inst [$spare_block findInst "u_ring_node.u_metal_revision.u_bit${bit}_$side"]
    if {$inst eq "NULL"} {
      error "spare_cells: the revision tie cell u_ring_node.u_metal_revision.u_bit${bit}_$side is missing"
    }
    lappend revision_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend revision_loads [$load getInst]
        }
      }
    }
  }
}
if {![llength $revision_loads]} {
  error "spare_cells: no revision tie cell drives a load"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $revision_loads {
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set anchor_x [expr {$sum_x / [llength $revision_loads] / $spare_dbu}]
set anchor_y [expr {$sum_y / [llength $revision_loads] / $spare_dbu}]
set width 0
foreach inst $revision_cells {
  incr width [[$inst getMaster] getWidth]
}
lassign [spare_find_site $anchor_x $anchor_y $width] index x0
lassign [spare_place_span $revision_cells $index $x0] cx cy
set spare_held $revision_cells
puts [format "spare_cells: revision tie cells at (%.1f, %.1f), %.1f um from the centre of their %d loads" \
  $cx $cy [expr {abs($cx - $anchor_x) + abs($cy - $anchor_y)}] [llength $revision_loads]]

# ==============================================================================
# Cells to cover
# ==============================================================================

# Centres in um of the standard cells that the design's logic placed (no taps, end caps or tie cells of the
# revision field), and of the registers of each control unit
set cell_points {}
set unit_points [dict create]
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
  lappend cell_points $point
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isSequential]} {
    foreach {unit clock} $spare_units {
      if {[string match "$unit.*" $name]} {
        dict lappend unit_points $unit $point
      }
    }
  }
}
# The signal ports too: the next stage puts a buffer at each port and repair adds repeaters on the port
# nets, so cells will stand at the die edge where global placement has none (run m1: a repeater 45.5 um
# from its nearest group, at the west edge)
set port_points {}
foreach bterm [$spare_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend port_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
                              [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
  }
}

# A port between macros gets its buffer on the nearest free span, so that is the point to cover
set group_width [[spare_master $spare_tie_master$spare_vt] getWidth]
foreach {name master pins} $spare_members {
  incr group_width [[spare_master $master$spare_vt] getWidth]
}
set port_points [lmap point $port_points {
  lassign [spare_find_site {*}$point $group_width] index x0
  lassign [lindex $spare_rows $index] rx0 ry0 rx1 ry1
  list [expr {($x0 + $group_width / 2.0) / $spare_dbu}] [expr {($ry0 + $ry1) / 2.0 / $spare_dbu}]
}]
if {[llength $port_points] == 0} {
  error "spare_cells: no placed signal port"
}
foreach {unit clock} $spare_units {
  if {![dict exists $unit_points $unit]} {
    error "spare_cells: no register of $unit"
  }
}

# ==============================================================================
# Groups
# ==============================================================================

set groups {}
set group_centres {}
set spare_held_nets {}

proc spare_create_group {x y clock unit} {
  set index [llength $::groups]
  set prefix [format "spare_g%02d" $index]
  set tie [odb::dbInst_create $::spare_block [spare_master $::spare_tie_master$::spare_vt] ${prefix}_tie]
  set tie_net [odb::dbNet_create $::spare_block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set insts {}
  set width [[$tie getMaster] getWidth]
  foreach {name master pins} $::spare_members {
    set inst [odb::dbInst_create $::spare_block [spare_master $master$::spare_vt] ${prefix}_$name]
    foreach pin $pins {
      [$inst findITerm $pin] connect $tie_net
    }
    lappend insts $inst
    incr width [[$inst getMaster] getWidth]
  }
  # The flop on its region's clock and the scan enable
  set flop [lindex $insts end]
  # The scan enable's root net is held dont_touch with its fanout tree, which the next stage rebuilds
  foreach {pin port} [list CLK $clock SE scan_en] {
    set net  [[$::spare_block findBTerm $port] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$flop findITerm $pin] connect $net
    $net setDoNotTouch $held
  }
  set insts [linsert $insts end-1 $tie]

  # The flop ends the row and stays movable, because repair may still size it up (run m1 resized two into
  # their FIRM tie cells). It cannot be dont_touch, since the tree builder and the chain's buffering stop on it.
  lassign [spare_find_site $x $y $width] row x0
  lassign [spare_place_span $insts $row $x0] cx cy
  $flop setPlacementStatus PLACED
  foreach inst $insts {
    if {$inst ne $flop} {
      lappend ::spare_held $inst
    }
  }
  lappend ::spare_held_nets $tie_net
  lappend ::groups [list $prefix $cx $cy $clock $unit]
  lappend ::group_centres [list $cx $cy]
  return [list $cx $cy]
}

# Manhattan distance from each point to its nearest group, kept as groups are added
proc spare_distances {points} {
  set distances {}
  foreach point $points {
    lassign $point px py
    set best 1e9
    foreach centre $::group_centres {
      lassign $centre gx gy
      set d [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$d < $best} {
        set best $d
      }
    }
    lappend distances $best
  }
  return $distances
}

proc spare_update {distances points centre} {
  lassign $centre gx gy
  set updated {}
  foreach d $distances point $points {
    lassign $point px py
    lappend updated [expr {min($d, abs($px - $gx) + abs($py - $gy))}]
  }
  return $updated
}

# Centroids of the points in square bins of the pitch, over the points' bounding box, in a fixed order
proc spare_bin_centroids {points pitch} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set bins [dict create]
  foreach point $points {
    lassign $point px py
    set key [list [expr {int(($py - $y0) / $pitch)}] [expr {int(($px - $x0) / $pitch)}]]
    dict lappend bins $key $point
  }
  set centroids {}
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $bins]]] {
    set members [dict get $bins $key]
    set sx 0.0
    set sy 0.0
    foreach point $members {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centroids [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] [llength $members]]
  }
  return $centroids
}

# Groups on a grid of the reach over points, then one at the farthest point until every point is within
# reach; bins with fewer than min_points points are left to the second step
proc spare_cover {points reach min_points clock unit} {
  foreach centroid [spare_bin_centroids $points $reach] {
    lassign $centroid cx cy count
    if {$count < $min_points} continue
    set distances [spare_distances [list [list $cx $cy]]]
    if {[lindex $distances 0] < $reach / 2.0} continue
    spare_create_group $cx $cy $clock $unit
  }
  set distances [spare_distances $points]
  while 1 {
    set worst [tcl::mathfunc::max {*}$distances]
    if {$worst <= $reach} break
    set index [lsearch -exact $distances $worst]
    set centre [spare_create_group {*}[lindex $points $index] $clock $unit]
    set distances [spare_update $distances $points $centre]
    if {[lindex $distances $index] > $reach} {
      error [format "spare_cells: the group for (%.1f, %.1f) stands %.1f um away, over the %s um reach" \
        {*}[lindex $points $index] [lindex $distances $index] $reach]
    }
  }
  return $worst
}

# The control units first, on their finer grid, then the whole standard-cell area
foreach {unit clock} $spare_units {
  set before [llength $groups]
  set points [dict get $unit_points $unit]
  set worst [spare_cover $points $spare_unit_reach 3 $clock $unit]
  puts [format "spare_cells: %-28s %4d registers, %2d groups, farthest register %.1f um" \
    $unit [llength $points] [expr {[llength $groups] - $before}] $worst]
}
set before [llength $groups]
set worst [spare_cover [concat $cell_points $port_points] $spare_reach 50 core_clk all]
puts [format "spare_cells: %-28s %4d cells and %d ports, %2d groups, farthest cell or port %.1f um" \
  "standard-cell area" [llength $cell_points] [llength $port_points] [expr {[llength $groups] - $before}] $worst]

# Every placeable site too, on a grid of SPARE_SITE_PITCH um: the repairs and the tree add buffers where global
# placement has no cell, and in run n3 two repeaters at the west edge, beside bank 0's macro, stood 44.8 um
# from their nearest group. Each grid point on a row and outside the macros is covered within the reach less
# the pitch, so that every site is within about the reach. Blockages count as free, since buffers may stand in
# soft ones.
set site_pitch $::env(SPARE_SITE_PITCH)
set macro_boxes {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set site_points {}
set row_height [expr {[lindex $spare_rows 0 3] - [lindex $spare_rows 0 1]}]
set row_step [expr {max(1, int(round($site_pitch * $spare_dbu / $row_height)))}]
set x_step [expr {round($site_pitch * $spare_dbu)}]
for {set index [expr {$row_step / 2}]} {$index < [llength $spare_rows]} {incr index $row_step} {
  lassign [lindex $spare_rows $index] rx0 ry0 rx1 ry1
  set y [expr {($ry0 + $ry1) / 2}]
  for {set x [expr {$rx0 + $x_step / 2}]} {$x < $rx1} {incr x $x_step} {
    set inside 0
    foreach box $macro_boxes {
      lassign $box mx0 my0 mx1 my1
      if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend site_points [list [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}]]
    }
  }
}
set before [llength $groups]
set worst [spare_cover $site_points [expr {$spare_reach - $site_pitch}] [llength $site_points] core_clk all]
puts [format "spare_cells: %-28s %4d grid points of %s um, %2d groups, farthest point %.1f um" \
  "free sites" [llength $site_points] $site_pitch [expr {[llength $groups] - $before}] $worst]

set spare_count [expr {[llength $groups] * [expr {[llength $spare_members] / 3}]}]
puts [format "spare_cells: %d groups, %d spare cells and %d tie cells, %.2f%% of %d logic cells" \
  [llength $groups] $spare_count [llength $groups] [expr {100.0 * $spare_count / [llength $cell_points]}] \
  [llength $cell_points]]

# The supplies are connected first, since global_connect skips a dont_touch cell
global_connect
foreach inst $spare_held {
  $inst setDoNotTouch 1
}
foreach net $spare_held_nets {
  $net setDoNotTouch 1
}

set spare_report [open $::env(SPARE_FILE) w]
puts $spare_report "# spare groups : generated by flow/scripts/spare_cells.tcl"
puts $spare_report "group\tx_um\ty_um\tclock\tunit"
foreach group $groups {
  lassign $group prefix cx cy clock unit
  puts $spare_report [format "%s\t%.3f\t%.3f\t%s\t%s" $prefix $cx $cy $clock $unit]
}
close $spare_report
