# =============================================================================
# check_spares.tcl : spare cell groups and metal revision tie cells
# =============================================================================

set failures 0

# One verdict line; condition and message are evaluated where check is called
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  [uplevel 1 [list subst $message]]"
  } else {
    puts "FAIL  [uplevel 1 [list subst $message]]"
    incr ::failures
  }
}

proc abort {message} {
  puts "FAIL  $message"
  puts "check_spares: FAIL (cannot run)"
  exit 1
}

# Count and the first few of a list of offenders, after a label, or nothing for none
proc offenders {label items} {
  if {[llength $items] == 0} {
    return ""
  }
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append text " and [expr {[llength $items] - 3}] more"
  }
  return "; $label [llength $items]: $text"
}

# =============================================================================
# Settings
# =============================================================================

foreach name {SPARE_DATABASE SPARE_FILE SPARE_REACH SPARE_UNIT_REACH SPARE_REVISION KIT_BANNED_CELLS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    abort "setting $name is missing"
  }
}
set spare_reach       $::env(SPARE_REACH)
set unit_reach        $::env(SPARE_UNIT_REACH)
set expected_revision $::env(SPARE_REVISION)
set banned_patterns   $::env(KIT_BANNED_CELLS)
set used_spares       [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : {}}]
set reference         [expr {[info exists ::env(SPARE_REFERENCE)] ? $::env(SPARE_REFERENCE) : ""}]
if {![string is double -strict $spare_reach] || ![string is double -strict $unit_reach]} {
  abort "SPARE_REACH '$spare_reach' and SPARE_UNIT_REACH '$unit_reach' must be distances in um"
}
if {![string is integer -strict $expected_revision] || $expected_revision < 0 || $expected_revision > 15} {
  abort "SPARE_REVISION '$expected_revision' is not a four-bit value"
}

# Members of a group: name, master, pins on the group's tie net
set member_vt _ASAP7_75t_L
set group_members {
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
  tie   TIELOx1 {}
}
set member_names [lmap {name master pins} $group_members {set name}]
set spare_count_per_group 14

# Repair may size the flop up and takes any threshold when it does (run m1 gave an SDFHx2 of RVT), so
# any drive and threshold of the same flop is accepted
set flop_pattern "SDFHx*_ASAP7_75t_*"

# Control units and the clock of their groups' flops
set unit_clocks {
  u_datapath.u_command_decoder core_clk
  u_datapath.u_chunk_planner   core_clk
  u_datapath.u_job_control     core_clk
  u_datapath.u_output_packer   core_clk
  u_ring_node                  ring_clk
  all                          core_clk
}

set revision_prefix u_ring_node.u_metal_revision
set revision_bits   {0 1 2 3}
set revision_cells  {high TIEHIx1 H low TIELOx1 L}

# =============================================================================
# Database
# =============================================================================

