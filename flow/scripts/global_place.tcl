# =============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_timing_views
read_db $::env(LAYOUT_BUILD)/2_3_pdn.odb
read_sdc $::env(LAYOUT_SDC)
set_layout_parasitics
apply_dont_use

# -----------------------------------------------------------------------------
# Scan chains on a first placement
# -----------------------------------------------------------------------------

# The chains are stitched in placement order, so a quick initial placement
# gives the flops their neighbours before the chains pull on them
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
source $::env(SCAN_STITCH_TCL)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Routability mode is left off: its cell inflation did not lower the estimated
# congestion, which sits at the macro pin edges, and it tripled the run time
global_placement \
  -timing_driven \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  1 \
  -pad_right 1

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# With the chains stitched every register and port must be timed
check_constrained $::env(LAYOUT_BUILD)/reports/3_1_check_setup.rpt

write_db $::env(LAYOUT_BUILD)/3_1_gpl.odb
