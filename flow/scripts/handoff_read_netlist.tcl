# =============================================================================
# handoff_read_netlist.tcl : netlist, SPEF and SDC read back by OpenSTA
# =============================================================================

source $::env(FLOW_SCRIPTS)/handoff_setup.tcl
set corner  $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
read_corner_libraries $corner

# A cell that no library gives stops the link instead of becoming a black box
read_verilog $netlist
link_design -no_black_boxes cuero_lzd
set check_sdc [info exists ::env(HANDOFF_MODE)]
if {!$check_sdc} {
  record [format "netlist   %-20s %d instances, %d nets, linked at %s, read OK" \
            [file tail $netlist] [llength [get_cells *]] [llength [get_nets *]] $corner]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Every driver on a net with a load must be annotated. The clock tree's dummy
# loads drive no net, and the metal revision field's unused tie cells drive a
# net with no load and no wire, which the extraction leaves out; the timer
# lists both, and they are counted apart. A constraints session only reads the
# parasitics to time on.
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
  read_spef $spef
}
if {[info exists ::env(HANDOFF_SPEF)] && !$check_sdc} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "report_parasitic_annotation gave no counts:\n$report"
  }
  if {$partial} {
    error "[file tail $spef] leaves $partial drivers partly annotated"
  }
  set listed  [regexp -all -inline -line {^ (\S+)$} $report]
  set no_net  0
  set no_load {}
  set missing {}
  foreach {line name} $listed {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] eq "NULL"} {
      incr no_net
    } elseif {$pin ne "" && [llength [get_pins -quiet -of_objects [$pin net]]] == 1 &&
              [llength [get_ports -quiet -of_objects [$pin net]]] == 0} {
      lappend no_load $name
    } else {
      lappend missing $name
    }
  }
  if {$no_net + [llength $no_load] + [llength $missing] != $unannotated} {
    error "report_parasitic_annotation counted $unannotated unannotated drivers but listed [expr {[llength $listed] / 2}]"
  }
  if {[llength $missing]} {
    error "[file tail $spef] leaves [llength $missing] driven nets unannotated: [lrange $missing 0 9]"
  }
  record [format "spef      %-20s every driven net with a load annotated at %s, none partly;\
 %d cell outputs without a net, %d driving no load (%s), read OK" [file tail $spef] $corner $no_net \
            [llength $no_load] [join $no_load { }]]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The mode's SDC must time the netlist: its clocks exist and both checks
# find paths
if {$check_sdc} {
  set sdc $::env(HANDOFF)/cuero_lzd_$::env(HANDOFF_MODE).sdc
  read_sdc $sdc
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {core_clk fab_clk ring_clk}} {
    error "[file tail $sdc] defines the clocks {$clocks}, not core_clk, fab_clk and ring_clk"
  }
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  if {$setup_slack > 1e30 || $hold_slack > 1e30} {
    error "[file tail $sdc] times no path in the netlist"
  }
  record [format "sdc       %-20s clocks %s, worst setup %.1f ps and hold %.1f ps at %s, read OK" \
            [file tail $sdc] [join $clocks ,] $setup_slack $hold_slack $corner]
}

write_record $::env(HANDOFF_RECORD)
