# =============================================================================
# swap_banned.tcl : banned cells replaced by allowed cells
# =============================================================================

# Runs on the loaded block, or reads ECO_INPUT when none is loaded, so a
# routing round can source it between its incremental route commands. The
# new cells stand at the old cell's place and are legalized later.

set patterns $::env(KIT_BANNED_CELLS)
if {[llength $patterns] == 0} {
  error "swap_banned: KIT_BANNED_CELLS is empty"
}
source $::env(ECO_MAPPINGS)

# Proof of the replacements
# Yosys ends with an error on a replacement that differs from its banned
# cell, which stops this script before any edit.
exec -ignorestderr yosys -q -c [file join [file dirname [info script]] prove_mappings.tcl] >@ stdout

if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(ECO_INPUT)
}
set db    [ord::get_db]
set block [ord::get_db_block]

proc is_banned {cell patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc banned_counts {block patterns} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_ASAP7_75t_(R|L|SL|SRAM)$} [[$inst getMaster] getName] -> base flavour]
        && [is_banned $base $patterns]} {
      dict incr counts $base
    }
  }
  return $counts
}

proc print_counts {title counts} {
  puts "swap_banned: $title"
  set total 0
  foreach base [lsort [dict keys $counts]] {
    puts [format "  %-16s %6d" $base [dict get $counts $base]]
    incr total [dict get $counts $base]
  }
  puts [format "  %-16s %6d" total $total]
  return $total
}

# -----------------------------------------------------------------------------
# Banned instances
# -----------------------------------------------------------------------------

set before [banned_counts $block $patterns]
print_counts "banned instances before" $before

# Every replacement cell is found before the first edit
set work {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL|SRAM)$} [[$inst getMaster] getName] -> base flavour]
      || ![is_banned $base $patterns]} {
    continue
  }
  if {![dict exists $banned_mappings $base]} {
    error "swap_banned: no replacement for [[$inst getMaster] getName] at [$inst getName]"
  }
  foreach gate [dict get $banned_mappings $base] {
    set cell [lindex $gate 0]_ASAP7_75t_$flavour
    if {[$db findMaster $cell] eq "NULL"} {
      error "swap_banned: $cell is not in the database's libraries"
    }
  }
  lappend work [list $inst $base $flavour]
}

# -----------------------------------------------------------------------------
# Replacement
# -----------------------------------------------------------------------------

set added   0
set removed 0
set resized 0
set touched [dict create]

foreach item $work {
  lassign $item inst base flavour
  set gates [dict get $banned_mappings $base]
  set name  [$inst getName]

  # Pins of the banned cell, signals and supplies apart
  set signals  [dict create]
  set supplies [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type  [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      dict set supplies $type [$iterm getNet]
    } else {
      dict set signals [$mterm getName] [$iterm getNet]
    }
  }

  # The table must use each pin of the banned cell and no other
  set used {}
  foreach gate $gates {
    foreach {pin signal} [lindex $gate 1] {
      if {![regexp {^n[0-9]} $signal]} {
        lappend used $signal
      }
    }
  }
  if {[lsort -unique $used] ne [lsort [dict keys $signals]]} {
    error "swap_banned: $base uses pins [lsort -unique $used], its cell has [lsort [dict keys $signals]]"
  }
  foreach net [dict values $signals] {
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }

  # Same pins: the next drive in the old cell's place
  if {[llength $gates] == 1} {
    lassign [lindex $gates 0] cell pins
    set identity 1
    foreach {pin signal} $pins {
      if {$pin ne $signal} {
        set identity 0
      }
    }
    if {$identity} {
      if {![$inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$flavour]]} {
        error "swap_banned: $name could not take ${cell}_ASAP7_75t_$flavour"
      }
      incr resized
      continue
    }
  }

  # Decomposition: gates side by side from the old cell's corner
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets   [dict create]
  set index  0
  foreach gate $gates {
    lassign $gate cell pins
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    set new    [odb::dbInst_create $block $master kit_eco_${name}_$index]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]

    foreach {pin signal} $pins {
      if {[regexp {^n[0-9]} $signal]} {
        if {![dict exists $nets $signal]} {
          set net [odb::dbNet_create $block kit_eco_${name}_$signal]
          dict set nets $signal $net
          dict set touched [$net getName] 1
        }
        set net [dict get $nets $signal]
      } else {
        set net [dict get $signals $signal]
      }
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    foreach iterm [$new getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supplies $type] && [dict get $supplies $type] ne "NULL"} {
        $iterm connect [dict get $supplies $type]
      }
    }
    incr added
    incr index
  }
  odb::dbInst_destroy $inst
  incr removed
}

# -----------------------------------------------------------------------------
# Counts and results
# -----------------------------------------------------------------------------

set after [banned_counts $block $patterns]
set left  [print_counts "banned instances after" $after]
puts [format "swap_banned: cells added %d, removed %d, resized %d, nets touched %d" \
        $added $removed $resized [dict size $touched]]

# Nets whose pins changed, for the reroute
if {[info exists ::env(ECO_NETS_FILE)] && $::env(ECO_NETS_FILE) ne ""} {
  set channel [open $::env(ECO_NETS_FILE) w]
  puts $channel [join [lsort [dict keys $touched]] "\n"]
  close $channel
}

if {$left != 0} {
  error "swap_banned: $left banned instances left"
}
if {[info exists ::env(ECO_OUTPUT)] && $::env(ECO_OUTPUT) ne ""} {
  write_db $::env(ECO_OUTPUT)
}
