set odb_file $::env(CHECK_ODB)
if { ![file exists $odb_file] } {
  puts "check_floorplan: FAIL, no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { message } {
  global failures
  puts "  FAIL $message"
  incr failures
}

proc um { value } {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %s%%" \
  $utilization $cell_area $macro_area $core_area $::env(PARTITION_UTILIZATION)]
if { abs($utilization - $::env(PARTITION_UTILIZATION)) > 3.0 } {
  fail [format "utilization %.1f%% is more than 3 points from %s%%" $utilization $::env(PARTITION_UTILIZATION)]
}

# MACROS
set halo_x [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
set halo_y [expr {int(round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set y_grid [expr {int(round(2.16 * $dbu))}]
set expected [expr {[tcl::mathop::+ {*}[lmap {orient count} $::env(MACRO_COLUMNS) {set count}]]}]
puts "Macros: [llength $macros] of $::env(MACRO_MASTER), expected $expected"
if { [llength $macros] != $expected } {
  fail "[llength $macros] macros, MACRO_COLUMNS gives $expected"
}

proc inside { box outer } {
  return [expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin] &&
    [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}]
}

proc overlap { a b } {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
    [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc contains_point { x y box } {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [odb::new_Rect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

set columns [dict create]
foreach macro $macros keepout $keepouts {
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isFixed] } {
    fail "$name is not fixed"
  }
  if { ![inside $box $core] } {
    fail "$name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % $y_grid != 0 } {
    fail [format "%s at (%.3f, %.3f) is off the site grid or the 2.16 um grid" $name [um [$box xMin]] [um [$box yMin]]]
  }
  foreach other $macros {
    if { $other ne $macro && [overlap $box [$other getBBox]] } {
      fail "$name overlaps [$other getName]"
    }
  }

  # Signal pins face a logic column: just beyond the halo on the pin side
  # there must be core rows, not the die edge or another macro.
  set pin_x 0
  set pin_count 0
  foreach iterm [$macro getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" } {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set pins_east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2.0}]
  set probe_x [expr {$pins_east ? [$box xMax] + $halo_x + $dbu : [$box xMin] - $halo_x - $dbu}]
  set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set facing [contains_point $probe_x $probe_y $core]
  foreach other $keepouts {
    if { [contains_point $probe_x $probe_y $other] } {
      set facing 0
    }
  }
  if { !$facing } {
    fail "$name ([$macro getOrient]) has its pins on the [expr {$pins_east ? "east" : "west"}] edge, facing no logic column"
  }
  dict lappend columns [$box xMin] [$macro getOrient]
}

set placed_columns {}
foreach x [lsort -integer [dict keys $columns]] {
  set orients [lsort -unique [dict get $columns $x]]
  lappend placed_columns [join $orients /] [llength [dict get $columns $x]]
}
puts "Macro columns, west to east: $placed_columns (planned $::env(MACRO_COLUMNS))"
if { $placed_columns ne [join $::env(MACRO_COLUMNS)] } {
  fail "macro columns $placed_columns differ from MACRO_COLUMNS $::env(MACRO_COLUMNS)"
}

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if { [overlap $box $keepout] } {
      incr intruders
      if { $intruders <= 5 } {
        fail "[$inst getName] lies in a macro halo"
      }
    }
  }
}
set row_intrusions 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if { [overlap [$row getBBox] $keepout] } {
      incr row_intrusions
    }
  }
}
puts [format "Halos %.2f x %.2f um: %d cells and %d rows inside" \
  [um $halo_x] [um $halo_y] $intruders $row_intrusions]
if { $intruders > 5 } {
  fail "$intruders cells in all lie in macro halos"
}
if { $row_intrusions > 0 } {
  fail "$row_intrusions rows reach into macro halos"
}

# PINS
set pin_layer $::env(PARTITION_PIN_LAYER)
set signal_pins 0
set misplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set ok 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$bpin getPlacementStatus] ne "NONE" && [$box yMin] == [$die yMin] &&
        [[$box getTechLayer] getName] eq $pin_layer } {
        set ok 1
      }
    }
  }
  if { !$ok } {
    incr misplaced
    if { $misplaced <= 5 } {
      fail "pin [$bterm getName] is not on the south edge on $pin_layer"
    }
  }
}
puts "Pins: $signal_pins signal pins, $misplaced off the south edge or off $pin_layer"
if { $misplaced > 5 } {
  fail "$misplaced pins in all are off the south edge or off $pin_layer"
}

