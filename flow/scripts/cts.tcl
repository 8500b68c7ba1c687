# =============================================================================
# cts.tcl : clock trees, post-tree timing repair, detailed placement
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_timing_views
read_db $::env(LAYOUT_BUILD)/3_place.odb
read_sdc $::env(LAYOUT_SDC)
set_layout_parasitics
apply_dont_use

# NAND5xp2 draws its output 9 nm from its west edge, where an abutting cell's
# pin left an M1 spacing marker that the router could not clear (run n1), so
# it keeps one free site on that side
set_placement_padding -masters {NAND5xp2_ASAP7_75t_*} -left 1

set block   [ord::get_db_block]
set reports $::env(LAYOUT_BUILD)/reports

# Slack figures of one corner, with the derates and uncertainties of the SDC
proc report_corner {corner stage} {
  set scene [sta::find_scene $corner]
  puts [format "Timing %-8s %s: setup WNS %s ps, TNS %s ps, hold WNS %s ps" $stage $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1]]
}

# =============================================================================
# Clock tree plan
# =============================================================================

# core_clk reaches about 2,600 free registers, 29 clock gates with about 6,500
# registers behind them, and the 19 SRAMs. fab_clk reaches the 280 fabric
# registers and ring_clk the ring node. The tree builder would put the SRAMs on
# a macro tree of their own, clocked far from their registers. Each SRAM clock
# pin gets a buffer of its own beside it instead, whose input the builder
# balances as a sink of the register tree. A bare pin hung on a leaf loaded it
# with 25 fF and up to 90 um of wire and spread the SRAMs over 230 ps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "core_clk"} {
    error "[$inst getName]/clk is not on core_clk"
  }

  # Pins face the channel on the west edge of an R0 macro, the east edge of an MY one
  set pin_box [$pin getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[$pin_box xMax] / 1000.0 + 0.5}]
  } else {
    set buffer_x [expr {[$pin_box xMin] / 1000.0 - 1.5}]
  }
  set name [string map {\\ "" [ "" ] "" . _} [$inst getName]]
  insert_buffer \
    -buffer_cell $::env(CTS_SRAM_BUFFER) \
    -load_pins   [sta::find_pin [$pin getName]] \
    -location    [list $buffer_x $pin_y] \
    -buffer_name ${name}_clock_buffer \
    -net_name    ${name}_clock
}
global_connect

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# The tree builder leaves a clock gate with a small, spread group of registers
# unbuffered, and an ICGx1 then drove nine registers with 115 ps of slew at TT
# against the 60 ps allowed (run f1). Each clock gate with no more registers
# than a cluster steps up its family before the tree is built, so that the
# builder balances the stronger gate, until the pins it drives are under the
# target at SS. Sized after the tree, 25 steps widened the gated spread at SS
# from 89 to 124 ps (run f3). The same rule runs again on the built tree.
set clock_slew_target $::env(CTS_CLOCK_SLEW_TARGET)
set size_steps {
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

proc sink_pins {driver} {
  get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"
}

proc worst_sink_slew {driver} {
  set worst 0.0
  foreach pin [sink_pins $driver] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Steps one driver up its family until its pins meet the target
proc size_clock_driver {driver} {
  set instance [get_cells -of_objects $driver]
  set master [get_property $instance ref_name]
  set steps 0
  while {[worst_sink_slew $driver] > $::clock_slew_target} {
    set step [lsearch -exact $::size_steps $master]
    set next [lindex $::size_steps [expr {$step + 1}]]
    if {$step < 0 || $next eq "" || [string range $next 0 2] ne [string range $master 0 2]} break
    replace_cell $instance $next
    set master $next
    incr steps
  }
  return $steps
}

estimate_parasitics -placement
set resized 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {[llength [sink_pins $output]] <= $::env(CTS_CLUSTER_SIZE)} {
    incr resized [size_clock_driver $output]
  }
}
puts "Clock pin slew: $resized size steps on small clock gates before the tree"

# -----------------------------------------------------------------------------
# Tree build
# -----------------------------------------------------------------------------

# One strong buffer throughout: with clock wires on M5 a BUFx12 tree has the
# fewest levels, and the levels set the on-chip variation between the corners.
# The default non-default rule is left off, because repair after the tree stops
# on it (ODB-0445).
clock_tree_synthesis \
  -root_buf                     $::env(CTS_BUFFER) \
  -buf_list                     $::env(CTS_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr                    none \
  -repair_clock_nets

# =============================================================================
# Constraints on the built tree
# =============================================================================

estimate_parasitics -placement
set_propagated_clock [all_clocks]

set resized 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_target} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    incr resized [size_clock_driver $driver]
  }
}
puts "Clock pin slew: $resized size steps on the built tree, target $clock_slew_target ps at SS"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Wide leaves
# -----------------------------------------------------------------------------

