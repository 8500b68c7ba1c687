# =============================================================================
# tapcell.tcl : row cuts at the macro halos, end caps and taps
# =============================================================================

# Sign-off wants every cell within 30 um of a tap, and taps 20 um apart in the
# checkerboard leave margin at row ends. The kit's tap also serves as end cap,
# so even a short row beside a macro is tied at both ends.
set tap_master TAPCELL_ASAP7_75t_L

tapcell \
  -distance       20 \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr tap_count
  }
}
puts "Taps: $tap_count in [llength [$block getRows]] rows"
