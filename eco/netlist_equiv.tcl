# =============================================================================
# netlist_equiv.tcl : netlists before and after the swap proved equal
# =============================================================================

# Run by Yosys (yosys -c). Gates take their Liberty functions. Registers, clock
# gates and macros are black boxes of the same names in both netlists, so each
# is cut into inputs and outputs, and ABC proves the combinational miter
# between them. Anything but ABC's equivalence line fails.

set gold $::env(ECO_GOLD)
set gate $::env(ECO_GATE)
set kit  $::env(ECO_KIT)
set top  cuero_lzd
set miter $::env(ECO_MITER)

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    foreach path [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      yosys read_liberty $path
    }
  }
}
foreach path [concat [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_*.lib] [glob $kit/lib/NLDM/fakeram*.lib]] {
  yosys read_liberty -lib -nooverwrite $path
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

yosys read_verilog $gold
yosys rename $top gold
yosys read_verilog $gate
yosys rename $top gate
yosys hierarchy -check
yosys flatten gold gate

# Every instance left is a black box: cut it into ports
yosys expose -evert gold/c:* gate/c:* %% t:\$* %d
yosys select -assert-none gold/c:* gate/c:* %% t:\$* %d

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# The miter's one output is high where any output or cut point differs
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys techmap
yosys opt_clean
yosys aigmap
yosys write_aiger -zinit $miter

set result [exec yosys-abc -c "&r $miter; &ps; &cec -m" 2>@1]
puts $result
# One output and no flip-flop left, then the proof's line
if {![regexp {i/o = +[0-9]+/ +1 } $result] || [regexp {ff =} $result]
    || ![regexp {\n *Networks are equivalent\.} $result]} {
  error "netlist_equiv: FAIL, $gate differs from $gold"
}
puts "netlist_equiv: PASS, $gate equals $gold"