# The builder leaves a few leaves whose registers spread far beyond the cluster
# diameter, where it gathered the registers that the placer put in the narrow
# channels between SRAM columns. One such leaf spread over 178 um, and its far
# pins read 120 ps of slew at TT on extracted wires, which no drive strength
# mends (run f4). Each leaf wider than the limit keeps the group of registers
# nearest its driver, and every other group gets a buffer of its own at its
# centre. The builder's dummy loads (clkload*) stay on the leaf and do not
# exempt it: a history leaf with one kept its two far registers 85 um from the
# driver, at 65 ps of slew at SS closed and 85 ps on the kit update ECO's
# global routes (run n5).
set leaf_span  [expr {$::env(CTS_LEAF_SPAN) * 1000}]
set group_span [expr {$::env(CTS_LEAF_GROUP) * 1000}]

# A leaf within the span can still have a macro between its driver and some
# of its loads: run r9's leaf 50 had its driver west of the command buffer
# macro and five loads east of it, and its wire went 40 um south round the
# macro (183.8 um for 20 loads), so those pins read 215 ps of slew at SS. A
# load is cut off when a macro stands wholly between it and the driver in one
# direction and covers both, grown by the halo, in the other; such a leaf is
# split as a wide one.
set ::macro_halo [expr {$::env(CTS_LEAF_MACRO_HALO) * 1000}]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The macro lies wholly between the two points in one direction and, grown by
# the halo, covers the span of both in the other, so no straight route joins
# them below the macro's top layer
proc macro_between {ax ay bx by} {
  set lx [expr {min($ax, $bx)}]
  set hx [expr {max($ax, $bx)}]
  set ly [expr {min($ay, $by)}]
  set hy [expr {max($ay, $by)}]
  set h $::macro_halo
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 > $lx && $x1 < $hx && $y0 - $h <= $ly && $y1 + $h >= $hy} { return 1 }
    if {$y0 > $ly && $y1 < $hy && $x0 - $h <= $lx && $x1 + $h >= $hx} { return 1 }
  }
  return 0
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set split_leaves 0
set leaf_buffers 0
set macro_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      set only_registers 0
      break
    }
    lappend loads [list $iterm {*}[iterm_centre $iterm]]
  }
  if {!$only_registers || [llength $loads] < 2} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [iterm_centre $driver] driver_x driver_y
  set cut_off 0
  foreach load $loads {
    lassign $load iterm x y
    if {[macro_between $driver_x $driver_y $x $y]} { incr cut_off }
  }
  if {$span <= $leaf_span && !$cut_off} continue
  if {$cut_off} {
    puts "Wide leaves: [$net getName] has $cut_off loads behind a macro"
    incr macro_leaves
  }

  # Groups grow from the load farthest from the driver
  set loads [lsort -integer -decreasing -index 3 [lmap load $loads {
    lassign $load iterm x y
    list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set groups {}
  while {[llength $loads]} {
    lassign [lindex $loads 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} { lappend group $load } else { lappend rest $load }
    }
    lappend groups $group
    set loads $rest
  }

  # The last group holds the load nearest the driver and stays on it
  foreach group [lrange $groups 0 end-1] {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [sta::find_pin [$iterm getName]]
    }
    set count [llength $group]
    insert_buffer \
      -buffer_cell $::env(CTS_LEAF_BUFFER) \
      -load_pins   $pins \
      -location    [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
      -buffer_name leaf_split_buffer_$leaf_buffers \
      -net_name    leaf_split_$leaf_buffers
    incr leaf_buffers
  }
  incr split_leaves
}
puts "Wide leaves: $split_leaves split ($macro_leaves with loads behind a macro), $leaf_buffers buffers added"

# A register that the builder hangs on a branch net, beside the next level's
# buffers, sees the branch's long wire: run f5's select_chunk[37] read 99 ps
# of clock pin slew at TT on a BUFx24 branch 104 um wide. Such registers get a
# buffer of their own, one for each group within the group reach.
set branch_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lappend registers [list $iterm {*}[iterm_centre $iterm]]
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {!$buffers || ![llength $registers]} continue
  while {[llength $registers]} {
    lassign [lindex $registers 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach load $registers {
      lassign $load iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} { lappend group $load } else { lappend rest $load }
    }
    set registers $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [sta::find_pin [$iterm getName]]
    }
    set count [llength $group]
    insert_buffer \
      -buffer_cell $::env(CTS_LEAF_BUFFER) \
      -load_pins   $pins \
      -location    [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
      -buffer_name branch_register_buffer_$branch_buffers \
      -net_name    branch_register_$branch_buffers
    incr branch_buffers
  }
}
puts "Registers on branch nets: $branch_buffers buffers added"
estimate_parasitics -placement

