# ==============================================================================
# synth_timing.tcl : worst paths of the synthesized netlist, SS and FF
# ==============================================================================

# The netlist is timed without wires, after a repair of slew and capacitance that undoes ABC's undersized
# drivers, so the figures rank RTL paths and are no estimate of the layout's slack.

set platform   $::env(FLOW_HOME)/platforms/asap7
set netlist    [expr {[info exists ::env(CUERO_NETLIST)] ? $::env(CUERO_NETLIST) : "build/cuero_lzd/1_synth.v"}]
set sdc        [expr {[info exists ::env(CUERO_SDC)] ? $::env(CUERO_SDC) : "constraints/cuero_lzd.sdc"}]
set vt_tags    {L R SL}
set vt_names   {LVT RVT SLVT}
set macros     {fakeram7_64x256 fakeram_256x64 fakeram_256x128}

# ==============================================================================
# Libraries
# ==============================================================================

# Arcs that the FF view of a few RVT cells lacks, and the macros read twice
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

define_corners slow fast

foreach vt $vt_names {
  foreach {corner tag} {slow SS fast FF} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
}

# The macros have a typical view only, read for both corners
foreach macro $macros {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
  read_liberty -corner fast $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ==============================================================================
# Design
# ==============================================================================

read_verilog $netlist
link_design cuero_lzd
read_sdc $sdc

# ==============================================================================
# Cell counts
# ==============================================================================

set instances 0
set flops     0
array set by_vt {L 0 R 0 SL 0 macro 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  incr instances
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    incr by_vt($tag)
  } else {
    incr by_vt(macro)
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
}
puts "cells: instances $instances, flops $flops, macros $by_vt(macro)"
foreach tag $vt_tags name $vt_names {
  puts [format "cells: %-4s %6d  %5.1f%% of instances" $name $by_vt($tag) [expr {100.0 * $by_vt($tag) / $instances}]]
}

# ==============================================================================
# Timing
# ==============================================================================

if {[info exists ::env(CUERO_DONT_USE_CELLS)]} {
  set_dont_use $::env(CUERO_DONT_USE_CELLS)
}
repair_design

report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min

# Worst path of each path group
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout}

# Worst setup endpoints, grouped by start and end register with bit indices folded
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [[[$path path] start_path] pin]]
  set end   [get_full_name [$path pin]]
  set key   [regsub -all {\[[0-9]+\]} [regsub -all {\$_[A-Z0-9_]+_/} "$start -> $end" /] {[*]}]
  if {[dict exists $groups $key]} {
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
  } else {
    dict set groups $key [dict create slack [expr {[$path slack] * 1e12}] count 1]
  }
}
puts "worst setup endpoints at SS: slack ps, endpoints, start -> end"
set shown 0
dict for {key group} $groups {
  puts [format "%8.1f %6d  %s" [dict get $group slack] [dict get $group count] $key]
  if {[incr shown] == 40} {
    break
  }
}

report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
