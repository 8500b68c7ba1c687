# =============================================================================
# metal_check.tcl : final metal ECO database against its start
# =============================================================================

source [file join [file dirname [info script]] .. eco_setup.tcl]
source [file join [file dirname [info script]] changes.tcl]

read_db $::env(METAL_FINAL)
set block [ord::get_db_block]

set start [odb::dbDatabase_create]
odb::read_db $start $::env(METAL_START)
set start_block [[$start getChip] getBlock]

# Cells, pins and outline
set cell_changes [metal::cell_differences [metal::cell_snapshot $start_block] [metal::cell_snapshot $block]]
foreach line [lrange $cell_changes 0 19] {
  puts "  $line"
}
set frozen {}
foreach {what proc_name} {pins pin_shapes outline outline} {
  if {[$proc_name $start_block] ne [$proc_name $block]} {
    lappend frozen $what
  }
}

# Nets whose pins differ
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {metal::pin_name $iterm}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set was [net_pins $start_block]
set now [net_pins $block]
set changed {}
foreach name [lsort -unique [concat [dict keys $was] [dict keys $now]]] {
  if {![dict exists $was $name]} {
    lappend changed "$name new: [dict get $now $name]"
  } elseif {![dict exists $now $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $was $name] ne [dict get $now $name]} {
    lappend changed "$name: [dict get $now $name]"
  }
}
puts "Nets   final   : [llength $changed] nets with other pins than in the start"
foreach line $changed {
  puts "  $line"
}

set count [llength [$block getInsts]]
odb::dbDatabase_destroy $start
if {[llength $cell_changes] > 0 || [llength $frozen] > 0} {
  error "[llength $cell_changes] instances differ from the start[expr {$frozen eq {} ? "" : ", and the [join $frozen { and }] differ"}]"
}
puts "Cells  final   : $count instances, pins and outline as in the start"
