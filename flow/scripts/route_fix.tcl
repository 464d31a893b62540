# DETAILED ROUTING AFTER THE REPAIR
# The nets that the route repair changed are routed again, each attempt in
# a process of its own, with the fill taken out while the router runs and
# put back after it, as in the flow, where fill follows the first detailed
# route. With the fill in, the root's route fix stopped on a pin without
# an access point and then left 94 violations after eight rounds and 160
# after eight more, 8 of them signal shorts to supply pads (release run S6). When the router stops on a pin without
# an access point (DRT-1231), that pin's net loses its wires too and a new
# process routes again. A restart in the same process began from the
# stopped run's violations and ended at 931 after seven rounds (run S4,
# root).
if { ![info exists ::env(ROUTE_FIX_ATTEMPT)] } {
  for { set attempt 1 } { 1 } { incr attempt } {
    set log $::env(LOG_DIR)/5_3_route_fix_$attempt.log
    set status [catch { exec env ROUTE_FIX_ATTEMPT=$attempt \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] > $log 2>@1 } message options]
    set code [expr { $status ? [lindex [dict get $options -errorcode] 2] : 0 }]
    puts "Route fix: attempt $attempt ended with status $code ([file tail $log])"
    if { $code == 0 } {
      break
    }
    if { $code != 2 || $attempt >= 5 } {
      error "Route fix: attempt $attempt failed, see $log"
    }
  }
  return
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] route_violations.tcl]
set block [ord::get_db_block]
# A database that an attempt writes after a stop has no fill, and the last
# attempt puts it back (FILL BACK below); one with nothing to route is not
# written again.
remove_fillers
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set full_after [expr { [info exists ::env(ROUTE_FIX_FULL_AFTER)] ? $::env(ROUTE_FIX_FULL_AFTER) : 2 }]
set ::route_fix_rounds [expr { [info exists ::env(ROUTE_FIX_END_ITERATION)] ? \
  $::env(ROUTE_FIX_END_ITERATION) : $::env(ROUTE_REPAIR_END_ITERATION) }]

# Routes the design, or leaves the process with status 2 after a DRT-1231
proc route_or_restart { block report } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $report \
    -droute_end_iter $::route_fix_rounds -verbose 1 } message]
  set text [utl::teeStringEnd]
  if { !$failed } {
    return
  }
  set stops [route_access_stops $block $text]
  if { ![llength $stops] } {
    error $message
  }
  foreach stop $stops {
    lassign $stop pin_name net
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 351 "Route fix: $pin_name had no access point, so [$net getName] is routed again."
  }
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  exit 2
}

# FULL ROUTE
if { $::env(ROUTE_FIX_ATTEMPT) > $full_after } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  set ::route_fix_rounds $::env(DETAILED_ROUTE_END_ITERATION)
  utl::warn FLW 353 "Route fix: attempt $::env(ROUTE_FIX_ATTEMPT), so the wires of all $destroyed signal nets are routed again."
}

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    incr unrouted
  }
}
utl::info FLW 352 "Route fix: $unrouted nets without wires."
if { $unrouted > 0 } {
  route_or_restart $block $report
}

# LAST VIOLATIONS
# Nets left with violations, clock nets among them, are routed again from
# new guides. The top's router held 148 violations at the strip's clock
# root for five rounds (run S4).
set violating [route_violation_nets $block $report]
utl::info FLW 350 "Route fix: [dict size $violating] nets with violations routed again."
if { [dict size $violating] > 0 } {
  global_route -start_incremental
  dict for { name net } $violating {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_or_restart $block $report
}

# FILL BACK
if { $unrouted > 0 || [dict size $violating] > 0 } {
  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}
