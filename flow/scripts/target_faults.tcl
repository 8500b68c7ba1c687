# =============================================================================
# target_faults.tcl : faulty database copies for the target checks
# =============================================================================

set fault  $::env(FAULT)
set source $::env(SOURCE_DB)
set target $::env(TARGET_DB)
read_db $source
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

switch $fault {
  turned {
    # bank 0 turned by 180 degrees in place: its pins still face east
    set inst [$block findInst {u_datapath.u_history.gen_bank\[0\].u_bank.u_macro}]
    set box [$inst getBBox]
    set x [$box xMin]; set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "bank 0 now [$inst getOrient] at [$inst getBBox]"
  }
  pin_moved {
    # lit_tdata[0] moved from the north edge to the south edge
    set bterm [$block findBTerm {lit_tdata[0]}]
    set bpin  [lindex [$bterm getBPins] 0]
    set shape [lindex [$bpin getBoxes] 0]
    set layer [$shape getTechLayer]
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    set x0 [$shape xMin]
    set die [$block getDieArea]
    odb::dbBox_destroy $shape
    odb::dbBox_create $bpin $layer $x0 [$die yMin] [expr {$x0 + $width}] [expr {[$die yMin] + $height}]
    puts "lit_tdata\[0\] now at [[lindex [$bpin getBoxes] 0] yMin] dbu"
  }
  slvt {
    # RVT logic cells swapped to their SLVT twins until the share passes 32%
    set swapped 0
    foreach inst [$block getInsts] {
      if {$swapped >= 21500} break
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    puts "swapped $swapped cells to SLVT"
  }
  fabric_dup {
    # fabric register of fab_in_data[5] duplicated on the same data and clock
    set original [$block findInst {u_fabric_stage.out_data\[5\]$_SDFF_PN0_}]
    set copy [odb::dbInst_create $block [$original getMaster] fabric_duplicate]
    foreach pin {D CLK SE SI} {
      [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block fabric_duplicate_q]
    [$copy findITerm QN] connect $net
    set box [$original getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    puts "added [$copy getName] beside [$original getName]"
  }
  macro_moved {
    # bank 5 moved one row north, keeping its orientation, as an ECO's
    # legalization might move a macro that it should hold
    set inst [$block findInst {u_datapath.u_history.gen_bank\[5\].u_bank.u_macro}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $row_height}]
    $inst setPlacementStatus FIRM
    puts "bank 5 now at [$inst getLocation]"
  }
  utilization {
    # the floorplan database with a twentieth macro, a spare history bank
    set master [$db findMaster fakeram_256x128]
    odb::dbInst_create $block $master spare_bank
    puts "added spare_bank"
  }
  aspect {
    # the die 40 um taller
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 40 * $dbu}]]
    puts "die now [[$block getDieArea] dx] x [[$block getDieArea] dy] dbu"
  }
}
write_db $target
