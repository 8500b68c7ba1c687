# =============================================================================
# layout_setup.tcl : kit views, corners and wire models for layout
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# The kit's FF and SS views of a few cells disagree on arcs from output pins,
# which the timer reports once a cell and ignores
suppress_message STA 1111
suppress_message STA 1212

# The SRAM views are typical only, so the same file serves both corners and the
# second read of each is reported as a duplicate
suppress_message STA 1140

set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram_256x128}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

# Needed before the netlist is read; later stages carry them in the database
proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

proc read_timing_views {} {
  define_corners SS FF
  set library_dir $::platform_dir/lib/NLDM
  foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
      }
      read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner $library_dir/$macro.lib
    }
  }
}

# -----------------------------------------------------------------------------
# Wire models
# -----------------------------------------------------------------------------

# Needs a linked design
proc set_layout_parasitics {} {
  source $::platform_dir/setRC.tcl

  # The kit estimates clock wires at 51 ohm/um, but the tree is routed on M5 and above
  set_wire_rc -clock -layer M5

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# -----------------------------------------------------------------------------
# Cells kept out of repair
# -----------------------------------------------------------------------------

proc apply_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# Port budgets count from the register at the mean clock arrival, which the SDC
# picks on the parasitics in place when it is read. Read on the wires of an
# earlier step, the flow's reference sat 36 ps from sign-off's at SS (run f4),
# so each stage reads the SDC again once it has its own parasitics. A second
# read replaces each port delay.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Constraint coverage
# -----------------------------------------------------------------------------

# Fails the stage on any untimed endpoint or unclocked register
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  if {[file size $report] > 0} {
    puts [read [open $report]]
    error "the constraints leave endpoints or registers untimed, see $report"
  }
}

# -----------------------------------------------------------------------------
# Fanout trees
# -----------------------------------------------------------------------------

# Signal nets with more loads than the limit. Nets into clock pins are left to
# the clock tree.
proc high_fanout_nets {limit} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $limit} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Halves a list of {pin x y} at the median of its longer side until no part
# holds more than size pins
proc split_by_location {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_location [lrange $sorted $half end] $size]]
}

# Repair buffers a large net along its Steiner tree, which on the scan enable
# gave a chain of 80 buffers. Here the loads are grouped by location instead: a
# leaf buffer at the centre of each group of at most leaf_loads pins, then
# levels of branch buffers over at most branch_loads buffers each, until the
# driver has no more than branch_loads. Returns the new buffers.
proc build_fanout_tree {net_name leaf_loads branch_loads} {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set net   [get_nets $net_name]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  set buffers {}
  set cell    BUFx4f_ASAP7_75t_L
  set size    $leaf_loads
  while {[llength $loads] > $branch_loads} {
    set inputs {}
    foreach group [split_by_location $loads $size] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins [lmap load $group {lindex $load 0}] \
                    -location [list $x $y] -buffer_name fanout_tree -net_name fanout_net]
      lappend buffers $buffer
      lappend inputs  [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
    }
    set loads $inputs
    set cell  BUFx6f_ASAP7_75t_L
    set size  $branch_loads
  }
  return $buffers
}
