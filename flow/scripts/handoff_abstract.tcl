# =============================================================================
# handoff_abstract.tcl : abstract LEF of the routed slice
# =============================================================================

read_db $::env(HANDOFF_SOURCE).odb

# Occupied layers are drawn as whole obstructions, pins are kept
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/cuero_lzd.lef
