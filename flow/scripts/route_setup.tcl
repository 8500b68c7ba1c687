# =============================================================================
# route_setup.tcl : loading and figures for the stages after global routing
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl

set block_name cuero_lzd
set reports    $::env(LAYOUT_BUILD)/reports

# -----------------------------------------------------------------------------
# Stage database
# -----------------------------------------------------------------------------

# Port budgets count from the clock edge until read_constraints measures the
# built tree on the stage's parasitics. The sign-off SDC helper stops on a
# reference pin replaced by another clock's, so the first read sets none.
proc load_stage {odb} {
  read_timing_views
  read_db $::env(LAYOUT_BUILD)/$odb
  set ::clock_tree_built 0
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  set_layout_parasitics
  apply_dont_use

  # Detailed placement keeps one free site west of each NAND5xp2 (see place.tcl)
  set_placement_padding -masters {NAND5xp2_ASAP7_75t_*} -left 1
}

# The platform gives the M8 and M9 power straps no resistance, which stops the
# grid analysis and the power report (PSM-0021). The values are the extraction
# rules' sheet figures for those layers.
proc set_top_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Extraction with the kit's one rule set, whose SPEF serves both corners. Each
# corner reads it on its own: read once, the fast corner's hold was 6 ps off.
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  read_constraints
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# Slack of one corner, with the SDC's derates and uncertainties, and the worst
# slack of each path group, so that the asynchronous bounds and the register
# paths of each clock read apart
proc report_corner {corner stage} {
  set scene [sta::find_scene $corner]
  puts [format "Timing %-8s %s: setup WNS %s ps, TNS %s ps, hold WNS %s ps" $stage $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1]]

  set groups {}
  foreach group {core_clk fab_clk ring_clk {path delay} asynchronous {gated clock}} {
    foreach side {max min} {
      set ends [find_timing_paths -scenes $corner -path_group [list $group] -path_delay $side -group_path_count 1]
      if {[llength $ends] > 0} {
        lappend groups [format "%s %s %s" $group [expr {$side eq "max" ? "setup" : "hold"}] \
          [sta::format_time [[lindex $ends 0] slack] 1]]
      }
    }
  }
  puts [format "Groups %-8s %s: %s" $stage $corner [join $groups ", "]]
}

# Instances, standard cells without the physical-only ones, and cell area
proc report_size {stage} {
  set instances  0
  set logic      0
  set fill       0
  set slvt       0
  set logic_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    set master [$inst getMaster]
    switch [$master getType] {
      CORE_SPACER  { incr fill }
      CORE_WELLTAP {}
      default {
        if {![$master isBlock]} {
          incr logic
          set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
          if {[string match *_SL [$master getName]]} { incr slvt }
        }
      }
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "Size   %-8s: %d instances, %d logic cells, %d fill cells, SLVT %.2f%% of logic cells" \
    $stage $instances $logic $fill [expr {$logic > 0 ? 100.0 * $slvt / $logic : 0.0}]]
  puts [format "Area   %-8s: logic cells %.0f um2, cells and macros %.0f um2, utilization %.1f%%" \
    $stage [expr {$logic_area / $dbu / $dbu}] [expr {[rsz::design_area] * 1e12}] [expr {[rsz::utilization] * 100}]]
}

# Ends an incremental global route and prints the number of overflowed routing
# cells, which the router lists in its congestion report only when some remain
proc end_incremental_route {stage file} {
  file delete $file
  global_route -end_incremental -congestion_report_file $file
  set overflow 0
  if {[file exists $file]} {
    set channel [open $file]
    set overflow [regexp -all -line {bbox =} [read $channel]]
    close $channel
  }
  puts [format "Route  %-8s: %d overflowed routing cells" $stage $overflow]
}

# Timing paths and electrical violators of both corners into one report
proc write_timing_report {file} {
  file delete $file
  foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout >> $file
  }
}

# -----------------------------------------------------------------------------
# Routing markers after the router
# -----------------------------------------------------------------------------