set database $::env(SPARE_DATABASE)
if {![file readable $database]} {
  abort "cannot read the database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
puts "check_spares: $database"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Spares, revision cells and the standard cells they serve
set group_insts    [dict create]
set revision_insts [dict create]
set logic_cells    {}
set unplaced       {}
set unit_registers [dict create]
foreach inst [$block getInsts] {
  set name   [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {[regexp {^spare_g([0-9]+)_(.+)$} $name -> number member]} {
    dict set group_insts "spare_g$number" $member $inst
    continue
  }
  if {[string match "$revision_prefix.u_bit*" $name]} {
    dict set revision_insts $name $inst
    continue
  }
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set point [centre $inst]
  lappend logic_cells [list {*}$point $name]
  if {[$master isSequential]} {
    foreach {unit clock} $unit_clocks {
      if {[string match "$unit.*" $name]} {
        dict lappend unit_registers $unit [list {*}$point $name]
      }
    }
  }
}
set logic_count [llength $logic_cells]

# =============================================================================
# Groups
# =============================================================================

# The groups as the placement stage wrote them
set listing_file $::env(SPARE_FILE)
if {![file readable $listing_file]} {
  abort "cannot read the group file $listing_file"
}
set listed [dict create]
set listing [open $listing_file]
foreach line [split [read $listing] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "group\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    abort "unparsed line in [file tail $listing_file]: $line"
  }
  dict set listed [lindex $fields 0] [lrange $fields 1 4]
}
close $listing
if {[dict size $listed] == 0} {
  abort "no group in [file tail $listing_file]"
}

# The flop was placed at the row's right end in its planned size and may have moved since. The group's
# centre is therefore taken over the FIRM row and that planned slot.
set flop_slot [[ord::get_db] findMaster "SDFHx1$member_vt"]
if {$flop_slot eq "NULL"} {
  abort "no master SDFHx1$member_vt in the database"
}
set flop_slot [$flop_slot getWidth]

set groups [lsort [dict keys $group_insts]]
set group_centres {}
set group_clocks  [dict create]
set bad_members   {}
set bad_rows      {}
set bad_listing   {}
set flop_offsets  {}
puts [format "  %-10s %9s %9s  %-8s  %-28s %6s  %-20s %6s" group x_um y_um clock unit spares flop flop_um]
foreach group $groups {
  set members [dict get $group_insts $group]

  # Members and masters
  set problems {}
  foreach {member master pins} $group_members {
    if {![dict exists $members $member]} {
      lappend problems "no $member"
      continue
    }
    set found [[[dict get $members $member] getMaster] getName]
    if {$member eq "flop0" ? ![string match $flop_pattern $found] : $found ne "$master$member_vt"} {
      lappend problems "$member is $found"
    }
  }
  foreach member [dict keys $members] {
    if {$member ni $member_names} {
      lappend problems "extra $member"
    }
  }
  if {$problems ne {}} {
    lappend bad_members "$group ([join $problems {, }])"
  }

  # The FIRM members abutted in one row
  set boxes {}
  dict for {member inst} $members {
    if {$member ne "flop0"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    if {[lindex $boxes $i 0] != [lindex $boxes [expr {$i - 1}] 1] || [lindex $boxes $i 2] != [lindex $boxes 0 2]} {
      lappend bad_rows $group
      break
    }
  }
  set x [expr {([lindex $boxes 0 0] + [lindex $boxes end 1] + $flop_slot) / 2.0 / $dbu}]
  set y [expr {([lindex $boxes 0 2] + [lindex $boxes 0 3]) / 2.0 / $dbu}]
  lappend group_centres [list $x $y $group]

  # Place, unit and clock as listed
  set clock "no listed clock"
  set unit  ""
  if {![dict exists $listed $group]} {
    lappend bad_listing "$group not listed"
  } else {
    lassign [dict get $listed $group] listed_x listed_y listed_clock unit
    if {abs($listed_x - $x) > 0.001 || abs($listed_y - $y) > 0.001} {
      lappend bad_listing [format "%s at (%.3f, %.3f), listed at (%.3f, %.3f)" $group $x $y $listed_x $listed_y]
    }
    if {![dict exists $unit_clocks $unit]} {
      lappend bad_listing "$group of unknown unit $unit"
    } else {
      set clock [dict get $unit_clocks $unit]
      if {$listed_clock ne $clock} {
        lappend bad_listing "$group of $unit listed on $listed_clock"
      }
    }
  }
  dict set group_clocks $group $clock

  # Flop size and distance from the group's centre
  set flop_master "none"
  set flop_offset 0.0
  if {[dict exists $members flop0]} {
    set flop [dict get $members flop0]
    set flop_master [[$flop getMaster] getName]
    lassign [centre $flop] fx fy
    set flop_offset [expr {abs($fx - $x) + abs($fy - $y)}]
    lappend flop_offsets [list $flop_offset $group]
  }
  set spares [llength [lsearch -all -not -exact [dict keys $members] tie]]
  puts [format "  %-10s %9.3f %9.3f  %-8s  %-28s %6d  %-20s %6.2f" $group $x $y $clock $unit $spares $flop_master $flop_offset]
}
foreach group [dict keys $listed] {
  if {![dict exists $group_insts $group]} {
    lappend bad_listing "$group listed, not in the database"
  }
}

check {[llength $groups] > 0 && [dict size $listed] == [llength $groups] && $bad_listing eq {}} \
  {[llength $groups] groups against [dict size $listed] in [file tail $listing_file], same places, units and clocks[offenders {differ} $bad_listing]}
check {[llength $groups] > 0 && $bad_members eq {}} \
  {every group holds its $spare_count_per_group spares and tie cell of the planned masters, the flop $flop_pattern[offenders {wrong} $bad_members]}
check {[llength $groups] > 0 && $bad_rows eq {}} {the logic spares and tie cell of every group abutted in one row[offenders {not} $bad_rows]}

# Spares by type
set type_counts [dict create]
set spare_total 0
set tie_total   0
foreach group $groups {
  dict for {member inst} [dict get $group_insts $group] {
    dict incr type_counts [[$inst getMaster] getName]
    if {$member eq "tie"} {
      incr tie_total
    } else {
      incr spare_total
    }
  }
}
puts [format "  %-22s %6s" master count]
foreach master [lsort [dict keys $type_counts]] {
  puts [format "  %-22s %6d" $master [dict get $type_counts $master]]
}
check {[llength $groups] > 0 && $spare_total == $spare_count_per_group * [llength $groups] && $tie_total == [llength $groups]} \
  {$spare_total spares and $tie_total tie cells in [llength $groups] groups, [format %.2f [expr {100.0 * $spare_total / max(1, $logic_count)}]]% of $logic_count logic cells}

# =============================================================================
# Status and masters
# =============================================================================

set held_insts {}
set flops      {}
foreach group $groups {
  dict for {member inst} [dict get $group_insts $group] {
    if {$member eq "flop0"} {
      lappend flops $inst
    } else {
      lappend held_insts $inst
    }
  }
}
lappend held_insts {*}[dict values $revision_insts]

set not_firm  {}
set not_held  {}
foreach inst $held_insts {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend not_firm "[$inst getName] ([$inst getPlacementStatus])"
  }
  if {![$inst isDoNotTouch]} {
    lappend not_held [$inst getName]
  }
}
foreach group $groups {
  set net [$block findNet ${group}_tie_lo]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    lappend not_held ${group}_tie_lo
  }
}
check {$held_insts ne {} && $not_firm eq {}} {[llength $held_insts] logic spares, tie and revision cells FIRM[offenders {not} $not_firm]}
check {$held_insts ne {} && $not_held eq {}} {the same cells and the tie nets dont_touch[offenders {not} $not_held]}

