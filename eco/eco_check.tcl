# =============================================================================
# eco_check.tcl : final ECO database against the closed one
# =============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]
read_db $eco_build/6_final.odb

require_no_banned final
check_against_closed final
