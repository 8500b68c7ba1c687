# =============================================================================
# floorplan.tcl : outline held or from utilization, rows and tracks
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_physical_views

# The floorplan needs no timing, so the Liberty views are read from placement on
suppress_message ORD 2011

read_verilog $::env(LAYOUT_NETLIST)
link_design cuero_lzd

# Scan flops go in before the core is sized, so the starting utilization counts them
source $::env(SCAN_SWAP_TCL)

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is aspect times as wide as it is high, and the core sits a margin
# inside it, so (aspect h - 2 margin)(h - 2 margin) = core area for die height h
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set a          $aspect
set b          [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c          [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Core width in whole sites, core height in whole rows
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

if {[info exists ::env(DIE_SIZE)] && [llength $::env(DIE_SIZE)] == 2} {
  # A released outline is held: the core is the die less the margin, and must be whole sites and rows
  lassign $::env(DIE_SIZE) die_width die_height
  set core_width  [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  set sites [expr {$core_width / $site_width}]
  set rows  [expr {$core_height / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error [format "floorplan: DIE_SIZE %s less the margin is %.4f sites by %.4f rows, not whole" \
      $::env(DIE_SIZE) $sites $rows]
  }
  puts [format "Floorplan: outline held at %.3f x %.3f um; utilization %s%% would give %.0f um2 of core" \
    $die_width $die_height $::env(CORE_UTILIZATION) $core_target]
} else {
  set core_height [expr {$row_height * round(($die_height - 2.0 * $margin) / $row_height)}]
  set core_width  [expr {$site_width * round($core_target / $core_height / $site_width)}]
  set die_width   [expr {$core_width + 2.0 * $margin}]
  set die_height  [expr {$core_height + 2.0 * $margin}]
}

initialize_floorplan \
  -site      [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Floorplan: utilization %.2f%%, die aspect %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$die_width / $die_height}]]

write_db $::env(LAYOUT_BUILD)/2_1_floorplan.odb
