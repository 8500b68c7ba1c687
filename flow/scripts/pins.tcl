# =============================================================================
# pins.tcl : port sides and bit order from the data flow
# =============================================================================

set die    [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Pins are minimum-width M4 or M5 bars reaching in from the die edge
set pin_width  0.024
set pin_length 0.5

# Ports matching each pattern in turn, each bus in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {$group eq {}} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set origin [expr {double([lindex $coordinates 0]) / $::dbu}]
  set pitch  [expr {double([lindex $coordinates 1] - [lindex $coordinates 0]) / $::dbu}]
  return [list $origin $pitch]
}

# Spread ports evenly from first to last along one edge, each on a track.
# An empty name keeps its slot free.
proc spread_ports {names edge layer first last} {
  lassign [track_grid $layer] origin pitch
  set count [llength $names]
  set step  [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    if {$name eq ""} {
      continue
    }
    set along [expr {$origin + $pitch * round(($first + $i * $step - $origin) / $pitch)}]
    set inset    [expr {$::pin_length / 2.0}]
    set upright  [list $::pin_width $::pin_length]
    set sideways [list $::pin_length $::pin_width]
    switch $edge {
      north {set location [list $along [expr {$::die_y1 - $inset}]]; set size $upright}
      south {set location [list $along [expr {$::die_y0 + $inset}]]; set size $upright}
      west  {set location [list [expr {$::die_x0 + $inset}] $along]; set size $sideways}
      east  {set location [list [expr {$::die_x1 - $inset}] $along]; set size $sideways}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $::dbu}
  }]
}

# -----------------------------------------------------------------------------
# North edge: streams over their buffers, core clock at the centre
# -----------------------------------------------------------------------------

set stream_fields {tdata* tkeep* tlast tvalid tready}

# Command bytes enter over the command buffer and its pin channel
lassign [macro_box $command_buffer] command_x0 - - -
lassign [macro_box $literal_buffer] literal_x0 - literal_x1 -
lassign [macro_box $offset_buffer]  offset_x0  - offset_x1  -

spread_ports [ports_in_order [lmap field $stream_fields {string cat cmd_ $field}]] \
  north M5 $command_x0 [expr {$literal_x0 - 0.5}]

# The two core ports take the literal slots at the die centre
set literal_ports [ports_in_order [lmap field $stream_fields {string cat lit_ $field}]]
set centre        [expr {($die_x0 + $die_x1) / 2.0}]
set split         [expr {round(($centre - $literal_x0) / ($literal_x1 - $literal_x0) * [llength $literal_ports])}]
set literal_slots [concat [lrange $literal_ports 0 [expr {$split - 1}]] \
                          [ports_in_order {core_clk core_rst_n}] \
                          [lrange $literal_ports $split end]]
spread_ports $literal_slots north M5 $literal_x0 $literal_x1

spread_ports [ports_in_order [lmap field $stream_fields {string cat ofs_ $field}]] \
  north M5 [expr {$offset_x0 + 0.5}] $offset_x1

# Ring, its strap and the interrupt at the northwest corner, six tracks apart
set ring_ports [ports_in_order {ring_clk ring_rst_n ring_in_valid ring_in_data* \
                                ring_out_valid ring_out_data* ring_node_id* irq}]
set ring_first [expr {$die_x0 + 1.0}]
spread_ports $ring_ports north M5 $ring_first [expr {$ring_first + 0.288 * ([llength $ring_ports] - 1)}]

# -----------------------------------------------------------------------------
# South edge: output stream between the wings
# -----------------------------------------------------------------------------

spread_ports [ports_in_order [lmap field $stream_fields {string cat out_ $field}]] \
  south M5 [expr {$west_wing_inner + 5.0}] [expr {$east_wing_inner - 5.0}]

# -----------------------------------------------------------------------------
# West and east edges: fabric bus straight across, scan at the north end
# -----------------------------------------------------------------------------

# Bit k of fab_out_* leaves at the height where bit k of fab_in_* enters. The
# fabric clock and reset take the two middle slots, which stay free in the east.
set fabric_in  [ports_in_order {fab_in_data* fab_in_ctrl*}]
set fabric_out [ports_in_order {fab_out_data* fab_out_ctrl*}]
set half       [expr {[llength $fabric_in] / 2}]
set west_slots [concat [lrange $fabric_in 0 [expr {$half - 1}]] \
                       [ports_in_order {fab_clk fab_rst_n}] \
                       [lrange $fabric_in $half end]]
set east_slots [concat [lrange $fabric_out 0 [expr {$half - 1}]] {{} {}} \
                       [lrange $fabric_out $half end]]
set fabric_first [expr {$core_y0 + 1.0}]
set fabric_last  [expr {$wing_top - 1.0}]
spread_ports $west_slots west M4 $fabric_first $fabric_last
spread_ports $east_slots east M4 $fabric_first $fabric_last

set scan_ports [ports_in_order {scan_en test_mode scan_in* scan_out*}]
set scan_last  [expr {$die_y1 - 1.0}]
spread_ports $scan_ports west M4 [expr {$scan_last - 0.288 * ([llength $scan_ports] - 1)}] $scan_last

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getBPins] eq {}} {
    error "pins: port [$bterm getName] has no place"
  }
}
