# =============================================================================
# banned_cells.tcl : instances of cells the late kit update bans
# =============================================================================

# The database is BANNED_DATABASE and the patterns KIT_BANNED_CELLS, both from
# flow/kit_update.mk. With BANNED_CELLS_LIMIT set, more banned instances than
# that fail the run.

set database $::env(BANNED_DATABASE)
set patterns $::env(KIT_BANNED_CELLS)
if {[llength $patterns] == 0} {
  error "banned_cells: KIT_BANNED_CELLS is empty"
}

read_db $database
set block [ord::get_db_block]

# Counts by cell type and threshold flavour
set counts [dict create]
set total  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL|SRAM)$} $master -> base flavour]} {
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern $base]} {
      dict update counts $base by_flavour {
        dict incr by_flavour $flavour
      }
      incr total
      break
    }
  }
}

puts "banned instances in $database"
puts [format "  %-16s %6s %6s %6s %6s" type RVT LVT SLVT total]
set flavour_totals [dict create R 0 L 0 SL 0]
foreach base [lsort [dict keys $counts]] {
  set row {}
  foreach flavour {R L SL} {
    set count [expr {[dict exists $counts $base $flavour] ? [dict get $counts $base $flavour] : 0}]
    lappend row $count
    dict incr flavour_totals $flavour $count
  }
  puts [format "  %-16s %6d %6d %6d %6d" $base {*}$row [tcl::mathop::+ {*}[dict values [dict get $counts $base]]]]
}
puts [format "  %-16s %6d %6d %6d %6d" total {*}[dict values $flavour_totals] $total]

# Limit, when one is given
if {[info exists ::env(BANNED_CELLS_LIMIT)]} {
  set limit $::env(BANNED_CELLS_LIMIT)
  if {![string is integer -strict $limit]} {
    error "banned_cells: BANNED_CELLS_LIMIT '$limit' is not a count"
  }
  if {$total > $limit} {
    puts "banned_cells: FAIL ($total against at most $limit)"
    exit 1
  }
  puts "banned_cells: PASS ($total against at most $limit)"
}
