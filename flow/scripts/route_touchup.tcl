# ROUTE TOUCH-UP
# A scripted ECO stage on the routed database after the fill step, before
# finish (make touchup-LEVEL). Run R7's root came out of its route fix with
# setup at -3.0 ps at SS, where the route repair had read +5.3 ps before the
# nets were routed again. The routed database is extracted in a process of
# its own, and setup misses are repaired by Vt swaps and same-footprint
# sizing alone, which move no cell. The pins of ASAP7's Vt flavours do not
# lie alike, so the nets of every swapped cell are routed again: without
# that, the first try left 13 nets open at sign-off's trace. Nets that the
# route fix left shorted to a supply pad are routed again past the pad.
# The stage reads 5_3_fillcell.odb and writes 5_4_touchup.odb, so that it
# can run again on the same input (mk/flow.mk).

source $::env(SCRIPTS_DIR)/load.tcl
set spef $::env(RESULTS_DIR)/5_4_touchup.spef
exec env ROUTE_EXTRACT_ODB=$::env(RESULTS_DIR)/5_3_fillcell.odb ROUTE_EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] route_extract.tcl] > $::env(LOG_DIR)/5_4_touchup_extract.log 2>@1
load_design 5_3_fillcell.odb 5_1_grt.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# SETUP BY VT SWAPS
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
# The top keeps the flow's constraints and sets the functional case itself,
# as in the route repair (route_repair.tcl).
set keep_sdc [env_var_equals ROUTE_REPAIR_KEEP_SDC 1]
set_propagated_clock [all_clocks]
if { $keep_sdc } {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(REPAIR_SDC)
  set_propagated_clock [all_clocks]
}

# PORT REGISTER LEAVES ON THE FINAL WIRES (TOUCHUP_PORT_CLOCK = 1)
# The route repair moves port registers on the first routing's
# extraction and then splits the clock leaves over the slew limit
# (clock_leaf_split.tcl), which it does not time again. In S6's group the
# split of leaf 13 and the routing of both halves put
# g_copy[8].u_command/q[1] 47.5 ps after the mean register arrival at SS,
# where it stood within 27.8 ps before the split. Here the routed
# port-leaf step (port_clock_leaves.tcl) runs again on the final
# extraction: a port register more than PORT_CLOCK_SPREAD_ROUTED ps off the
# mean moves to a leaf of its branch nearer the mean, and both leaves are
# routed again below. Without TOUCHUP_PLACEMENT no cell is placed here, so
# no delay buffer is added.
set placement [env_var_equals TOUCHUP_PLACEMENT 1]
set port_leaf_nets {}
if { [env_var_equals TOUCHUP_PORT_CLOCK 1] } {
  set ::port_leaves_routed 1
  set ::port_leaves_delays $placement
  source [file join [file dirname [info script]] port_clock_leaves.tcl]
  set ::port_leaves_routed 0
  set port_leaf_nets $::port_leaf_nets
}

# SRAM CLOCK LEAD ON THE FINAL WIRES (TOUCHUP_SRAM_LEAD = 1)
# Feed buffers of a macro clocked after a register that drives it go to
# SLVT (sram_clock_feed_vt.tcl), before the setup repair below.
if { [env_var_equals TOUCHUP_SRAM_LEAD 1] } {
  source [file join [file dirname [info script]] sram_clock_feed_vt.tcl]
}

report_worst_slack -max -digits 1
global_route -start_incremental
# TOUCHUP_SETUP_MARGIN, if set, replaces the route repair's setup margin here.
set setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN)
if { [info exists ::env(TOUCHUP_SETUP_MARGIN)] } {
  set setup_margin $::env(TOUCHUP_SETUP_MARGIN)
}
# Vt swaps alone: with -match_cell_footprint the repair also sized cells up
# (AND3x1 to AND3x2 on the group of run G8), which overlapped their
# neighbours. A change that alters a cell's width is undone all the same.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down -match_cell_footprint -verbose
set db [ord::get_db]
set undone 0
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] } {
    continue
  }
  set old [$db findMaster [dict get $masters [$inst getName]]]
  if { $old ne [$inst getMaster] && ([$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]) } {
    $inst swapMaster $old
    incr undone
  }
}
utl::info FLW 364 "Route touch-up: $undone changes of cell size undone."
report_worst_slack -max -digits 1

