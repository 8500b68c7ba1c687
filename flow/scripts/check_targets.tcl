# =============================================================================
# check_targets.tcl : SLVT share, bank orientation and fabric stage
# =============================================================================

# Targets
set maximum_slvt_share 32.0
set fabric_buses       {fab_in_data fab_out_data 256 fab_in_ctrl fab_out_ctrl 24}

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

# The final database unless another one is named, such as the placed one
if {[info exists ::env(CHECK_DATABASE)]} {
  read_db $::env(CHECK_DATABASE)
} else {
  read_db $::env(LAYOUT_BUILD)/6_final.odb
}
set block [ord::get_db_block]

# =============================================================================
# SLVT share
# =============================================================================

# Fill, decap and well-tap cells carry no logic and are not counted
set logic_cells   0
set flavour_count [dict create R 0 L 0 SL 0]
set unknown       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr logic_cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set unknown [lsort -unique $unknown]
check {$unknown eq {}} {every logic cell of a known threshold flavour (unknown: [lrange $unknown 0 4])}

set slvt_share [expr {$logic_cells > 0 ? 100.0 * [dict get $flavour_count SL] / $logic_cells : 100.0}]
check {$logic_cells > 0 && $slvt_share <= $maximum_slvt_share} \
  {SLVT [dict get $flavour_count SL] of $logic_cells logic cells, [format %.2f $slvt_share]% against at most $maximum_slvt_share% (LVT [dict get $flavour_count L], RVT [dict get $flavour_count R])}

# =============================================================================
# Bank orientation
# =============================================================================

# Orientation seen in a mirror about a vertical axis
set mirrored {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}

# Edge of the master's signal pins before any orientation
proc master_pin_edge {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$count > 0 && $sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    lappend banks [list $bank [$inst getOrient] [$box xMin] [$box yMin] [master_pin_edge [$inst getMaster]]]
  }
}
check {[llength $banks] == 16} {[llength $banks] history banks against 16}

# In each row of a wing, from west to east, the pairs are the first two banks and
# the last two. The western bank of a pair turns its pins east, toward the
# channel, and the eastern bank is its mirror image.
foreach wing {west east} parity {0 1} {
  set members [lmap entry $banks {expr {[lindex $entry 0] % 2 == $parity ? $entry : [continue]}}]
  foreach row [lsort -integer -unique [lmap entry $members {lindex $entry 3}]] {
    set columns [lsort -integer -index 2 [lmap entry $members {expr {[lindex $entry 3] == $row ? $entry : [continue]}}]]
    if {[llength $columns] != 4} {
      check {0} {$wing wing row at [format %.3f [expr {double($row) / [[ord::get_db_tech] getDbUnitsPerMicron]}]] um with [llength $columns] banks against 4}
      continue
    }
    foreach {left right} $columns {
      lassign $left  left_bank  left_orient  - - pin_edge
      lassign $right right_bank right_orient
      set toward_channel [expr {$pin_edge eq "west" ? {MY R180} : {R0 MX}}]
      check {$left_orient in $toward_channel && $right_orient eq [dict get $mirrored $left_orient]} \
        {banks $left_bank and $right_bank a mirrored pair facing their channel ($left_orient, $right_orient)}
    }
  }
}

