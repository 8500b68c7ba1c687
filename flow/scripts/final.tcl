# =============================================================================
# final.tcl : final database, netlist, DEF, SPEF and timing
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl
load_stage 6_1_fill.odb
check_constrained $reports/6_final_check_setup.rpt
set_top_layer_rc

set final $::env(LAYOUT_BUILD)/6_final

# =============================================================================
# Views
# =============================================================================

# Every cell that repair and the tree added is tied to the supplies
global_connect
write_db  $final.odb
write_def $final.def

# The netlist holds every logic cell, scan flops and clock gates included, but
# no filler or tap cell, which has no function
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# =============================================================================
# Extracted timing
# =============================================================================

extract_to $final.spef
write_sdc -no_timestamp $final.sdc
report_corner SS final
report_corner FF final
report_size final
write_timing_report $reports/6_final_timing.rpt

foreach corner {SS FF} {
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
}

report_power -scene SS > $reports/6_final_power.rpt
puts [exec grep -m1 {^Total} $reports/6_final_power.rpt]
