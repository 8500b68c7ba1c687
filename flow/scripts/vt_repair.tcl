# =============================================================================
# vt_repair.tcl : threshold swaps on extracted parasitics, no reroute
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl

# The router's patches in a block's signal wires: the small rectangles with
# which it mends via enclosure and minimum area. Extraction re-encodes every
# wire that it reads and leaves them out, so a database written after it
# loses them (run rel7).
proc patch_count {block} {
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_RECT} { incr count }
    }
  }
  return $count
}

load_stage $::env(VT_SOURCE).odb
check_constrained $reports/5_4_eco_check_setup.rpt

set block [ord::get_db_block]
set routed_patches [patch_count $block]
extract_to $::env(LAYOUT_BUILD)/5_4_eco_routed.spef
report_corner SS routed
report_corner FF routed
report_size routed

# -----------------------------------------------------------------------------
# State before the repair
# -----------------------------------------------------------------------------

# The swap may change a cell's threshold flavour and nothing else: the three
# flavours of a cell share its layout, so the wires stay as they are.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  list $name [$master getWidth] [$master getHeight]
}

proc connections {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient] \
    [connections $inst] [[$inst getMaster] getName]]
}

# =============================================================================
# Repair
# =============================================================================

# Run e2's repair reached -15.1 ps from -45.4 ps with 701 of its 705 changes
# made by threshold swaps, and the router could not take the rest back in
# without laying every wire again (runs e1 and e2). Only swaps are made here.
# The resizer's own swap move stops the tool in this session (run e3), because
# it calls the global router, which holds no routes here. Each pass therefore
# takes the worst path at SS of every endpoint under the margin and swaps each
# of its cells that is not yet SLVT to its SLVT twin. Clock gates and the
# tree's buffers are left alone: a faster gate moves the clock of every
# register behind it, and run f5 swapped two gates at the end of their enable
# paths.
proc slvt_twin {master} {
  if {[string match ICG* [$master getName]]} { return "" }
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} { return "" }
  set twin [[ord::get_db] findMaster $name]
  expr {$twin eq "NULL" ? "" : $twin}
}

set margin $::env(ECO_SETUP_MARGIN)
set swaps 0
for {set pass 0} {$pass < $::env(ECO_SETUP_REPAIR_PASSES)} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes SS -slack_max $margin \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} break
  set chosen {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue

      # Spares stay as placed for metal-only fixes
      if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
      set on_clock 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      set twin [slvt_twin [$inst getMaster]]
      if {$twin ne ""} { dict set chosen [$inst getName] [list $inst $twin] }
    }
  }
  if {![dict size $chosen]} break
  dict for {name entry} $chosen {
    lassign $entry inst twin
    $inst swapMaster $twin
  }
  incr swaps [dict size $chosen]
  puts [format "ECO: pass %d, %d endpoints under the margin, %d cells swapped to SLVT" $pass [llength $paths] [dict size $chosen]]
}

# Hold the other way round: on the worst hold path at SS and at FF of each
# endpoint under the hold margin the first cell whose slower twin keeps setup
# at SS through it at the setup margin is swapped, one cell a path and pass.
# Setup repair on global routes speeds up some short port paths into the
# reserve registers, whose hold then falls by up to 13 ps from the estimate
# to extraction (run n1: out_tready to almost_full, -1.5 ps at FF). The
# margin covers the sign-off's own reference for the port budgets, the
# register nearest the mean clock arrival as its timer finds it: in run r10
# the flow took a register at 443.2 ps at SS and the sign-off one at
# 441.3 ps, and the path from scan_in[7] through its input buffer to a
# scan input read +0.05 ps of hold at SS here and -1.86 ps at sign-off.
proc slower_twin {master} {
  if {[string match ICG* [$master getName]]} { return "" }
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} name] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  expr {$twin eq "NULL" ? "" : $twin}
}