set at_largest 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_target} { incr at_largest }
}
puts "Clock pin slew: $at_largest clock pins over the target after sizing"

# -----------------------------------------------------------------------------
# Early clock gates
# -----------------------------------------------------------------------------

# The builder balances the clock gates' inputs coarsely against the free
# registers. Bank 0's capture gate sat on a leaf with no delay buffer, and its
# registers came 98 ps before the mean at SS, where sign-off allows a port
# register 58.8 ps (run f4). A gate whose registers come more than the limit
# below before the mean of its clock at SS gets delay buffers ahead of its
# clock pin, one in each pass, until they are within it.
set early_limit [expr {$::env(CTS_GATE_EARLY_LIMIT) * 1e-12}]

# Register clock pins behind a clock gate, through the tree's buffers
proc gate_registers {gate} {
  set pins {}
  set output [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "name == GCLK"]]
  set nets   [list [$output getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sta::find_pin [$iterm getName]]
      }
    }
  }
  return $pins
}

# Mean arrival at SS of a clock at some register clock pins, in seconds
proc mean_arrival {clock pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock SS]} continue
    set total [expr {$total + [dict get $arrivals $clock SS]}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

set gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set pins [gate_registers $gate]
  if {[llength $pins]} { lappend gates [list $gate $pins] }
}

# Each pass measures every gate once and gives each early one a buffer more
set delay_buffers 0
for {set pass 0} {$pass < $::env(CTS_GATE_DELAY_STEPS)} {incr pass} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name all_pins means
  set early {}
  foreach entry $gates {
    lassign $entry gate pins
    set gate_mean [mean_arrival core_clk $pins]
    if {$gate_mean ne "" && [dict get $means SS] - $gate_mean > $early_limit} { lappend early $gate }
  }
  if {![llength $early]} break
  foreach gate $early {
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set box [[[sta::sta_to_db_pin $clock_pin] getInst] getBBox]
    insert_buffer \
      -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -load_pins   $clock_pin \
      -location    [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name gate_delay_buffer_$delay_buffers \
      -net_name    gate_delay_$delay_buffers
    incr delay_buffers
  }
  puts "Early clock gates: pass $pass, [llength $early] gates, [join [lmap gate $early {get_full_name $gate}] {, }]"
  estimate_parasitics -placement
}
puts "Early clock gates: $delay_buffers delay buffers"

# Port budgets count from the mean arrival at the port registers, which the
# SDC measures on the propagated tree
read_constraints

# -----------------------------------------------------------------------------
# Clock arrivals by sink group
# -----------------------------------------------------------------------------

# The clock gate or port that a sink's clock net comes from, through buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc arrival_figures {corner values} {
  set values [lsort -real $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%-3s min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" $corner \
    [sta::time_sta_ui [lindex $values 0]] [sta::time_sta_ui $mean] \
    [sta::time_sta_ui [lindex $values end]] \
    [sta::time_sta_ui [expr {[lindex $values end] - [lindex $values 0]}]]
}

