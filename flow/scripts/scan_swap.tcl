# ==============================================================================
# scan_swap.tcl : replace every plain flop by its scan twin
# ==============================================================================

# Sourced once the netlist is linked, before placement. DFFHQNxN becomes SDFHxN of the same drive and threshold
# voltage, with SE on scan_en; scan_stitch.tcl connects SI after global placement. The synchronizers' flops
# (DFFASRHQNx1, the only flops with an asynchronous clear) stay off scan, since no scan flop has a clear.
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: no port scan_en"
}
set scan_enable [$scan_enable_port getNet]

# ==============================================================================
# Flops
# ==============================================================================

set plain_flops        {}
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend plain_flops $inst
  } elseif {[regexp {^DFFASRHQNx1_} $master]} {
    lappend synchronizer_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "scan_swap: [$inst getName] is a $master, which has no scan twin"
  }
}

# The synchronizer wrappers name their register stage, so any other asynchronous flop is a design error
foreach inst $synchronizer_flops {
  if {![string match {*stage\[[01]\]*} [string map {\\ ""} [$inst getName]]]} {
    error "scan_swap: [$inst getName] has an asynchronous clear but is no synchronizer stage"
  }
}

# ==============================================================================
# Swap
# ==============================================================================

foreach inst $plain_flops {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  dict set nets SE $scan_enable
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setOrigin {*}$origin
    $scan_flop setPlacementStatus $status
  }
}

puts "scan_swap: [llength $plain_flops] flops to SDFH, [llength $synchronizer_flops] synchronizer flops kept"