# SIZING AND HOLD BUFFERS (TOUCHUP_PLACEMENT = 1)
# The top lost setup and hold between its route repair and sign-off in runs
# T12 and T13, since the route fix routes every net again. With
# TOUCHUP_PLACEMENT, the touch-up also sizes cells for setup and puts in
# hold buffers, on the extracted wires of the final routing: the fill cells
# are taken out, the new and resized cells placed with every other cell
# locked, the fill put back, and the nets of every new, resized or moved
# cell routed again below.
if { $placement } {
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  remove_fillers
  # Nets that the repairs below change are timed on placement estimates:
  # on the global routes of a routed database, repair_design stops on
  # RSZ-0074 (a hold buffer's net of run T15 whose route reached one of its
  # two pins). Every other net keeps its extracted wires.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # Slew and capacitance on the extracted wires (ROUTE_REPAIR_DESIGN), as
  # the route repair does on its estimates: run T15 ended with 14 pins of
  # the strip over the slew limit at SS, worst 385 ps, on nets that the
  # route repair had timed on global routes.
  if { [env_var_equals ROUTE_REPAIR_DESIGN 1] } {
    report_check_types -max_slew -max_capacitance -violators
    repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose
    # A load still over the limit sits on a net whose extracted wire is
    # slower than the repair's estimate of it (T15's place5712/A, 147 um
    # from a BUFx16f, left at 322.6 ps): it gets a buffer of its own
    # halfway along the wire from the driver.
    set split 0
    with_output_to_variable report { report_check_types -max_slew -violators }
    foreach line [split $report "\n"] {
      if { ![string match "*(VIOLATED)" $line] } {
        continue
      }
      set pin [get_pins -quiet [lindex $line 0]]
      if { ![llength $pin] || [get_property $pin direction] ne "input" } {
        utl::warn FLW 367 "Route touch-up: [lindex $line 0] over the slew limit is not a cell input, so it is left to the report."
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction==output"]
      if { [llength $driver] != 1 } {
        utl::warn FLW 368 "Route touch-up: the net of [get_full_name $pin] has no cell driver, so the pin is left to the report."
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok lx ly
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      # Named here: insert_buffer without names stops on a segmentation
      # fault in this build (T16's first try).
      set buffer [insert_buffer -buffer_cell $::env(TOUCHUP_SLEW_BUFFER) -load_pins $pin \
        -location [list [expr {($lx + $dx) / 2.0 / $dbu}] [expr {($ly + $dy) / 2.0 / $dbu}]] \
        -buffer_name touchup_slew -net_name touchup_slew_net]
      set buffer [$block findInst [get_full_name $buffer]]
      utl::info FLW 369 "Route touch-up: [get_full_name $pin] buffered by [$buffer getName] at [$buffer getLocation]."
      incr split
    }
    utl::info FLW 366 "Route touch-up: $split loads over the slew limit after the repair given a buffer of their own."
    report_check_types -max_slew -max_capacitance -violators
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -verbose
  report_worst_slack -max -digits 1
}
if { $keep_sdc } {
  unset_case_analysis [get_ports {scan_en test_mode}]
} else {
  unset ::env(SIGNOFF_MODE)
  read_sdc $::env(REPAIR_SDC)
  set_propagated_clock [all_clocks]
}
report_worst_slack -min -digits 1
if { $placement } {
  repair_timing -hold -hold_margin $::env(TOUCHUP_HOLD_MARGIN) -verbose
  report_worst_slack -min -digits 1
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $locations $name] } {
      continue
    }
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus [lindex [dict get $locations $name] 2]
    }
    if { [$inst getLocation] ne [lrange [dict get $locations $name] 0 1] } {
      # A moved cell counts as changed, so that its nets are routed again
      dict set masters $name ""
      incr moved
    }
  }
  # The fill goes back after the routing (route_touchup_route.tcl), as in
  # the flow, where fill follows the first detailed route.
  check_placement
  utl::info FLW 365 "Route touch-up: $moved cells moved by the placement of new and resized cells."
}

# NETS OF THE SWAPPED, RESIZED, NEW AND MOVED CELLS
set nets [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $port_leaf_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set nets $name $net
  }
}
utl::info FLW 360 "Route touch-up: [dict size $nets] nets of swapped cells and moved port registers' leaves routed again."

