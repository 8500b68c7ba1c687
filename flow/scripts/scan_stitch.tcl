# ==============================================================================
# scan_stitch.tcl : scan chains by clock domain and placement
# ==============================================================================

# Sourced after global placement, on the scan flops that scan_swap.tcl made. Chains 0 to 7 share core_clk's
# flops in equal lengths, chain 8 takes fab_clk's and chain 9 ring_clk's, so no chain crosses a clock.
# SDFH has only QN, so the data inverts at every stage. The synchronizers are on no chain.

set block [ord::get_db_block]

set chain_clocks {core_clk {0 1 2 3 4 5 6 7} fab_clk {8} ring_clk {9}}

# ==============================================================================
# Clock domain of each scan flop
# ==============================================================================

# Walk from a clock pin back to its port through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
  set inversions 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan_stitch: [[$iterm getInst] getName] has no clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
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
      error "scan_stitch: clock of [[$iterm getInst] getName] passes $master"
    }
  }
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_clock_root [$inst findITerm CLK]] clock inversions
  if {![dict exists $chain_clocks $clock] || $inversions % 2} {
    error "scan_stitch: [$inst getName] is clocked by [expr {$inversions % 2 ? "inverted " : ""}]$clock"
  }
  dict lappend flops_by_clock $clock $inst
}

# ==============================================================================
# Order by location
# ==============================================================================

# A serpentine through horizontal bands of the domain's bounding box. For N flops over an area A, the band
# height sqrt(3 A / N) balances the length along the bands against the zigzag within them.
proc scan_serpentine {flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band   [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $points])))}]

  set bands [dict create]
  foreach point $points {
    dict lappend bands [expr {([lindex $point 1] - $bottom) / $band}] $point
  }
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 0 [dict get $bands $index]] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# Split a domain's order into equal runs, one a chain
proc scan_split {order count} {
  set total [llength $order]
  set runs  {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend runs [lrange $order $first $last]
  }
  return $runs
}

# A chain starts and ends on a functional register. Its first and last stages are port registers (scan_in,
# scan_out), which sign-off holds within 5% of the period of the clock's mean arrival, and a spare flop of a
# group at the die's edge is a far leaf of the tree: in run n3 spare_g70_flop0, first of chain 0 in the
# south-west corner, came 76.4 ps after the mean at SS. The nearest functional register of the run takes
# the end's place and the spares follow it.
proc scan_functional_ends {run} {
  set spare {string match spare_* [$inst getName]}
  set first -1
  set index 0
  foreach inst $run {
    if {![eval $spare]} { set first $index; break }
    incr index
  }
  if {$first < 0} {
    error "scan_stitch: a chain of spare flops alone"
  }
  if {$first > 0} {
    set run [concat [list [lindex $run $first]] [lrange $run 0 [expr {$first - 1}]] [lrange $run [expr {$first + 1}] end]]
  }
  set last [expr {[llength $run] - 1}]
  while {$last > 0} {
    set inst [lindex $run $last]
    if {![eval $spare]} break
    incr last -1
  }
  if {$last == 0} {
    error "scan_stitch: a chain with one functional register"
  }
  if {$last < [llength $run] - 1} {
    set run [concat [lrange $run 0 [expr {$last - 1}]] [lrange $run [expr {$last + 1}] end] [list [lindex $run $last]]]
  }
  return $run
}

# ==============================================================================
# Stitch
# ==============================================================================

# The RTL ties every scan_out low, and synthesis buffers the tie to each port. The port leaves that net for
# the last stage's output, and the buffers and tie cell then left driving nothing go with their nets.
proc scan_connect_output {block port_name net} {
  set port [$block findBTerm $port_name]
  set old  [$port getNet]
  $port disconnect
  $port connect $net

  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set driver "NULL"
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
}

set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE)
                      : [file join $::env(RESULTS_DIR) scan_chains.tsv]}]
set report [open $chain_file w]
puts $report "# scan_chains.tsv : generated by flow/scripts/scan_stitch.tcl"
puts $report "# Stage 0 takes scan_in; each stage's QN drives the next SI, and the last QN drives scan_out."
puts $report "chain\tstage\tclock\tinstance"

dict for {clock chains} $chain_clocks {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set runs [scan_split [scan_serpentine [dict get $flops_by_clock $clock]] [llength $chains]]
  foreach chain $chains run $runs {
    set run [scan_functional_ends $run]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set stage 0
    foreach inst $run {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_stage_${chain}_$stage"]
        [$inst findITerm QN] connect $previous
      }
      puts $report "$chain\t$stage\t$clock\t[string map {\\ ""} [$inst getName]]"
      incr stage
    }
    scan_connect_output $block "scan_out\[$chain\]" $previous
    puts "scan_stitch: chain $chain on $clock, [llength $run] flops"
  }
}
close $report
