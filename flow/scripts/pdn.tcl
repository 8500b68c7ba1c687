# =============================================================================
# pdn.tcl : power grid from the rails to the bump mesh
# =============================================================================

source $::env(FLOW_SCRIPTS)/layout_setup.tcl
read_db $::env(LAYOUT_BUILD)/2_2_macros.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Block pins on M9, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over cells and macros alike
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries no strap and M8 runs parallel to M6, so M8 reaches down to the M5
# straps through stacked vias, placed in the gaps between M6 pairs. Each stack
# cuts the M6 tracks under its M8 strap, and over the wings M6 is the only
# horizontal layer left to signals, so M8 is kept as narrow as an M6 strap
# (5% of the M6 tracks). The wide M9 straps carry the current sideways.
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.75

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 and V7 arrays break cut spacing at their default pitch, and
# V8 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across their full width, under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $macro_masters \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(LAYOUT_BUILD)/reports/pdn_$net.rpt
}

write_db $::env(LAYOUT_BUILD)/2_3_pdn.odb
