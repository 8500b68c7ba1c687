# =============================================================================
# handoff_model.tcl : Liberty timing model of the routed slice, one corner
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl

# One corner a session: with both loaded, the fast model took the slow
# clock-to-output delays, which hides hold misses at the top
set corner  $::env(HANDOFF_CORNER)
set library $::platform_dir/lib/NLDM
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $library/asap7sc7p5t_[format $group $vt $corner].lib.gz
  }
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $library/$macro.lib
}

read_db $::env(LAYOUT_BUILD)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_BUILD)/6_final.spef

# The model carries the tree's insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cuero_lzd_$corner $::env(HANDOFF)/cuero_lzd_$corner.lib
