# =============================================================================
# changes.tcl : gate-level change list of a metal-only ECO
# =============================================================================

# A change list holds one edit a line, fields apart by white space, and '#'
# comments:
#
#   spare NAME FUNCTION NEAR_INST   nearest free spare of FUNCTION, called NAME
#   net NET                         new net
#   connect INST PIN NET            PIN leaves its net and joins NET
#   disconnect INST PIN             spare input back to its tie net, or output left open
#
# INST is an instance of the database or a spare's NAME. NET is a net of the
# database, one made by 'net', or INST/PIN for the net on that pin, which is
# how a load joins a spare flop's output: its QN stays on the scan chain.

namespace eval metal {
  variable block
  variable aliases  [dict create]
  variable used     [dict create]
  variable created  {}
  variable touched  [dict create]
  variable removed  {}
  variable log      {}
  variable location ""

  # Function: member name of the groups and master without drive and flavour
  variable functions {
    INV   {inv  INVx}
    BUF   {buf  BUFx}
    NAND2 {nand NAND2x}
    NOR2  {nor  NOR2x}
    AND2  {and  AND2x}
    OR2   {or   OR2x}
    XOR2  {xor  XOR2x}
    AOI22 {aoi  AOI22x}
    OAI22 {oai  OAI22x}
    DFF   {flop SDFHx}
  }

  # Spare pins that stand on the group's tie net while unused
  variable tied_pins {A B A1 A2 B1 B2 D}
}

proc metal::fail {message} {
  variable location
  error "$location: $message"
}

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

# Names as written, or with their brackets escaped as the netlist reader
# stores them
proc metal::name_forms {name} {
  return [list $name [string map {[ \\[ ] \\]} $name]]
}

proc metal::find_inst {name} {
  variable block
  variable aliases
  if {[dict exists $aliases $name]} {
    return [dict get $aliases $name]
  }
  foreach form [name_forms $name] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "no instance or spare named $name"
}

proc metal::find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin"
  }
  return $iterm
}

proc metal::find_net {name} {
  variable block
  foreach form [name_forms $name] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set iterm [find_iterm [find_inst $inst_name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$name is on no net"
    }
    return $net
  }
  fail "no net named $name"
}

# Group, member and tie net of a spare instance, or an empty list
proc metal::spare_of {inst} {
  variable block
  if {![regexp {^(spare_g[0-9]+)_([a-z]+)([0-9]+)$} [$inst getName] -> group member number]} {
    return {}
  }
  set tie [$block findNet ${group}_tie_lo]
  if {$tie eq "NULL"} {
    fail "spare group $group has no tie net ${group}_tie_lo"
  }
  return [list $group $member $tie]
}

proc metal::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Spares, tie cells and their nets are dont_touch, and the database refuses
# to connect to them, so the flags are lifted for the one edit
proc metal::move_pin {iterm net} {
  variable touched
  set inst    [$iterm getInst]
  set old     [$iterm getNet]
  set objects [list $inst]
  foreach object [list $old $net] {
    if {$object ne "NULL"} {
      lappend objects $object
      dict set touched [$object getName] 1
    }
  }
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

proc metal::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc metal::net_name {net} {
  return [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
}

proc metal::take_spare {name function near_name} {
  variable block
  variable aliases
  variable used
  variable functions
  variable log
  if {![dict exists $functions $function]} {
    fail "function $function is not one of [join [dict keys $functions] { }]"
  }
  if {[dict exists $aliases $name] || [$block findInst $name] ne "NULL"} {
    fail "$name already names a spare or an instance"
  }
  lassign [dict get $functions $function] member_prefix master_prefix
  lassign [centre [find_inst $near_name]] near_x near_y

  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    set spare [spare_of $inst]
    if {$spare eq {}} continue
    lassign $spare group member tie
    if {$member ne $member_prefix || ![string match "${master_prefix}*" [[$inst getMaster] getName]]} continue
    if {[dict exists $used [$inst getName]]} continue

    # A logic spare is free while its output drives nothing; a flop's QN is
    # on its chain, so a flop is free while its D stays on the tie net
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$member eq "flop"} {
        if {[[$iterm getMTerm] getName] eq "D" && $net ne $tie} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set free 0
      }
    }
    if {!$free} continue

    lassign [centre $inst] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq "" || $distance < $best_distance
        || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free $function spare is left"
  }
  dict set aliases $name $best
  dict set used [$best getName] $name
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend log [format "spare      %-12s %-6s %-18s %-22s %7.2f um from %s" $name $function [$best getName] \
    [[$best getMaster] getName] [expr {double($best_distance) / $dbu}] $near_name]
}