# =============================================================================
# Fabric stage
# =============================================================================

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_inverter {master} {
  return [string match INV* [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set iterm  [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
  }
  return ""
}

# Sources of a net's fan-in cone: ports and registers, reached through any
# gate. The bound of 12 counts logic gates only: the repairs hang chains of
# buffers and inverters on the reset nets: on run r11's layout a branch of
# the fabric reset's cone reaches test_mode through one gate and 11 buffers
# and inverters.
proc cone_sources {net {depth 0}} {
  if {$depth > 12} {
    return {unbounded}
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources [list port [$bterm getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return $sources
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return [concat $sources [list [list register [$inst getName]]]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set sources [concat $sources [cone_sources [$iterm getNet] [expr {$depth + ![is_buffer [$inst getMaster]]}]]]
    }
  }
  return [lsort -unique $sources]
}

# The fabric reset: a function of the reset port, test_mode and the fabric reset
# synchronizer, whose registers clear asynchronously and run on fab_clk
proc is_fabric_reset {net} {
  if {[dict exists $::reset_nets [$net getName]]} {
    return [dict get $::reset_nets [$net getName]]
  }
  set registers 0
  set foreign   0
  foreach source [cone_sources $net] {
    lassign $source kind name
    if {$kind eq "register"} {
      set inst [[ord::get_db_block] findInst $name]
      if {[$inst findITerm RESETN] ne "NULL" && [clock_source [$inst findITerm CLK]] eq "fab_clk"} {
        incr registers
      } else {
        incr foreign
      }
    } elseif {$kind ne "port" || $name ni {fab_rst_n test_mode}} {
      incr foreign
    }
  }
  set verdict [expr {$registers > 0 && $foreign == 0}]
  dict set ::reset_nets [$net getName] $verdict
  return $verdict
}
set reset_nets [dict create]

# Loads reached from a net through buffers and inverters, each with its count
# of inversions. The reset gate of a synchronously cleared register may stand
# once on the way; any other gate is reported as a stranger.
proc forward_loads {net} {
  set loads     {}
  set strangers {}
  set work      [list [list $net 0 0]]
  while {$work ne {}} {
    lassign [lindex $work 0] net inversions gates
    set work [lrange $work 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName] $inversions $gates]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set next   [output_net $inst]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[is_buffer $master] && $next ne "NULL"} {
        lappend work [list $next [expr {$inversions + [is_inverter $master]}] $gates]
      } elseif {[$inst findITerm CLK] ne "NULL" && $pin in {D SI}} {
        lappend loads [list $pin $inst $inversions $gates]
      } elseif {[regexp {^(AND2|NAND2)x} [$master getName] -> kind] && $gates == 0 && $next ne "NULL"
                && [is_fabric_reset [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]]} {
        lappend work [list $next [expr {$inversions + ($kind eq "NAND2")}] 1]
      } else {
        lappend strangers "[$inst getName] ([$master getName] $pin)"
      }
    }
  }
  return [list $loads $strangers]
}

set registers    [dict create]
set fabric_bits  0
set fabric_fails {}
foreach {input_bus output_bus width} $fabric_buses {
  for {set bit 0} {$bit < $width} {incr bit} {
    incr fabric_bits
    set input  "$input_bus\[$bit\]"
    set output "$output_bus\[$bit\]"
    set bterm  [$block findBTerm $input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [$block findBTerm $output] eq "NULL"} {
      lappend fabric_fails "$input or $output missing"
      continue
    }

    # Input side: exactly one register on fab_clk, at its data pin
    lassign [forward_loads [$bterm getNet]] loads strangers
    set data_loads [lmap load $loads {expr {[lindex $load 0] eq "D" ? $load : [continue]}}]
    if {$strangers ne {} || [llength $data_loads] != 1 || [llength $loads] != 1} {
      lappend fabric_fails "$input reaches [llength $data_loads] register data pins,\
        [expr {[llength $loads] - [llength $data_loads]}] other register or port pins and [llength $strangers] other gates\
        [lrange $strangers 0 1]"
      continue
    }
    lassign [lindex $data_loads 0] - register input_inversions
    set clock [clock_source [$register findITerm CLK]]
    if {$clock ne "fab_clk"} {
      lappend fabric_fails "$input register [$register getName] clocked by '$clock'"
      continue
    }
    if {[dict exists $registers [$register getName]]} {
      lappend fabric_fails "$input shares register [$register getName] with [dict get $registers [$register getName]]"
      continue
    }
    dict set registers [$register getName] $input

    # Output side: the register drives its own port and, on the chain, scan inputs
    set output_pin ""
    foreach pin {QN Q} {
      set iterm [$register findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set output_pin $pin
        break
      }
    }
    if {$output_pin eq ""} {
      lappend fabric_fails "$input register [$register getName] has no connected output"
      continue
    }
    lassign [forward_loads [[$register findITerm $output_pin] getNet]] loads strangers
    set ports      [lmap load $loads {expr {[lindex $load 0] eq "port" ? $load : [continue]}}]
    set others     [lmap load $loads {expr {[lindex $load 0] eq "port" || [lindex $load 0] eq "SI" ? [continue] : $load}}]
    set port_names [lmap load $ports {lindex $load 1}]
    set fab_ports  [lsearch -all -inline -glob $port_names fab_*]
    set position   [lsearch -exact $port_names $output]
    if {$strangers ne {} || $others ne {} || $fab_ports ne [list $output] || [lindex $ports $position 3] != 0} {
      lappend fabric_fails "[$register getName] drives $port_names,\
        [llength $others] other register data pins and [llength $strangers] other gates [lrange $strangers 0 1]"
      continue
    }
    set inversions [expr {$input_inversions + ($output_pin eq "QN") + [lindex $ports $position 2]}]
    if {$inversions % 2 != 0} {
      lappend fabric_fails "$input reaches $output inverted"
    }
  }
}
check {$fabric_fails eq {}} \
  {$fabric_bits fabric bits each through exactly one register on fab_clk, [dict size $registers] registers\
   ([llength $fabric_fails] misses: [lrange $fabric_fails 0 2])}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_targets: FAIL ($failures)"
  exit 1
}
puts "check_targets: PASS"
