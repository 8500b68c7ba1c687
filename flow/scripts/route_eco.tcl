# =============================================================================
# route_eco.tcl : repair on extracted parasitics, rerouted
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl
load_stage 5_3_route.odb
check_constrained $reports/5_4_eco_check_setup.rpt

set block [ord::get_db_block]
extract_to $::env(LAYOUT_BUILD)/5_4_eco_routed.spef
report_corner SS routed
report_corner FF routed
report_size routed

# -----------------------------------------------------------------------------
# State before the repair
# -----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# =============================================================================
# Repair
# =============================================================================

# The routes of untouched nets stay as they are, so the incremental router
# follows every edit from here on, with the capacities of global routing
source $::env(FLOW_SCRIPTS)/routing_capacity.tcl
set_routing_capacity
global_route -start_incremental

# New nets carry no parasitics until the next extraction, so slew and
# capacitance keep a small margin
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup \
  -setup_margin 0 \
  -repair_tns   $::env(GRT_SETUP_REPAIR_TNS) \
  -max_passes   $::env(GRT_SETUP_REPAIR_PASSES) \
  -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_corner SS repaired
report_corner FF repaired

# -----------------------------------------------------------------------------
# Legalization of the changed cells
# -----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move and their neighbours keep their wires
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [dict size $changed] new or resized cells"

# -----------------------------------------------------------------------------
# Rerouting
# -----------------------------------------------------------------------------

# A net keeps its wires only if its pins are the same and none of them moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets removed"
end_incremental_route eco $reports/5_4_eco_congestion.rpt

detailed_route \
  -droute_end_iter      $::env(DETAILED_ROUTE_ITERATIONS) \
  -output_drc           $reports/5_4_eco_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose              1

write_db $::env(LAYOUT_BUILD)/5_4_eco.odb

set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations"
report_size eco

if {![design_is_routed]} {
  file rename -force $::env(LAYOUT_BUILD)/5_4_eco.odb $::env(LAYOUT_BUILD)/5_4_eco_open.odb
  error "nets are left unrouted, see 5_4_eco_open.odb"
}

# =============================================================================
# Extracted timing
# =============================================================================

extract_to $::env(LAYOUT_BUILD)/5_4_eco.spef
report_corner SS extracted
report_corner FF extracted
write_timing_report $reports/5_4_eco_timing.rpt
