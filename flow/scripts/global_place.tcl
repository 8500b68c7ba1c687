# =============================================================================
# global_place.tcl : timing-driven global placement, spare cells and scan stitching
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_timing_views
read_db $::env(LAYOUT_BUILD)/2_3_pdn.odb
read_sdc $::env(LAYOUT_SDC)
set_layout_parasitics
apply_dont_use

# -----------------------------------------------------------------------------
# Fanout trees on a first placement
# -----------------------------------------------------------------------------

# A quick initial placement gives the fanout trees their locations. The scan
# enable, with a load on every scan flop, gets its tree here, so the placer
# times it as buffered. The tree is kept out of the placer's own repair and
# rebuilt on the final locations in the next stage.
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

foreach net [high_fanout_nets $::env(FANOUT_LIMIT)] {
  set buffers [build_fanout_tree $net $::env(FANOUT_LEAF_LOADS) $::env(FANOUT_BRANCH_LOADS)]
  puts "Fanout tree: $net, [llength $buffers] buffers"
  set_dont_touch $buffers
  set_dont_touch [get_nets -of_objects $buffers]
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Routability mode is left off: its cell inflation did not lower the estimated
# congestion, which sits at the macro pin edges, and it tripled the run time.
# Each timing-driven round repairs and rebuffers the whole netlist, which takes
# most of the stage. One round at 30% overflow saved a fifth of the stage's time
# but lost 50 ps of setup slack at SS, so the two rounds stay. CI, which judges
# the constraints, supplies, macros and legality of the placement and not its
# slack, places without them (GPL_TIMING_DRIVEN=0).
set timing_options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  set timing_options [list -timing_driven -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW)]
}
global_placement {*}$timing_options \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  1 \
  -pad_right 1

# -----------------------------------------------------------------------------
# Spare cells and scan chains
# -----------------------------------------------------------------------------

# Spare groups and the revision field's tie cells go on legal sites of the
# placed design, FIRM, so that detailed placement legalizes the design round
# them. The chains are then stitched in placement order, spare flops included.
write_db $::env(LAYOUT_BUILD)/3_1_gpl_unspared.odb
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(SCAN_STITCH_TCL)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# With the chains stitched every register and port must be timed
check_constrained $::env(LAYOUT_BUILD)/reports/3_1_check_setup.rpt

write_db $::env(LAYOUT_BUILD)/3_1_gpl.odb
