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

source [file join [file dirname [info script]] route_violations.tcl]
set violating [route_violation_nets $block $::env(REPORTS_DIR)/5_route_drc.rpt]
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