set arrivals {}
set register_arrivals {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set group [clock_source $iterm]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set group "$group sram"
  } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set group "$group clock gate"
  }
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    dict for {corner time} $corners {
      dict lappend arrivals [list "$clock: $group" $corner] $time
      if {![string match "* sram" $group] && ![string match "* clock gate" $group]} {
        dict set register_arrivals $clock $corner [get_full_name [get_cells -of_objects $pin]] $time
      }
    }
  }
}

set report [open $reports/4_cts_clock.rpt w]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key group corner
  set values [dict get $arrivals $key]
  set line [format "%-28s %5d sinks  %s" $group [llength $values] [arrival_figures $corner $values]]
  puts $line
  puts $report $line
}
close $report

# -----------------------------------------------------------------------------
# Port registers against the mean arrival
# -----------------------------------------------------------------------------

# Sign-off holds each register on a port path within 5% of the period of its
# clock's mean arrival at every corner. Every data port counts, scan ports too,
# but not the clocks, the resets and scan_en.
set port_registers {}
foreach {side ports end} {
  -from {lit_t* cmd_t* ofs_t* out_tready fab_in_* ring_in_* ring_node_id* scan_in* test_mode} endpoint
  -to   {out_t* lit_tready cmd_tready ofs_tready irq fab_out_* ring_out_* scan_out*}  startpoint
} {
  foreach path [find_timing_paths $side [get_ports $ports] -scenes SS -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path $end]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "Port registers: [dict size $port_registers]"
set report [open $reports/4_cts_clock.rpt a]
dict for {clock corners} $register_arrivals {
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
  dict for {corner times} $corners {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set outside 0
    set count 0
    dict for {name time} $times {
      if {![dict exists $port_registers $name]} continue
      incr count
      set offset [sta::time_sta_ui [expr {$time - $mean}]]
      if {abs($offset) > abs($worst)} { set worst $offset }
      if {abs($offset) > $window} { incr outside }
    }
    if {$count == 0} continue
    set line [format "%-9s %-3s port registers %5d  worst %+6.1f ps from the mean, %d beyond %.1f ps" \
      $clock $corner $count $worst $outside $window]
    puts $line
    puts $report $line
  }
}
close $report

# -----------------------------------------------------------------------------
# Late port registers
# -----------------------------------------------------------------------------

# The builder balances the tree without regard to the ports. In run n3 it
# clocked 9 port registers more than the window after the mean at SS, and
# sign-off failed port skew on two of them after routing (76.4 ps at SS,
# 65.0 ps at TT). Their leaves hang at the far end of long upper nets. Moving
# the registers onto the upper net (run n4) put that wire on their pins with
# no buffer to drive it, and left them beyond the window at FF. So the leaf
# buffer of a port register later than the window less CTS_PORT_MARGIN at a
# corner takes its input from the input of the buffer above it, never past a
# clock gate: a buffer and the slow upper net earlier, with the leaf's own
# drive, gating and clock as they were. No cell is added or moved.
proc register_arrivals_now {} {
  set found {}
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      dict for {corner time} $corners {
        dict set found $clock $corner $name [list $time $iterm]
      }
    }
  }
  return $found
}

# {name {clock corner offset iterm}} of the port registers later than the
# limit; the period, the margin and the offsets in ps
proc late_port_registers {port_registers margin} {
  set late {}
  dict for {clock corners} [register_arrivals_now] {
    set limit [expr {0.05 * [get_property [get_clocks $clock] period] - $margin}]
    dict for {corner entries} $corners {
      set total 0.0
      dict for {name entry} $entries { set total [expr {$total + [lindex $entry 0]}] }
      set mean [expr {$total / [dict size $entries]}]
      dict for {name entry} $entries {
        lassign $entry time iterm
        set offset [sta::time_sta_ui [expr {$time - $mean}]]
        if {![dict exists $port_registers $name] || $offset <= $limit} continue
        if {![dict exists $late $name] || $offset > [lindex [dict get $late $name] 2]} {
          dict set late $name [list $clock $corner $offset $iterm]
        }
      }
    }
  }
  return $late
}

