# =============================================================================
# routing_capacity.tcl : global-routing capacity by layer and region
# =============================================================================

# The lower layers are kept back for pin access and the detailed router's
# detours. M6 is the only horizontal signal layer over the SRAM wings, where
# the fabric bus and the bank data cross, so it keeps nearly all its tracks.
#
# The pin channel between the command and literal buffers holds both pin
# edges, and the literal buffer's 256 read-data pins sit on every M4 track of
# the lowest 12 um of its edge. The global routes of run f3 filled the
# channel's vertical layers to about 90% of their tracks there, and the
# detailed router stopped at that corner. The channel keeps back a further
# share of M3, M5 and M7 from 10 um below the buffers to the core's top, so
# that read data leaves over the literal buffer on M5 to M7, which the SRAM
# does not block.
proc set_routing_capacity {} {
  foreach layer {M2 M3 M4 M5 M6 M7} adjustment $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_(command|literal)_buffer} [$inst getName] -> which]} {
      dict set found $which [$inst getBBox]
    }
  }
  if {[dict size $found] != 2} {
    error "routing_capacity: expected the command and literal buffers, found [dict keys $found]"
  }
  set command [dict get $found command]
  set literal [dict get $found literal]
  if {[$command xMax] >= [$literal xMin]} {
    error "routing_capacity: the command buffer does not stand west of the literal buffer"
  }

  # The region leaves out the routing cells that a buffer's edge crosses: the
  # SRAM leaves them no M3 capacity, and the router's reduction of a zero
  # capacity wraps round to its largest value (GRT-0114). A wider inset
  # leaves unreduced cells along both edges, which draw the traffic instead.
  set core    [$block getCoreArea]
  set inset   0.3
  set channel [list \
    [expr {[$command xMax] / double($dbu) + $inset}] \
    [expr {(min([$command yMin], [$literal yMin]) / double($dbu)) - 10.0}] \
    [expr {[$literal xMin] / double($dbu) - $inset}] \
    [expr {[$core yMax] / double($dbu) - $inset}]]
  foreach layer {M3 M5 M7} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment $::env(CHANNEL_ADJUSTMENT)
  }
  puts [format "Routing capacity: pin channel %.2f %.2f %.2f %.2f um keeps back %.0f%% more of M3, M5 and M7" \
    {*}$channel [expr {100.0 * $::env(CHANNEL_ADJUSTMENT)}]]
}
