# LAST VIOLATIONS
# Nets that the route repair's routing left with violations, clock nets
# among them, are routed again from new guides. The top's router held 148
# violations at the strip's clock root for five rounds (run S4). Filler
# cells stay, since the nets keep their pins.
if { [ord::get_db_block] eq "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_3_fillcell.odb 5_1_grt.sdc
}
set block [ord::get_db_block]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violating [dict create]
if { [file exists $report] } {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    foreach { match name } [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set violating [$net getName] $net
      }
    }
  }
  close $stream
}
utl::info FLW 350 "Route fix: [dict size $violating] nets with violations routed again."

if { [dict size $violating] > 0 } {
  global_route -start_incremental
  dict for { name net } $violating {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_REPAIR_END_ITERATION) -verbose 1
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}