set port_margin $::env(CTS_PORT_MARGIN)
set port_moves 0
for {set pass 0} {$pass < $::env(CTS_PORT_STEPS)} {incr pass} {
  set late [late_port_registers $port_registers $port_margin]
  if {![dict size $late]} break
  set moved {}
  set leaves {}
  dict for {name entry} $late {
    lassign $entry clock corner offset iterm
    set leaf [[$iterm getNet] getFirstOutput]
    if {$leaf eq "NULL"} continue
    set leaf_buffer [$leaf getInst]
    if {[dict exists $leaves [$leaf_buffer getName]]} continue
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
    set input [$leaf_buffer findITerm A]
    set upper [[$input getNet] getFirstOutput]
    if {$upper eq "NULL"} continue
    set upper_buffer [$upper getInst]
    if {![string match BUF* [[$upper_buffer getMaster] getName]]} continue
    set parent [[$upper_buffer findITerm A] getNet]
    set from [[$input getNet] getName]
    $input disconnect
    $input connect $parent
    dict set leaves [$leaf_buffer getName] 1
    lappend moved [format "%s for %s (%s %s %+.1f ps) from %s to %s" [$leaf_buffer getName] $name \
      $clock $corner $offset $from [$parent getName]]
  }
  if {![llength $moved]} break
  incr port_moves [llength $moved]
  foreach line $moved { puts "Late port register: pass $pass, leaf buffer $line" }
  estimate_parasitics -placement
}
set late [late_port_registers $port_registers $port_margin]
set line [format "Late port registers: %d leaf buffers moved up the tree, %d still later than the window less %s ps" \
  $port_moves [dict size $late] $port_margin]
puts $line
set report [open $reports/4_cts_clock.rpt a]
puts $report $line
dict for {name entry} $late {
  lassign $entry clock corner offset iterm
  puts $report [format "  %s %s %s %+.1f ps from the mean" $name $clock $corner $offset]
}
close $report

# Port registers on both sides of the mean after the move
set report [open $reports/4_cts_clock.rpt a]
dict for {clock corners} [register_arrivals_now] {
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
  dict for {corner entries} $corners {
    set total 0.0
    dict for {name entry} $entries { set total [expr {$total + [lindex $entry 0]}] }
    set mean [expr {$total / [dict size $entries]}]
    set worst 0.0
    set outside 0
    dict for {name entry} $entries {
      if {![dict exists $port_registers $name]} continue
      set offset [sta::time_sta_ui [expr {[lindex $entry 0] - $mean}]]
      if {abs($offset) > abs($worst)} { set worst $offset }
      if {abs($offset) > $window} { incr outside }
    }
    set line [format "%-9s %-3s port registers after the move, worst %+6.1f ps from the mean, %d beyond %.1f ps" \
      $clock $corner $worst $outside $window]
    puts $line
    puts $report $line
  }
}
close $report

foreach corner {SS FF} {
  report_clock_skew -setup -scenes $corner >> $reports/4_cts_clock.rpt
  report_clock_skew -hold  -scenes $corner >> $reports/4_cts_clock.rpt
}

# =============================================================================
# Timing repair
# =============================================================================

report_corner SS tree
report_corner FF tree

# Setup repair is bounded to the worst endpoints and skips the last-gasp
# phase, which ran for over ten minutes without converging in run g1
repair_timing -setup \
  -setup_margin 0 \
  -repair_tns   $::env(SETUP_REPAIR_TNS) \
  -max_passes   $::env(SETUP_REPAIR_PASSES) \
  -skip_last_gasp
report_corner SS setup
report_corner FF setup

# The hold margin covers the step from estimated to extracted parasitics
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "Hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_corner SS hold
report_corner FF hold

set logic 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr logic
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "SLVT share after repair: %d of %d logic cells, %.2f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]

# =============================================================================
# Detailed placement
# =============================================================================

detailed_placement
check_placement -verbose
check_constrained $reports/4_cts_check_setup.rpt

estimate_parasitics -placement
report_corner SS placed
report_corner FF placed
report_design_area

set report $reports/4_cts_timing.rpt
file delete $report
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
}

write_db $::env(LAYOUT_BUILD)/4_cts.odb