set bad_flops {}
foreach inst $flops {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
    lappend bad_flops "[$inst getName] ([$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? ", dont_touch" : ""}])"
  }
}
set farthest_flop [lindex [lsort -real -index 0 $flop_offsets] end]
check {$flops ne {} && $bad_flops eq {}} \
  {[llength $flops] spare flops PLACED and free of dont_touch, farthest [format %.2f [lindex $farthest_flop 0]] um from its group's centre ([lindex $farthest_flop 1])[offenders {not} $bad_flops]}

set banned {}
foreach inst [concat $held_insts $flops] {
  set base [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_[A-Z]+$} $base -> base
  foreach pattern $banned_patterns {
    if {[string match $pattern $base]} {
      lappend banned "[$inst getName] ($base)"
    }
  }
}
check {$banned eq {}} {no spare, tie or revision cell of a type the kit update bans[offenders {banned} $banned]}

# =============================================================================
# Ties and open outputs
# =============================================================================

set bad_tie_nets {}
set untied       {}
set loaded       {}
set tied_count   0
set open_count   0
foreach group $groups {
  set members [dict get $group_insts $group]
  set tie_net [$block findNet ${group}_tie_lo]
  set drivers {}
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$tie_net getBTerms] {
      lappend drivers [$bterm getName]
    }
  }
  if {$drivers ne [list ${group}_tie/L]} {
    lappend bad_tie_nets "${group}_tie_lo driven by [expr {$drivers eq {} ? "nothing" : $drivers}]"
  }

  foreach {member master pins} $group_members {
    if {$member eq "tie" || ![dict exists $members $member]} {
      continue
    }
    set inst [dict get $members $member]
    if {[$inst getName] in $used_spares} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin in $pins} {
        if {$net ne "NULL" && $net eq $tie_net} {
          incr tied_count
        } else {
          lappend untied "[$inst getName]/$pin"
        }
      } elseif {$member ne "flop0" && [$iterm isInputSignal]} {
        lappend untied "[$inst getName]/$pin unexpected"
      }
      if {$member ne "flop0" && [$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          incr open_count
        } else {
          lappend loaded "[$inst getName]/$pin on [$net getName]"
        }
      }
    }
  }
}
check {$groups ne {} && $bad_tie_nets eq {}} {every tie net driven by its group's tie cell alone[offenders {wrong} $bad_tie_nets]}
check {$tied_count > 0 && $untied eq {}} \
  {$tied_count logic spare inputs and flop D pins on their group's tie net, [llength $used_spares] used spares exempt[offenders {not} $untied]}
check {$open_count > 0 && $loaded eq {}} \
  {$open_count logic spare outputs open, [llength $used_spares] used spares exempt[offenders {connected} $loaded]}

# A used logic spare drives a load, and a used flop takes its data from elsewhere
foreach name $used_spares {
  set member ""
  set inst   "NULL"
  if {[regexp {^(spare_g[0-9]+)_(.+)$} $name -> group member] && [dict exists $group_insts $group $member]} {
    set inst [dict get $group_insts $group $member]
  }
  set state "not a spare in the database"
  if {$inst ne "NULL" && $member eq "flop0"} {
    set net [[$inst findITerm D] getNet]
    set state [expr {$net ne "NULL" && [$net getName] ne "${group}_tie_lo" ? "D on [$net getName]" : "D still tied"}]
  } elseif {$inst ne "NULL" && $member ne "tie"} {
    set state "output open"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set state "output on [[$iterm getNet] getName]"
      }
    }
  }
  check {[string match "output on *" $state] || [string match "D on *" $state]} {used spare $name: $state}
}

