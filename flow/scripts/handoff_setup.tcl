# =============================================================================
# handoff_setup.tcl : kit timing views for hand-off sessions
# =============================================================================

# Sourced by OpenROAD and by OpenSTA alone, so it holds timer commands only

# The kit's FF and SS views of a few cells disagree on arcs from output pins,
# which the timer reports once a cell and ignores
suppress_msg 1111
suppress_msg 1212

# The SRAM views are typical only, so the same file serves every corner and
# the second read of each is reported as a duplicate
suppress_msg 1140

# Standard cells of each named corner and the SRAM views, one corner each
proc read_corner_libraries {corners} {
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
      }
      read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::env(HANDOFF_MACROS) {
      read_liberty -corner $corner $library_dir/$macro.lib
    }
  }
}

# Record lines are kept and written only once every check has passed, so a
# read-back that fails leaves no record and make stops on its error
set record_lines {}

proc record {line} {
  lappend ::record_lines $line
  puts $line
}

proc write_record {file} {
  set channel [open $file w]
  puts $channel [join $::record_lines \n]
  close $channel
}
