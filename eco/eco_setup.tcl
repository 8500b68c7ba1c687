# =============================================================================
# eco_setup.tcl : shared steps of the kit update ECO stages
# =============================================================================

# The stages run with LAYOUT_BUILD at the ECO's build folder, so the flow's
# load_stage, reports and extraction serve them unchanged. PLATFORM_DIR is the
# updated kit from the repair on, so timing, wire estimates and extraction
# take the raised capacitance and repair sees no banned cell.
source $::env(FLOW_SCRIPTS)/route_setup.tcl

set block_name cuero_lzd
set eco_build  $::env(LAYOUT_BUILD)

# -----------------------------------------------------------------------------
# Banned instances
# -----------------------------------------------------------------------------

proc banned_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL|SRAM)$} [[$inst getMaster] getName] -> base flavour]} {
      continue
    }
    foreach pattern $::env(KIT_BANNED_CELLS) {
      if {[string match $pattern $base]} {
        incr count
        break
      }
    }
  }
  return $count
}

proc require_no_banned {stage} {
  set count [banned_count]
  puts [format "Banned %-8s: %d instances" $stage $count]
  if {$count != 0} {
    error "$count banned instances in the $stage database"
  }
}

# -----------------------------------------------------------------------------
# Closed database
# -----------------------------------------------------------------------------

# The closed database is read into a second database of its own, which leaves
# the stage's design and timing untouched
proc read_closed {} {
  set closed [odb::dbDatabase_create]
  odb::read_db $closed $::env(ECO_CLOSED_DATABASE)
  return $closed
}

# Master of every logic cell of the closed database, by instance name
proc closed_masters {closed} {
  set masters [dict create]
  foreach inst [[[$closed getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# -----------------------------------------------------------------------------
# Frozen objects
# -----------------------------------------------------------------------------

proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $places]
}

proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc outline {block} {
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# Fails the stage when a macro, a pin shape, the port list or the outline
# differs from the closed database, and prints the cells that the ECO has
# added, removed and resized against it so far
proc check_against_closed {stage} {
  set closed       [read_closed]
  set closed_block [[$closed getChip] getBlock]
  set block        [ord::get_db_block]

  set moved {}
  foreach {what proc_name} {macros macro_places pins pin_shapes outline outline} {
    set was [$proc_name $closed_block]
    set now [$proc_name $block]
    if {$was ne $now} {
      set first [lindex [lmap a $was b $now {expr {$a eq $b ? [continue] : [list $a $b]}}] 0]
      lappend moved "$what differ, first: closed [lindex $first 0], now [lindex $first 1]"
    }
  }
  set macro_count [llength [macro_places $block]]
  set pin_count   [llength [pin_shapes $block]]

  set masters [closed_masters $closed]
  odb::dbDatabase_destroy $closed
  if {[llength $moved]} {
    error "$stage: [join $moved {; }]"
  }
  puts [format "Frozen %-8s: die, core, %d macros and %d pin shapes as in the closed database" \
    $stage $macro_count $pin_count]

  set added     0
  set resized   0
  set threshold 0
  set present   [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [$master getName]} {
      regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {} was
      regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} now
      if {$was eq $now} { incr threshold } else { incr resized }
    }
  }
  set removed [llength [lmap name [dict keys $masters] {expr {[dict exists $present $name] ? [continue] : $name}}]]
  puts [format "Cells  %-8s: %d added, %d removed, %d resized, %d threshold swaps against the closed database" \
    $stage $added $removed $resized $threshold]
  return $masters
}

# -----------------------------------------------------------------------------
# Closed wires
# -----------------------------------------------------------------------------

# The detailed router of this OpenROAD build does not read this block's
# routed wires back in: kept wires gave millions of markers in its first
# iteration and a crash (runs e1 and e2). The global router and the repair's
# estimates misread them too (RSZ-0074, a global route that reached 1 of 3
# pins). So every wire of every net but the supplies is removed before the
# ECO's global route, clock nets included, and the whole block is routed
# again from the guides.
proc remove_signal_wires {stage} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts [format "Wires  %-8s: %d nets lose their wires" $stage $removed]
  return $removed
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Cells of the closed database with their closed master are LOCKED, so only
# new and resized cells move; they are PLACED again afterwards
proc legalize_changed {masters stage} {
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set locked {}
  set moving [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set moving $name [list $inst {*}[$inst getLocation]]
    }
  }

  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved 0
  set total 0.0
  set worst 0.0
  dict for {name entry} $moving {
    lassign $entry inst x y
    lassign [$inst getLocation] nx ny
    set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
    if {$distance > 0} {
      incr moved
      set total [expr {$total + $distance}]
      set worst [expr {max($worst, $distance)}]
    }
  }
  puts [format "Legal  %-8s: %d cells locked, %d free, %d moved, mean %.2f um, largest %.2f um" \
    $stage [llength $locked] [dict size $moving] $moved [expr {$moved ? $total / $moved : 0.0}] $worst]
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# Pins over the slew or capacitance limit at one corner, with the worst
# slack, from the timer's violator report. The timer's own violation counters
# stopped the tool here (a fault in its fanout check), so the report is read.
proc limit_violators {corner check} {
  set file $::reports/limit_violators.rpt
  report_check_types -scenes $corner -$check -violators > $file
  set channel [open $file]
  set lines [lsearch -all -inline [split [read $channel] \n] {*(VIOLATED)*}]
  close $channel
  set worst ""
  foreach line $lines {
    set slack [lindex $line end-1]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  list [llength $lines] [expr {$worst eq "" ? "none" : $worst}]
}

# Slack by corner and group, electrical violators and size
proc report_figures {stage} {
  foreach corner {SS FF} {
    report_corner $corner $stage
    lassign [limit_violators $corner max_slew] slew_count slew_worst
    lassign [limit_violators $corner max_capacitance] cap_count cap_worst
    puts [format "Slew   %-8s %s: %d slew violators (worst slack %s), %d capacitance violators (worst slack %s)" \
      $stage $corner $slew_count $slew_worst $cap_count $cap_worst]
  }
  report_size $stage
}
