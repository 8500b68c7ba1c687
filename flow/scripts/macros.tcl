# =============================================================================
# macros.tcl : history wings, stream buffers, ports and taps
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_db $::env(LAYOUT_BUILD)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Macro origins on whole sites and rows of the core, so on the placement grid too
proc snap_up {value origin grid} {
  return [expr {$origin + $grid * ceil(($value - $origin) / $grid - 1e-6)}]
}

proc snap_down {value origin grid} {
  return [expr {$origin + $grid * floor(($value - $origin) / $grid + 1e-6)}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc place_firm {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# The SRAM pins are M4 bars at the macro's edge. Moving the macro by whole rows,
# in the given direction, until they lie on M4 tracks gives the router clean access.
set m4_grid [lmap y [lrange [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] 0 1] {
  expr {double($y) / $dbu}
}]
proc on_pin_tracks {inst y direction} {
  lassign $::m4_grid first second
  set pitch [expr {$second - $first}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      break
    }
  }
  set pin_centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  for {set step 0} {$step < 48} {incr step} {
    set offset [expr {fmod($y + $pin_centre - $first, $pitch)}]
    if {min($offset, $pitch - $offset) < 1e-4} {
      return $y
    }
    set y [expr {$y + $direction * $::row_height}]
  }
  error "macros: no row puts the pins of [$inst getName] on M4 tracks"
}

# -----------------------------------------------------------------------------
# History banks
# -----------------------------------------------------------------------------

# Pins of a bank sit on its west edge in R0. Columns alternate MY and R0, so each
# pair faces a shared channel and pairs stand back to back. Bank 2j and 2j+1 take
# mirrored places in the two wings, so a far read pulls both lines the same way.
set edge_column  $::env(EDGE_COLUMN)
set halo         $::env(MACRO_HALO)
set bank_channel 10.0

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" \
      && [regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    lappend banks $bank $inst
  }
}
if {[llength $banks] != 32} {
  error "macros: expected 16 history banks, found [expr {[llength $banks] / 2}]"
}
lassign [macro_size [lindex $banks 1]] bank_width bank_height

# Column origins from the west wing's outer edge inward, and the east wing's likewise
set west_columns [list [snap_up [expr {$core_x0 + $edge_column + $halo}] $core_x0 $site_width]]
set east_columns [list [snap_down [expr {$core_x1 - $edge_column - $halo - $bank_width}] $core_x0 $site_width]]
foreach gap [list $bank_channel 0.0 $bank_channel] {
  set west [lindex $west_columns end]
  set east [lindex $east_columns end]
  lappend west_columns [snap_up [expr {$west + $bank_width + $gap}] $core_x0 $site_width]
  lappend east_columns [snap_down [expr {$east - $bank_width - $gap}] $core_x0 $site_width]
}
set west_orientations {MY R0 MY R0}
set east_orientations {R0 MY R0 MY}

set sample    [lindex $banks 1]
set bank_rows [list [on_pin_tracks $sample $core_y0 1]]
lappend bank_rows [on_pin_tracks $sample [snap_up [expr {[lindex $bank_rows 0] + $bank_height}] $core_y0 $row_height] 1]

foreach {bank inst} $banks {
  set column [expr {($bank / 2) % 4}]
  set y      [lindex $bank_rows [expr {$bank / 8}]]
  if {$bank % 2 == 0} {
    place_firm $inst [lindex $west_columns $column] $y [lindex $west_orientations $column]
  } else {
    place_firm $inst [lindex $east_columns $column] $y [lindex $east_orientations $column]
  }
}

set wing_top        [expr {[lindex $bank_rows 1] + $bank_height}]
set west_wing_inner [expr {[lindex $west_columns 3] + $bank_width}]
set east_wing_inner [lindex $east_columns 3]

# -----------------------------------------------------------------------------
# Stream buffers
# -----------------------------------------------------------------------------

# The command buffer faces the literal buffer across a pin channel, and the
# offset buffer stands back to back with the literal buffer and faces east.
# The group is centred between the wings.
set buffer_channel 10.0

proc find_buffer {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
  }] $pattern]
  if {[llength $found] != 1} {
    error "macros: expected one macro matching $pattern, found [llength $found]"
  }
  return [$::block findInst [lindex $found 0]]
}

set literal_buffer [find_buffer *u_literal_buffer*]
set command_buffer [find_buffer *u_command_buffer*]
set offset_buffer  [find_buffer *u_offset_buffer*]

lassign [macro_size $literal_buffer] literal_width literal_height
lassign [macro_size $command_buffer] command_width command_height
lassign [macro_size $offset_buffer]  offset_width  offset_height

set group_width [expr {$command_width + $buffer_channel + $literal_width + $offset_width}]
set centre      [expr {($core_x0 + $core_x1) / 2.0}]
set literal_x   [snap_down [expr {$centre - $group_width / 2.0 + $command_width + $buffer_channel}] \
                  $core_x0 $site_width]