proc setup_slack_through {pin} {
  set paths [find_timing_paths -path_delay max -scenes SS -through $pin -group_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_swaps 0
for {set pass 0} {$pass < $::env(ECO_SETUP_REPAIR_PASSES)} {incr pass} {
  # The candidates of every path are read before the first swap, and those
  # of one corner's paths before the other corner's search: a swap, the
  # setup query after it and another search each update the timer, which
  # frees the paths found before them.
  set candidates {}
  set path_count 0
  foreach corner {SS FF} {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                 -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin   [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        lappend cells [list $inst $pin]
      }
      lappend candidates $cells
    }
    incr path_count [llength $paths]
    unset paths
  }
  if {!$path_count} break

  set count 0
  foreach cells $candidates {
    foreach cell $cells {
      lassign $cell inst pin
      set twin [slower_twin [$inst getMaster]]
      if {$twin eq ""} continue
      set master [$inst getMaster]
      $inst swapMaster $twin
      if {[setup_slack_through $pin] < $margin} {
        $inst swapMaster $master
        continue
      }
      incr count
      break
    }
  }
  if {!$count} break
  incr hold_swaps $count
  puts [format "ECO: hold pass %d, %d paths under %s ps at SS and FF, %d cells swapped to a slower threshold" \
    $pass $path_count $hold_margin $count]
}
puts "ECO: $hold_swaps hold swaps"

report_corner SS repaired
report_corner FF repaired
report_size repaired

# -----------------------------------------------------------------------------
# Check of the swaps
# -----------------------------------------------------------------------------

set swapped 0
set changed {}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend changed "[expr {[llength [$block getInsts]] - [dict size $before]}] instances added"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed "$name new"
    continue
  }
  lassign [dict get $before $name] print location orient pins master
  if {$print ne [footprint [$inst getMaster]] || $location ne [$inst getLocation] || \
      $orient ne [$inst getOrient] || $pins ne [connections $inst]} {
    lappend changed "$name changed"
  }
  if {$master ne [[$inst getMaster] getName]} { incr swapped }
}
if {[llength $changed]} {
  error "the repair changed more than thresholds: [lrange $changed 0 9]"
}
puts "ECO: $swapped threshold swaps, no cell moved, resized or added, no net changed"

# -----------------------------------------------------------------------------
# The swaps on a fresh copy of the routed database
# -----------------------------------------------------------------------------

# The extraction above dropped the router's patches from this session's wires.
# Run rel7 wrote them so, and its GDS failed sign-off's DRC (33,130 V1
# enclosures on M2 and spacing on M2 and M3) and LVS. The swaps are therefore
# made again on a copy of the routed database that no extraction has read, and
# that copy is written.
set routed_copy [odb::dbDatabase_create]
odb::read_db $routed_copy $::env(LAYOUT_BUILD)/$::env(VT_SOURCE).odb
set copy_block [[$routed_copy getChip] getBlock]
set copied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before [$inst getName]] 4] eq $master} continue
  set twin [$copy_block findInst [$inst getName]]
  set copy_master [$routed_copy findMaster $master]
  if {$twin eq "NULL" || $copy_master eq "NULL"} {
    error "the routed copy lacks [$inst getName] or $master"
  }
  $twin swapMaster $copy_master
  incr copied
}
foreach inst [$block getInsts] {
  if {[[[$copy_block findInst [$inst getName]] getMaster] getName] ne [[$inst getMaster] getName]} {
    error "the routed copy differs from the repair at [$inst getName]"
  }
}
set written_patches [patch_count $copy_block]
puts [format "ECO: patches %d routed, %d after extraction, %d written with %d swaps" \
  $routed_patches [patch_count $block] $written_patches $copied]
if {$written_patches != $routed_patches} {
  error "the written database holds $written_patches of the router's $routed_patches patches"
}
odb::write_db $routed_copy $::env(LAYOUT_BUILD)/5_4_eco.odb

# The wires are those just extracted, so the parasitics in place still hold
write_timing_report $reports/5_4_eco_timing.rpt