# In run n3 the router ended with no violation, and its own checker, run on
# the written database, found four M1 spacing markers (two A2O1A1Ixp33
# outputs beside the wires to their C pins), present from the routed database
# on and failed by sign-off's routing check. The same checker also lists about
# 500 markers on M2 to M6 that neither sign-off's routing check nor the kit's
# DRC deck confirms. Each routing stage therefore checks the routed database
# over the whole die and mends the markers on the layers in
# DRC_REROUTE_LAYERS (M1, the cells' pin layer, which the router reaches only
# for pin access), at most DRC_REROUTE_PASSES times, then returns the markers
# left on those layers; the stage reports them and sign-off judges them.
#
# Routing a marker's nets again alone gave the same pin access, and so the
# same marker, on one of n3's two cells. The cell at a marker (named by it,
# or the one under it with pins on all of its nets) is therefore mirrored in
# its site, once, which moves its pins and so the router's access to them,
# and every net on it is routed again with the marker's nets. Spares and
# other dont_touch or fixed cells are left as they are.

# {count nets cells total}: the markers on the layers, the signal nets and
# the cells at them, and the markers on every layer
proc drc_markers {name file layers} {
  set block [ord::get_db_block]
  file delete $file
  drt::check_drc -output_file $file -marker_name $name
  set category [$block findMarkerCategory $name]
  set total [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$total > 0 && ![file exists $file]} {
    error "drc_markers: $total markers and no report in $file"
  }
  set count 0
  set nets  {}
  set cells {}
  set sources {}
  set seen 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
              -> x0 y0 x1 y1 layer]} continue
      incr seen
      if {$layer ni $layers} continue
      incr count
      set marker_nets {}
      foreach {match net_name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $net_name 1
          lappend marker_nets $net
        }
      }
      set named [regexp -all -inline {inst:(\S+)} $sources]
      if {[llength $named]} {
        foreach {match inst_name} $named {
          set inst [$block findInst $inst_name]
          if {$inst ne "NULL"} { dict set cells [$inst getName] $inst }
        }
      } elseif {[llength $marker_nets]} {
        set inst [drc_cell_at $block [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $marker_nets]
        if {$inst ne "NULL"} { dict set cells [$inst getName] $inst }
      }
    }
    close $channel
  }
  if {$seen != $total} {
    error "drc_markers: $total markers, $seen read from $file"
  }
  return [list $count [dict keys $nets] [dict values $cells] $total]
}

# The standard cell whose box holds the point (um) and which has pins on
# every one of the nets, or NULL
proc drc_cell_at {block x y nets} {
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found NULL
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    set on_all 1
    foreach net [lrange $nets 1 end] {
      set on 0
      foreach other [$inst getITerms] { if {[$other getNet] eq $net} { set on 1 } }
      if {!$on} { set on_all 0 }
    }
    if {$on_all} { set found $inst }
  }
  return $found
}

# Mirrors the cell about its vertical axis in the same site; returns 1 if done
proc drc_mirror {inst} {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED} || [[$inst getMaster] isBlock]} {
    return 0
  }
  set mirror [dict create R0 MY MY R0 MX R180 R180 MX]
  set orient [$inst getOrient]
  if {![dict exists $mirror $orient]} { return 0 }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setOrient [dict get $mirror $orient]
  $inst setLocation $x $y
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "drc_mirror: [$inst getName] left its site when mirrored"
  }
  return 1
}

proc reroute_markers {stage} {
  set block   [ord::get_db_block]
  set reports $::env(LAYOUT_BUILD)/reports
  set layers  $::env(DRC_REROUTE_LAYERS)
  set mirrored {}
  for {set pass 0} {1} {incr pass} {
    lassign [drc_markers ${stage}_check_$pass $reports/${stage}_check_$pass.rpt $layers] count nets cells total
    puts [format "Check  %-8s: pass %d, %d markers on %s of %d on the routed database, %d signal nets and %d cells in them" \
      $stage $pass $count [join $layers ,] $total [llength $nets] [llength $cells]]
    if {$count == 0 || [llength $nets] == 0 || $pass >= $::env(DRC_REROUTE_PASSES)} {
      return $count
    }
    if {[info commands set_routing_capacity] eq ""} {
      source $::env(FLOW_SCRIPTS)/routing_capacity.tcl
    }
    set_routing_capacity
    global_route -start_incremental
    foreach inst $cells {
      if {[dict exists $mirrored [$inst getName]] || ![drc_mirror $inst]} continue
      dict set mirrored [$inst getName] 1
      puts "Check  $stage: [$inst getName] ([[$inst getMaster] getName]) mirrored to [$inst getOrient]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      }
    }
    set nets [lsort -unique $nets]
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Check  $stage: routing again [join $nets {, }]"
    end_incremental_route ${stage}_check $reports/${stage}_check_congestion.rpt
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  }
}
