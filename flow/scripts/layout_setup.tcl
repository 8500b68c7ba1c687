# =============================================================================
# layout_setup.tcl : kit views, corners and wire models for layout
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# The kit's FF and SS views of a few cells disagree on arcs from output pins,
# which the timer reports once a cell and ignores
suppress_message STA 1111
suppress_message STA 1212

# The SRAM views are typical only, so the same file serves both corners and the
# second read of each is reported as a duplicate
suppress_message STA 1140

set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram_256x128}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

# Needed before the netlist is read; later stages carry them in the database
proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

proc read_timing_views {} {
  define_corners SS FF
  set library_dir $::platform_dir/lib/NLDM
  foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
      }
      read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner $library_dir/$macro.lib
    }
  }
}

# -----------------------------------------------------------------------------
# Wire models
# -----------------------------------------------------------------------------

# Needs a linked design
proc set_layout_parasitics {} {
  source $::platform_dir/setRC.tcl

  # The kit estimates clock wires at 51 ohm/um, but the tree is routed on M5 and above
  set_wire_rc -clock -layer M5

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# -----------------------------------------------------------------------------
# Cells kept out of repair
# -----------------------------------------------------------------------------

proc apply_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# -----------------------------------------------------------------------------
# Constraint coverage
# -----------------------------------------------------------------------------

# Fails the stage on any untimed endpoint or unclocked register
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  if {[file size $report] > 0} {
    puts [read [open $report]]
    error "the constraints leave endpoints or registers untimed, see $report"
  }
}
