# =============================================================================
# handoff_abstract.tcl : abstract LEF and resolved constraints for integration
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_timing_views
read_db $::env(LAYOUT_BUILD)/6_final.odb

# Occupied layers are drawn as whole obstructions, pins are kept
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/cuero_lzd.lef

# The functional constraints with every budget resolved on the routed tree,
# so that the top needs no script of this project to read them
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_BUILD)/6_final.spef
write_sdc -no_timestamp $::env(HANDOFF)/cuero_lzd.sdc
