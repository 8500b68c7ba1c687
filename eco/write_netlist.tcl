# =============================================================================
# write_netlist.tcl : Verilog netlist of an ECO database
# =============================================================================

read_db $::env(ECO_INPUT)

# Physical cells only
# Fill, tap and decap cells have supply pins alone, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(ECO_OUTPUT)