# NETS SHORTED TO SUPPLY VIA STACKS
# The route fix left R7's root with one short: a wire on the M3 track at
# x 82.521 um ran 3 nm into the M3 pad of a VDD via stack whose edge lies
# 6 nm off that track, and routed again alone the net took the same track
# (S5's root had the same class at x 28.4 um). For each short to a supply
# that the route fix reported, the track beside the pad is obstructed
# over the pad's length and its spacing on both ends, the net is routed
# again, and the obstructions are then removed. An obstruction covers no
# legal wire: a wire on that track there would meet the pad.
source [file join [file dirname [info script]] route_violations.tcl]
set tech [$block getTech]
set obstructions {}
foreach short [route_supply_shorts $block $::env(REPORTS_DIR)/5_route_drc.rpt] {
  lassign $short name layer_name mx0 my0 mx1 my1
  set layer [$tech findLayer $layer_name]
  set net [$block findNet $name]
  # The supply shapes on the layer that hold the marker give the pad
  set pad {}
  foreach supply [$block getNets] {
    if { [$supply getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        set boxes [list $box]
        if { [$box isVia] } {
          set boxes {}
          $box getViaBoxes boxes
        }
        foreach b $boxes {
          if { [$b getTechLayer] ne $layer || [$b xMax] < $mx0 || [$b xMin] > $mx1 || [$b yMax] < $my0 || [$b yMin] > $my1 } {
            continue
          }
          if { ![llength $pad] } {
            set pad [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
          } else {
            lassign $pad px0 py0 px1 py1
            set pad [list [expr {min($px0, [$b xMin])}] [expr {min($py0, [$b yMin])}] \
              [expr {max($px1, [$b xMax])}] [expr {max($py1, [$b yMax])}]]
          }
        }
      }
    }
  }
  if { ![llength $pad] } {
    utl::warn FLW 362 "Route touch-up: no supply shape on $layer_name holds the short of $name, so it is only routed again."
  } else {
    lassign $pad px0 py0 px1 py1
    set width [$layer getWidth]
    set space [$layer getSpacing]
    # The wire lies on the side of the pad where the marker does not end at
    # the pad's edge; the obstruction spans its width on that side.
    if { [$layer getDirection] eq "VERTICAL" } {
      if { $mx0 == $px0 && $mx1 < $px1 } {
        set box [list [expr {$mx1 - $width}] [expr {$py0 - $space}] $mx1 [expr {$py1 + $space}]]
      } elseif { $mx1 == $px1 && $mx0 > $px0 } {
        set box [list $mx0 [expr {$py0 - $space}] [expr {$mx0 + $width}] [expr {$py1 + $space}]]
      } else {
        set box [list [expr {$mx0 - $width}] [expr {$py0 - $space}] [expr {$mx1 + $width}] [expr {$py1 + $space}]]
      }
    } else {
      if { $my0 == $py0 && $my1 < $py1 } {
        set box [list [expr {$px0 - $space}] [expr {$my1 - $width}] [expr {$px1 + $space}] $my1]
      } elseif { $my1 == $py1 && $my0 > $py0 } {
        set box [list [expr {$px0 - $space}] $my0 [expr {$px1 + $space}] [expr {$my0 + $width}]]
      } else {
        set box [list [expr {$px0 - $space}] [expr {$my0 - $width}] [expr {$px1 + $space}] [expr {$my1 + $width}]]
      }
    }
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    utl::info FLW 363 "Route touch-up: $name shorted to a supply pad on $layer_name at [format {(%.3f, %.3f)} \
      [expr {double($mx0) / [$tech getDbUnitsPerMicron]}] [expr {double($my0) / [$tech getDbUnitsPerMicron]}]] um, obstruction {$box} while it is routed again."
  }
  dict set nets $name $net
}
utl::info FLW 361 "Route touch-up: [llength $obstructions] supply shorts obstructed, [dict size $nets] nets routed again."

dict for { name net } $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# Sign-off reads the final netlist with Yosys, which stops on a net that has
# an instance's name (as in the fill step's hook).
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
  }
}

# DETAILED ROUTING, EACH ATTEMPT IN A PROCESS OF ITS OWN
# At the top the router stopped on a pin of a cell that no repair had
# touched (DRT-1231 at
# g_group_foot[2].u_fanout_station/out_best_nexthop[3]$_DFF_P_/SE, in the
# same round of each of T16's first tries). Routing again in the same
# process, with that pin's net cleared, went on from the stopped run's
# state and ended at 107 violations, shorts of clock nets to the rails
# among them. So each attempt routes in a process of its own
# (route_touchup_route.tcl) from the database written here, and the net of
# a pin that stopped the router loses its wires here before the next one,
# at most four attempts, as the route fix does (route_fix.tcl). With
# TOUCHUP_PLACEMENT the fill is out while the router runs: the first
# detailed route, before fill, stopped on no pin, where each top route fix
# after fill did.
if { ![dict size $nets] } {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_touchup.odb
} else {
  set boxes [lmap obstruction $obstructions {
    set box [$obstruction getBBox]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  file delete $::env(RESULTS_DIR)/5_4_touchup.odb
  for { set attempt 1 } { 1 } { incr attempt } {
    orfs_write_db $::env(RESULTS_DIR)/5_4_touchup_unrouted.odb
    set log $::env(LOG_DIR)/5_4_touchup_route_$attempt.log
    set status [catch { exec env TOUCHUP_ROUTE_ODB=5_4_touchup_unrouted.odb TOUCHUP_OBSTRUCTIONS=$boxes TOUCHUP_FILL=$placement \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      [file join [file dirname [info script]] route_touchup_route.tcl] > $log 2>@1 } message options]
    set code [expr { $status ? [lindex [dict get $options -errorcode] 2] : 0 }]
    utl::info FLW 371 "Route touch-up: routing attempt $attempt ended with status $code ([file tail $log])."
    if { $code == 0 } {
      break
    }
    if { $code != 2 || $attempt >= 4 } {
      error "Route touch-up: routing attempt $attempt failed, see $log"
    }
    set stream [open $log]
    set stops [route_access_stops $block [read $stream]]
    close $stream
    if { ![llength $stops] } {
      error "Route touch-up: attempt $attempt stopped on DRT-1231 but names no pin, see $log"
    }
    foreach stop $stops {
      lassign $stop pin_name net
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 370 "Route touch-up: $pin_name had no access point, so [$net getName] is routed again."
    }
  }
  file delete $::env(RESULTS_DIR)/5_4_touchup_unrouted.odb
  if { ![file exists $::env(RESULTS_DIR)/5_4_touchup.odb] } {
    error "Route touch-up: the last routing attempt wrote no database"
  }
}