# =============================================================================
# Spare flops
# =============================================================================

# Port behind a pin and the count of inversions on the way, through the clock gates, buffers and
# inverters that the tree builder, the fanout trees and repair insert. Results are kept by net, since the
# chains' flops share their trees.
set sources [dict create]
proc trace_to_port {iterm} {
  set visited {}
  set inversions 0
  set result ""
  for {set depth 0} {$depth < 64 && $result eq ""} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set result [list "" "open"]
      break
    }
    if {[dict exists $::sources $net]} {
      lassign [dict get $::sources $net] port count
      set result [list $port [expr {$port eq "" ? $count : $count + $inversions}]]
      break
    }
    lappend visited $net $inversions
    set ports [$net getBTerms]
    set driver [$net getFirstOutput]
    if {[llength $ports]} {
      set result [list [[lindex $ports 0] getName] $inversions]
    } elseif {$driver eq "NULL"} {
      set result [list "" "undriven [$net getName]"]
    } else {
      set gate   [$driver getInst]
      set master [[$gate getMaster] getName]
      if {[string match ICG* $master]} {
        set iterm [$gate findITerm CLK]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set iterm [$gate findITerm A]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set iterm [$gate findITerm A]
        incr inversions
      } else {
        set result [list "" "through [$gate getName] ($master)"]
      }
    }
  }
  if {$result eq ""} {
    set result [list "" "too deep"]
  }
  lassign $result port count
  foreach {net offset} $visited {
    dict set ::sources $net [list $port [expr {$port eq "" ? $count : $count - $offset}]]
  }
  return $result
}

# Port, or the reason for none, of a pin behind an even number of inversions
proc source_name {iterm} {
  lassign [trace_to_port $iterm] port inversions
  if {$port eq ""} {
    return $inversions
  }
  return [expr {$inversions % 2 ? "$port inverted" : $port}]
}

