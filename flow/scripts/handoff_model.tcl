# =============================================================================
# handoff_model.tcl : Liberty timing model of the routed slice, one corner
# =============================================================================

source $::env(FLOW_SCRIPTS)/handoff_setup.tcl

# One corner a session: with several loaded, the fast model took the slow
# clock-to-output delays, which hides hold misses at the top
set corner $::env(HANDOFF_CORNER)
read_corner_libraries $corner
read_db $::env(HANDOFF_SOURCE).odb
read_spef $::env(HANDOFF_SOURCE).spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
set model $::env(HANDOFF)/cuero_lzd_$corner.lib
write_timing_model -library_name cuero_lzd_$corner $model

# -----------------------------------------------------------------------------
# Arcs through the SRAMs
# -----------------------------------------------------------------------------

# The SRAM views are typical at every corner. Ports whose worst path reaches
# or leaves an SRAM carry an estimate in the model, and the model says so.
set srams [get_cells -filter "ref_name =~ fakeram*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set into [find_timing_paths -from [all_inputs -no_clocks] -to $sram_inputs -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1]
set out_of [find_timing_paths -from $srams -to [all_outputs] -path_delay max \
              -group_path_count 100000 -endpoint_path_count 1]
set estimate "standard cells at $corner, SRAM macros at their typical-only view with a 10% derate:\
 [llength $into] SRAM input pins timed from ports and [llength $out_of] ports timed from SRAMs carry estimates"

set channel [open $model]
set text [read $channel]
close $channel
if {[regsub {comment\s*: "";} $text "comment : \"$estimate\";" text] != 1} {
  error "no empty library comment in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "model $corner: $estimate"