set command_x [snap_down [expr {$literal_x - $buffer_channel - $command_width}] $core_x0 $site_width]
set offset_x  [snap_up [expr {$literal_x + $literal_width}] $core_x0 $site_width]

foreach {inst x height orientation} [list \
    $literal_buffer $literal_x $literal_height R0 \
    $command_buffer $command_x $command_height MY \
    $offset_buffer  $offset_x  $offset_height  MY] {
  set y [on_pin_tracks $inst [snap_down [expr {$core_y1 - $height}] $core_y0 $row_height] -1]
  place_firm $inst $x $y $orientation
}

# -----------------------------------------------------------------------------
# Fit and legality
# -----------------------------------------------------------------------------

# Buffers that reach down beside the wings need a cell column to each side
set buffer_bottom [expr {$core_y1 - max($literal_height, $command_height, $offset_height)}]
if {$buffer_bottom < $wing_top} {
  set west_room [expr {$command_x - $west_wing_inner - 2.0 * $halo}]
  set east_room [expr {$east_wing_inner - $offset_x - $offset_width - 2.0 * $halo}]
  if {min($west_room, $east_room) < 2.0} {
    error [format "macros: buffers and wings leave %.2f um west and %.2f um east; the core is too narrow" \
      $west_room $east_room]
  }
}

# Legality: placed, inside the core, on the grid, clear of each other
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core_box [$block getCoreArea]
set site_dbu [$site getWidth]
set row_dbu  [$site getHeight]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"
      || [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]
      || ([$box xMin] - [$core_box xMin]) % $site_dbu || ([$box yMin] - [$core_box yMin]) % $row_dbu} {
    error "macros: [$inst getName] is not placed inside the core on the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}

puts [format "Macros: wings %.2f to %.2f and %.2f to %.2f um, %.2f um tall; buffers %.2f to %.2f um" \
  [lindex $west_columns 0] $west_wing_inner $east_wing_inner \
  [expr {[lindex $east_columns 0] + $bank_width}] [expr {$wing_top - $core_y0}] \
  $command_x [expr {$offset_x + $offset_width}]]

# -----------------------------------------------------------------------------
# Fabric stage
# -----------------------------------------------------------------------------

# The bus enters on the west edge, crosses the wings on M6 and leaves on the
# east edge, so its one register stage is fenced between the wings at
# mid-height, east of the centre by the offset. The fence holds the registers
# at half density and is exclusive, so the datapath around it cannot crowd
# them.
set fabric_registers [lmap inst [$block getInsts] {
  expr {[string match u_fabric_stage.* [$inst getName]] ? $inst : [continue]}
}]
if {[llength $fabric_registers] != 280} {
  error "macros: expected 280 fabric registers, found [llength $fabric_registers]"
}
set fabric_area 0.0
foreach inst $fabric_registers {
  lassign [macro_size $inst] width height
  set fabric_area [expr {$fabric_area + $width * $height}]
}
set fabric_density 0.5
set fabric_height  [expr {40 * $row_height}]
set fabric_width   [expr {$fabric_area / $fabric_density / $fabric_height}]
set fabric_centre [expr {($west_wing_inner + $east_wing_inner) / 2.0 + $::env(FABRIC_OFFSET)}]
set fabric_x0 [snap_down [expr {$fabric_centre - $fabric_width / 2.0}] $core_x0 $site_width]
set fabric_x1 [snap_up   [expr {$fabric_centre + $fabric_width / 2.0}] $core_x0 $site_width]
if {$fabric_x1 > $east_wing_inner - 5.0} {
  error "macros: the fabric fence ends at $fabric_x1 um, too close to the east wing at $east_wing_inner um"
}
set fabric_y0 [snap_down [expr {($core_y0 + $core_y1 - $fabric_height) / 2.0}] $core_y0 $row_height]
set fabric_y1 [expr {$fabric_y0 + $fabric_height}]

set fabric_region [odb::dbRegion_create $block fabric_stage]
odb::dbBox_create $fabric_region {*}[lmap value [list $fabric_x0 $fabric_y0 $fabric_x1 $fabric_y1] {
  expr {round($value * $dbu)}
}]
$fabric_region setRegionType EXCLUSIVE

# Global placement places the members of a group, detailed placement those of a region
set fabric_group [odb::dbGroup_create $fabric_region fabric_stage]
foreach inst $fabric_registers {
  $fabric_region addInst $inst
  $fabric_group addInst $inst
}
puts [format "Fabric stage: %d registers fenced in %.2f to %.2f by %.2f to %.2f um" \
  [llength $fabric_registers] $fabric_x0 $fabric_x1 $fabric_y0 $fabric_y1]

# -----------------------------------------------------------------------------
# Ports and taps
# -----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/tapcell.tcl

write_db $::env(LAYOUT_BUILD)/2_2_macros.odb