# Nets reached from a net through buffers and inverters
proc through_buffers {net} {
  set nets [list $net]
  set reached {}
  while {$nets ne {}} {
    set nets [lassign $nets net]
    lappend reached $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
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

# Each chain walked from its scan input to its scan output, with the clock of every member
set chain_of     [dict create]
set chain_clocks [dict create]
set flop_limit   [llength [$block getInsts]]
for {set k 0} {$k < 64} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL"} {
    break
  }
  set net     [$scan_in getNet]
  set members {}
  set end     ""
  while {$net ne "NULL" && $end eq "" && [llength $members] <= $flop_limit} {
    set next {}
    foreach reached [through_buffers $net] {
      foreach iterm [$reached getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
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
    lappend members [$flop getName]
    set iterm [$flop findITerm QN]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {$end eq "scan_out\[$k\]"} {
    set clocks [dict create]
    foreach name $members {
      dict set chain_of $name $k
      dict incr clocks [source_name [[$block findInst $name] findITerm CLK]]
    }
    dict set chain_clocks $k $clocks
  }
}

# The clock of most of a chain's flops is taken as the chain's own
set chain_clock [dict create]
puts [format "  %-6s %6s  %s" chain flops clocks]
dict for {k clocks} $chain_clocks {
  set counts [lsort -integer -decreasing -stride 2 -index 1 $clocks]
  dict set chain_clock $k [lindex $counts 0]
  puts [format "  %-6d %6d  %s" $k [tcl::mathop::+ {*}[dict values $clocks]] [join [lmap {clock count} $counts {list $clock $count}] ", "]]
}

set bad_clocks  {}
set bad_enables {}
set off_chain   {}
foreach group $groups {
  if {![dict exists $group_insts $group flop0]} {
    continue
  }
  set flop [dict get $group_insts $group flop0]
  set name [$flop getName]

  set clock [dict get $group_clocks $group]
  set found [source_name [$flop findITerm CLK]]
  if {$found ne $clock} {
    lappend bad_clocks "$name on $found against $clock"
  }

  set found [source_name [$flop findITerm SE]]
  if {$found ne "scan_en"} {
    lappend bad_enables "$name on $found"
  }

  # SI driven and QN loaded within a chain of the group's clock
  if {![dict exists $chain_of $name]} {
    lappend off_chain "$name on no complete chain"
  } elseif {[dict get $chain_clock [dict get $chain_of $name]] ne $clock} {
    lappend off_chain "$name on chain [dict get $chain_of $name] of [dict get $chain_clock [dict get $chain_of $name]]"
  }
}
check {[llength $flops] == [llength $groups] && $bad_clocks eq {}} \
  {[llength $flops] spare flops clocked through the tree from their group's clock port[offenders {wrong} $bad_clocks]}
check {[llength $flops] == [llength $groups] && $bad_enables eq {}} \
  {[llength $flops] spare flops with SE on scan_en[offenders {wrong} $bad_enables]}
check {[llength $flops] == [llength $groups] && $off_chain eq {}} \
  {[llength $flops] spare flops with SI and QN on a chain of their own clock, [dict size $chain_of] flops on [dict size $chain_clocks] complete chains[offenders {wrong} $off_chain]}

# =============================================================================
# Reach
# =============================================================================

# Group centres in square bins of the larger reach. A centre outside the 3 x 3 bins round a point is
# farther than one pitch, so a nearer one found inside them is the nearest; otherwise all are searched.
set pitch [expr {max($spare_reach, $unit_reach)}]
set bins  [dict create]
foreach entry $group_centres {
  lassign $entry gx gy
  dict lappend bins [list [expr {int(floor($gx / $pitch))}] [expr {int(floor($gy / $pitch))}]] $entry
}

proc nearest_group {x y} {
  set best  Inf
  set group "no group"
  set column [expr {int(floor($x / $::pitch))}]
  set row    [expr {int(floor($y / $::pitch))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $::bins $key]} {
        continue
      }
      foreach entry [dict get $::bins $key] {
        lassign $entry gx gy name
        set d [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$d < $best} {
          set best  $d
          set group $name
        }
      }
    }
  }
  if {$best > $::pitch} {
    foreach entry $::group_centres {
      lassign $entry gx gy name
      set d [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$d < $best} {
        set best  $d
        set group $name
      }
    }
  }
  return [list $best $group]
}

# Points of a list of {x y name} beyond the reach, farthest first, as {distance name group}
proc beyond {points reach} {
  set worst {-1 "" ""}
  set outside {}
  foreach point $points {
    lassign $point x y name
    lassign [nearest_group $x $y] d group
    if {$d > [lindex $worst 0]} {
      set worst [list $d $name $group]
    }
    if {$d > $reach} {
      lappend outside [list $d $name $group]
    }
  }
  return [list $worst [lsort -real -decreasing -index 0 $outside]]
}

proc far_list {outside} {
  lmap entry $outside {format "%s %.1f um" [lindex $entry 1] [lindex $entry 0]}
}

lassign [beyond $logic_cells $spare_reach] worst outside
lassign $worst distance name group
check {$logic_cells ne {} && $group_centres ne {} && $outside eq {} && $unplaced eq {}} \
  {[llength $logic_cells] standard cells within $spare_reach um of a group, farthest [format %.1f $distance] um: $name to $group[offenders {beyond} [far_list $outside]][offenders {not placed} $unplaced]}

foreach {unit clock} $unit_clocks {
  if {$unit eq "all"} {
    continue
  }
  set registers [expr {[dict exists $unit_registers $unit] ? [dict get $unit_registers $unit] : {}}]
  lassign [beyond $registers $unit_reach] worst outside
  lassign $worst distance name group
  check {$registers ne {} && $group_centres ne {} && $outside eq {}} \
    {[llength $registers] registers of $unit within $unit_reach um of a group, farthest [format %.1f $distance] um: $name to $group[offenders {beyond} [far_list $outside]]}
}

# =============================================================================
# Metal revision
# =============================================================================

# A tie output counts as connected when its net reaches another pin or a port
proc connected {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

set revision     0
set undefined    0
set revision_row {}
foreach bit $revision_bits {
  set problems {}
  set outputs  {}
  foreach {side master pin} $revision_cells {
    set name "$revision_prefix.u_bit${bit}_$side"
    if {![dict exists $revision_insts $name]} {
      lappend problems "no $name"
      continue
    }
    set inst [dict get $revision_insts $name]
    if {[[$inst getMaster] getName] ne "$master$member_vt"} {
      lappend problems "_$side is [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      lappend problems "_$side [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : ", not dont_touch"}]"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [connected $iterm]} {
      lappend outputs $side
    }
    set box [$inst getBBox]
    lappend revision_row [list [$box xMin] [$box xMax] [$box yMin]]
  }
  if {[llength $outputs] != 1} {
    lappend problems "[llength $outputs] outputs connected"
    set undefined 1
  } elseif {$outputs eq "high"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
  check {$problems eq {}} \
    {revision bit $bit: pair present, FIRM and dont_touch, one output connected ([expr {$problems eq {} ? "_$outputs" : [join $problems ", "]}])}
}
foreach name [dict keys $revision_insts] {
  if {![regexp "^[string map {. \\.} $revision_prefix]\\.u_bit\[0-3\]_(high|low)\$" $name]} {
    check {0} {revision cell $name not of the field}
  }
}

set revision_row [lsort -integer -index 0 $revision_row]
set abutted [expr {[llength $revision_row] == 2 * [llength $revision_bits]}]
for {set i 1} {$i < [llength $revision_row]} {incr i} {
  if {[lindex $revision_row $i 0] != [lindex $revision_row [expr {$i - 1}] 1]
      || [lindex $revision_row $i 2] != [lindex $revision_row 0 2]} {
    set abutted 0
  }
}
check {$abutted} {[llength $revision_row] revision cells abutted in one row}
check {!$undefined && $revision == $expected_revision} \
  {revision [expr {$undefined ? "undefined" : $revision}] encoded against $expected_revision}

# =============================================================================
# Reference
# =============================================================================

# Master, origin and orientation of every spare, tie and revision cell
proc placements {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^spare_g[0-9]+_} $name] || [string match "$::revision_prefix.u_bit*" $name]} {
      dict set result $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $result
}

# The spare flops count too, because the kit update ECO must touch no spare
if {$reference ne ""} {
  if {![file readable $reference]} {
    abort "cannot read the reference database $reference"
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $reference
  set expected [placements [[$reference_db getChip] getBlock]]
  odb::dbDatabase_destroy $reference_db
  set found [placements $block]

  set changed {}
  dict for {name place} $expected {
    if {![dict exists $found $name]} {
      lappend changed "$name missing"
    } elseif {[dict get $found $name] ne $place} {
      lappend changed "$name [dict get $found $name] against $place"
    }
  }
  dict for {name place} $found {
    if {![dict exists $expected $name]} {
      lappend changed "$name added"
    }
  }
  check {[dict size $expected] > 0 && $changed eq {}} \
    {[dict size $expected] spare, tie and revision cells with master, origin and orientation of [file tail $reference][offenders {changed} $changed]}
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_spares: FAIL ($failures items)"
  exit 1
}
puts "check_spares: PASS"
