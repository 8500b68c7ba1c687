# =============================================================================
# handoff_read_abstract.tcl : abstract and timing models read back by OpenROAD
# =============================================================================

source $::env(FLOW_SCRIPTS)/handoff_setup.tcl
set corners $::env(HANDOFF_CORNERS)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF)/cuero_lzd.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF)/cuero_lzd_$corner.lib
}
read_verilog $::env(HANDOFF_TOP)
link_design handoff_top

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set master [[ord::get_db] findMaster cuero_lzd]
if {$master eq "NULL" || ![$master isBlock]} {
  error "cuero_lzd.lef gives no BLOCK macro cuero_lzd"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set layout_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
set signal_pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
record [format "abstract  cuero_lzd.lef       BLOCK %.3f x %.3f um, %d signal pins and %d supply pins, read OK" \
          $width $height $signal_pins [expr {[llength $layout_pins] - $signal_pins}]]

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# Each model must name exactly the abstract's pins, bus bits one by one
foreach corner $corners {
  set cell [get_lib_cells -quiet cuero_lzd_$corner/cuero_lzd]
  if {$cell eq ""} {
    error "cuero_lzd_$corner.lib gives no cell cuero_lzd in library cuero_lzd_$corner"
  }
  set buses {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      lappend buses [get_name $port]
    }
  }
  $ports finish
  set model_pins [lsort [lmap pin [get_lib_pins cuero_lzd_$corner/cuero_lzd/*] {
    set name [get_name $pin]
    expr {$name in $buses ? [continue] : $name}
  }]]
  if {$model_pins ne $layout_pins} {
    set missing [lmap name $layout_pins {expr {$name in $model_pins ? [continue] : $name}}]
    set extra   [lmap name $model_pins {expr {$name in $layout_pins ? [continue] : $name}}]
    error "cuero_lzd_$corner.lib and cuero_lzd.lef differ in pins: model lacks {[lrange $missing 0 9]},\
           abstract lacks {[lrange $extra 0 9]}"
  }
}

# A clock-to-output arc and a setup arc through the slice, timed at each corner
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay  0 -clock core_clk [get_ports lit_tvalid]
set_output_delay 0 -clock core_clk [get_ports out_tvalid]

# A path end lasts only until the next search, so each is read at once
set arrivals {}
foreach corner $corners {
  set output [find_timing_paths -to [get_ports out_tvalid] -path_delay max -scenes $corner]
  if {[llength $output] != 1} {
    error "cuero_lzd_$corner.lib times no path from core_clk to out_tvalid"
  }
  set arrival [sta::time_sta_ui [$output data_arrival_time]]
  set input [find_timing_paths -from [get_ports lit_tvalid] -path_delay max -scenes $corner]
  if {[llength $input] != 1} {
    error "cuero_lzd_$corner.lib times no path from lit_tvalid to core_clk"
  }
  set required [sta::time_sta_ui [$input data_required_time]]
  lappend arrivals $arrival
  record [format "model     cuero_lzd_%s.lib    %d pins as in the abstract, out_tvalid %.1f ps after core_clk,\
 lit_tvalid required %.1f ps after it, read OK" $corner [llength $model_pins] $arrival $required]
}

# The corners must come out in their order, or a model was written with
# another corner's delays
if {$arrivals ne [lsort -real -decreasing $arrivals] || [llength [lsort -unique -real $arrivals]] != [llength $arrivals]} {
  error "clock-to-output delays at $corners are not in falling order: $arrivals"
}
write_record $::env(HANDOFF_RECORD)
