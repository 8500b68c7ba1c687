# =============================================================================
# fill.tcl : filler cells in every free site of the rows
# =============================================================================

source $::env(FLOW_SCRIPTS)/route_setup.tcl
read_db $::env(LAYOUT_BUILD)/$::env(FILL_SOURCE).odb

# Plain fillers only: decap cells placed after routing carry M1 shapes that can
# break spacing to the finished wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_size filled
write_db $::env(LAYOUT_BUILD)/6_1_fill.odb