proc metal::new_net {name} {
  variable block
  variable created
  variable touched
  variable log
  foreach form [name_forms $name] {
    if {[$block findNet $form] ne "NULL"} {
      fail "net $name already exists"
    }
  }
  if {[string first / $name] >= 0} {
    fail "a new net name may not hold '/', which names a pin"
  }
  set net [odb::dbNet_create $block $name]
  lappend created $name
  dict set touched $name 1
  lappend log [format "net        %s" $name]
}

proc metal::connect {inst_name pin net_name} {
  variable used
  variable log
  set inst  [find_inst $inst_name]
  set iterm [find_iterm $inst $pin]
  set net   [find_net $net_name]
  set old   [$iterm getNet]
  if {$old eq $net} {
    fail "[pin_name $iterm] is already on [$net getName]"
  }
  move_pin $iterm $net
  if {[spare_of $inst] ne {} && ![dict exists $used [$inst getName]]} {
    dict set used [$inst getName] [$inst getName]
  }
  lappend log [format "connect    %-40s %s -> %s" [pin_name $iterm] [net_name $old] [$net getName]]
}

proc metal::disconnect {inst_name pin} {
  variable tied_pins
  variable log
  set inst  [find_inst $inst_name]
  set iterm [find_iterm $inst $pin]
  set old   [$iterm getNet]
  if {$old eq "NULL"} {
    fail "[pin_name $iterm] is already open"
  }
  set spare [spare_of $inst]
  if {$spare ne {} && $pin in $tied_pins} {
    set net [lindex $spare 2]
  } elseif {[$iterm isOutputSignal]} {
    set net NULL
  } else {
    fail "[pin_name $iterm] is an input and would be left open"
  }
  if {$old eq $net} {
    fail "[pin_name $iterm] is already on its tie net"
  }
  move_pin $iterm $net
  lappend log [format "disconnect %-40s %s -> %s" [pin_name $iterm] [$old getName] [net_name $net]]
}

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------

# Applies every line and returns the number of edits
proc metal::apply_changes {path} {
  variable block
  variable location
  set block [ord::get_db_block]
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel

  set count 0
  set number 0
  foreach line $lines {
    incr number
    set location "[file tail $path]:$number"
    set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {$fields eq {}} continue
    set arguments [lrange $fields 1 end]
    switch -- [lindex $fields 0] {
      spare      { set size 3; set command take_spare }
      net        { set size 1; set command new_net }
      connect    { set size 3; set command connect }
      disconnect { set size 2; set command disconnect }
      default    { fail "unknown edit '[lindex $fields 0]'" }
    }
    if {[llength $arguments] != $size} {
      fail "'[lindex $fields 0]' takes $size fields, found [llength $arguments]"
    }
    $command {*}$arguments
    incr count
  }
  set location [file tail $path]
  if {$count == 0} {
    fail "no edits"
  }
  return $count
}

# Touched nets left without a pin are removed
proc metal::remove_empty_nets {} {
  variable block
  variable touched
  variable removed
  variable log
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
      dict unset touched $name
      lappend removed $name
      lappend log [format "removed    %s (no pin left)" $name]
    }
  }
}

# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

# Open input pins and signal nets with no driver or several, over the whole
# block; returns a list of problems
proc metal::connectivity_problems {} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend problems "input [pin_name $iterm] open"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers }
      if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
      switch [$bterm getIoType] {
        INPUT   { incr drivers }
        OUTPUT  { incr loads }
        default { incr drivers; incr loads }
      }
    }
    if {$drivers == 0 && $loads > 0} {
      lappend problems "net [$net getName] has $loads loads and no driver"
    } elseif {$drivers > 1} {
      lappend problems "net [$net getName] has $drivers drivers"
    }
  }
  return $problems
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Every instance with its master, origin and orientation, fillers included
proc metal::cell_snapshot {block} {
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return [lsort -index 0 $lines]
}

# Differences between two snapshots, as text lines
proc metal::cell_differences {before after} {
  set was [dict create]
  foreach entry $before {
    dict set was [lindex $entry 0] [lrange $entry 1 end]
  }
  set now [dict create]
  foreach entry $after {
    dict set now [lindex $entry 0] [lrange $entry 1 end]
  }
  set differences {}
  dict for {name value} $was {
    if {![dict exists $now $name]} {
      lappend differences "$name removed ($value)"
    } elseif {[dict get $now $name] ne $value} {
      lappend differences "$name was $value, now [dict get $now $name]"
    }
  }
  dict for {name value} $now {
    if {![dict exists $was $name]} {
      lappend differences "$name added ($value)"
    }
  }
  return $differences
}