# ROUTING LAYERS
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
puts "Routing layers: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
if { $::env(MAX_ROUTING_LAYER) ne "M6" } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the partitions route up to M6"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
        incr high_shapes
      }
    }
  }
}
foreach name {VDD VSS} {
  set supply_pin_layers {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
    }
  }
  set supply_pin_layers [lsort -unique $supply_pin_layers]
  puts "Supply pins $name: $supply_pin_layers"
  if { $supply_pin_layers ne $::env(MAX_ROUTING_LAYER) } {
    fail "supply pins of $name are on $supply_pin_layers, not on $::env(MAX_ROUTING_LAYER)"
  }
}
if { $high_shapes > 0 } {
  fail "$high_shapes shapes lie above $::env(MAX_ROUTING_LAYER)"
}

# SCAN
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match SDF* $name] } {
    lappend scan_flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL)} $name] } {
    incr plain_flops
  }
}
# Every flop of the synthesized netlist must survive as a scan flop,
# the SRAM wrappers' observation flops too.
set handle [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized_flops [regexp -all -line {^\s*DFFHQNx[0-9]_ASAP7_75t_\S+\s} [read $handle]]
close $handle
puts "Scan flops: [llength $scan_flops] for $synthesized_flops flops in synthesis, flops or latches without scan: $plain_flops"
if { [llength $scan_flops] != $synthesized_flops } {
  fail "[llength $scan_flops] scan flops for $synthesized_flops synthesized flops"
}
if { [llength $scan_flops] == 0 } {
  fail "no scan flops"
}
if { $plain_flops > 0 } {
  fail "$plain_flops flops or latches are not scan flops"
}

# Loads of a net, looking through buffers and inverters that the flow adds.
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend loads $inst
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

proc reaches_port { net port } {
  if { [lsearch -exact [$net getBTerms] $port] >= 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port] } {
          return 1
        }
      }
    }
  }
  return 0
}

set stitched 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set net [$scan_in getNet]
  set ends 0
  while { 1 } {
    set next [scan_loads $net]
    if { [llength $next] != 1 } {
      break
    }
    set flop [lindex $next 0]
    incr length
    if { $length > [llength $scan_flops] } {
      break
    }
    set net [[$flop findITerm QN] getNet]
    if { $net eq "NULL" } {
      break
    }
    if { [reaches_port $net $scan_out] } {
      set ends 1
      break
    }
  }
  puts "Scan chain $chain: $length flops from [$scan_in getName], [expr {$ends ? "ends" : "does not end"}] at [$scan_out getName]"
  if { !$ends } {
    fail "scan chain $chain does not run from [$scan_in getName] to [$scan_out getName]"
  }
  incr stitched $length
}
if { $stitched != [llength $scan_flops] } {
  fail "the chains hold $stitched of [llength $scan_flops] scan flops"
}

# ECO HOOK
# The group keeps its rebuilt disable bits for the ECO, each net driven.
if { [info exists ::env(ECO_KEPT_NETS)] } {
  set driven 0
  foreach net [$block getNets] {
    if { [string match $::env(ECO_KEPT_NETS) [$net getName]] } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          incr driven
          break
        }
      }
    }
  }
  puts "ECO hook: $driven driven nets match $::env(ECO_KEPT_NETS), expected $::env(ECO_KEPT_NET_COUNT)"
  if { $driven != $::env(ECO_KEPT_NET_COUNT) } {
    fail "$driven rebuilt disable-bit nets are driven, expected $::env(ECO_KEPT_NET_COUNT)"
  }
}

if { $failures > 0 } {
  puts "check_floorplan: FAIL, $failures findings"
  exit 1
}
puts "check_floorplan: PASS"
