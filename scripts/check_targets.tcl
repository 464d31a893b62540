proc fail { message } {
  global failures
  puts "  FAIL $message"
  incr failures
}

proc um { value } {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc percent { part whole } {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Physical-only cells carry no logic: taps, fillers, decaps, end caps and
# antenna cells, by master type or by name.
proc physical_kind { master } {
  set type [$master getType]
  set name [$master getName]
  if { $type eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    return TAPCELL
  }
  if { $type eq "CORE_SPACER" || [string match FILLER* $name] } {
    return FILLER
  }
  if { [string match DECAP* $name] } {
    return DECAP
  }
  if { [string match ENDCAP* $type] } {
    return ENDCAP
  }
  if { $type eq "CORE_ANTENNACELL" } {
    return ANTENNA
  }
  return ""
}

# SLVT SHARE
proc check_slvt {} {
  global block
  set cells 0
  set slvt 0
  set left_out [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set kind [physical_kind $master]
    if { $kind ne "" } {
      dict incr left_out $kind
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  set share [percent $slvt $cells]
  puts [format "SLVT share: %d of %d standard cells, %.1f%% (limit 35%%)" $slvt $cells $share]
  puts "  left out as physical-only: [expr {[dict size $left_out] ? $left_out : "none found"}]"
  if { $cells == 0 } {
    fail "no standard cells to count"
  } elseif { $share > 35.0 } {
    fail [format "SLVT share %.1f%% is over 35%%" $share]
  }
}

# STARTING UTILIZATION
# All cells and macros over the core area, as OpenROAD's report_design_area
# counts it, taps included. The figure without taps is shown beside it.
proc check_utilization {} {
  global block env
  set targets {lpm_group 52 lpm_root 54}
  set tolerance 1.0
  set target [dict get $targets $env(LEVEL)]
  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } elseif { [physical_kind $master] ne "" } {
      set physical_area [expr {$physical_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * [rsz::utilization]}]
  puts [format "Starting utilization: %.1f%% (cells %.1f um2, physical-only cells %.1f um2, macros %.1f um2, core %.1f um2), target %d%% within %.1f point" \
    $utilization $cell_area $physical_area $macro_area $core_area $target $tolerance]
  puts [format "  without physical-only cells: %.1f%%" [percent [expr {$cell_area + $macro_area}] $core_area]]
  if { $core_area <= 0.0 || $cell_area <= 0.0 } {
    fail "no core area or no cells on the database"
  } elseif { abs($utilization - $target) > $tolerance } {
    fail [format "utilization %.1f%% is more than %.1f point from %d%%" $utilization $tolerance $target]
  }
}

# CHANNELS
# The partitions stand in one row. Channels between them, and the margins
# from the row to the west, east and north die edges, must be plain
# channels of at most 12 um. The south side is the strip.
proc partitions {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in {lpm_root lpm_group} } {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

proc check_channels {} {
  global block
  set limit 12.0
  set die [$block getDieArea]
  set row [partitions]
  set names [lmap inst $row { $inst getName }]
  puts "Partitions, west to east: $names"
  set expected {u_root u_group0 u_group1 u_group2 u_group3}
  if { $names ne $expected } {
    fail "partition row is {$names}, expected {$expected}"
  }
  if { [llength $row] == 0 } {
    return
  }

  set widths {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    lappend widths $width
    set label "[$west getName] to [$east getName]"
    puts [format "  channel %s: %.3f um" $label $width]
    if { [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax] } {
      fail "$label: the partitions are not in one row"
    }
    if { $width < 0.0 } {
      fail [format "%s overlap by %.3f um" $label [expr {-$width}]]
    } elseif { $width > $limit } {
      fail [format "channel %s is %.3f um wide, over %.1f um" $label $width $limit]
    }
  }

  set top 0
  set bottom [$die yMax]
  foreach inst $row {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
    set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
  }
  set margins [list \
    west [um [expr {[[[lindex $row 0] getBBox] xMin] - [$die xMin]}]] \
    east [um [expr {[$die xMax] - [[[lindex $row end] getBBox] xMax]}]] \
    north [um [expr {[$die yMax] - $top}]]]
  dict for {side width} $margins {
    puts [format "  %s margin: %.3f um" $side $width]
    if { $width < 0.0 } {
      fail "the partition row reaches beyond the $side die edge"
    } elseif { $width > $limit } {
      fail [format "%s margin of the partition row is %.3f um, over %.1f um" $side $width $limit]
    }
  }
  puts [format "  south: strip of %.3f um below the row" [um [expr {$bottom - [$die yMin]}]]]
  puts [format "Channels: %.3f to %.3f um between partitions, margins %.3f to %.3f um (limit %.1f um)" \
    [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] \
    [tcl::mathfunc::min {*}[dict values $margins]] [tcl::mathfunc::max {*}[dict values $margins]] $limit]
}

# OUTLINE AND PIN EDGES
proc pin_edges { bterm } {
  global block
  set die [$block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] eq "NONE" } {
      continue
    }
    foreach box [$bpin getBoxes] {
      if { [$box xMin] == [$die xMin] } { lappend edges west }
      if { [$box xMax] == [$die xMax] } { lappend edges east }
      if { [$box yMin] == [$die yMin] } { lappend edges south }
      if { [$box yMax] == [$die yMax] } { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

proc check_outline {} {
  global block
  set low 1.8
  set high 2.4
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  puts [format "Outline: %.3f x %.3f um, aspect %.2f (accepted %.1f to %.1f)" $width $height $aspect $low $high]
  if { ![[$block getDieAreaPolygon] isRect] } {
    fail "the die is not a rectangle"
  }
  if { $aspect < $low || $aspect > $high } {
    fail [format "aspect %.2f is outside %.1f to %.1f" $aspect $low $high]
  }

  set rules {
    requests {req*} west
    results {rsp*} east
    AHB-Lite {ahb_*} south
    "clocks, resets and test" {clk hclk rst_n hresetn scan_en test_mode scan_in* scan_out*} south
  }
  set counts [dict create]
  set wrong 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {label patterns side} $rules {
      foreach pattern $patterns {
        if { [string match $pattern [regsub {\[[0-9]+\]$} $name {}]] } {
          set expected $side
          set group $label
        }
      }
      if { $expected ne "" } {
        break
      }
    }
    if { $expected eq "" } {
      fail "pin $name belongs to no pin group"
      continue
    }
    set edges [pin_edges $bterm]
    dict incr counts [list $group $expected]
    if { $edges ne $expected } {
      incr wrong
      if { $wrong <= 10 } {
        fail "pin $name is on [expr {[llength $edges] ? $edges : "no edge"}], expected $expected"
      }
    }
  }
  dict for {key count} $counts {
    lassign $key group side
    puts "  $group: $count pins, expected on the $side edge"
  }
  puts "Pin edges: $wrong pins on a wrong edge"
  if { $wrong > 10 } {
    fail "$wrong pins in all are on a wrong edge"
  }
}

# M7 TRACKS KEPT FOR THE CHIP
# A track is free when no M7 shape of ours, signal or supply, wire or via
# enclosure, comes within the layer's spacing of a minimum-width wire on it
# anywhere along the die.
proc via_boxes { via x y } {
  global m7
  set boxes {}
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] eq $m7 } {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] \
        [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

proc m7_boxes {} {
  global block m7
  set signal {}
  set supply {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          lappend supply {*}[via_boxes $via {*}[$box getViaXY]]
        } elseif { [$box getTechLayer] eq $m7 } {
          lappend supply [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          lappend signal {*}[via_boxes $via {*}[$shape getViaXY]]
        } elseif { [$shape getTechLayer] eq $m7 } {
          lappend signal [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  return [list $signal $supply]
}

proc check_m7 {} {
  global block m7
  set m7 [[ord::get_db_tech] findLayer M7]
  if { [$m7 getDirection] ne "VERTICAL" } {
    fail "M7 is not a vertical layer"
    return
  }
  set tracks [[$block findTrackGrid $m7] getGridX]
  set track_count [llength $tracks]
  set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      incr routed
    }
  }
  lassign [m7_boxes] signal supply
  puts "M7: $track_count tracks, [llength $signal] signal shapes on $routed routed nets, [llength $supply] supply shapes"
  if { $track_count == 0 } {
    fail "no M7 track grid"
    return
  }
  if { $routed == 0 } {
    fail "the database has no routed signal nets, so the M7 figure needs the routed top"
  }

  # Tracks blocked by each shape, as a difference array over track indices
  set marks [lrepeat [expr {$track_count + 1}] 0]
  set blocked_by [dict create signal 0 supply 0]
  foreach kind {signal supply} boxes [list $signal $supply] {
    set own [lrepeat [expr {$track_count + 1}] 0]
    foreach box $boxes {
      lassign $box x_low x_high
      set first [lsearch -integer -sorted -bisect $tracks [expr {$x_low - $reach}]]
      if { $first < 0 || [lindex $tracks $first] <= $x_low - $reach } {
        incr first
      }
      set last [lsearch -integer -sorted -bisect $tracks [expr {$x_high + $reach - 1}]]
      if { $last >= $first } {
        lset marks $first [expr {[lindex $marks $first] + 1}]
        lset marks [expr {$last + 1}] [expr {[lindex $marks [expr {$last + 1}]] - 1}]
        lset own $first [expr {[lindex $own $first] + 1}]
        lset own [expr {$last + 1}] [expr {[lindex $own [expr {$last + 1}]] - 1}]
      }
    }
    set depth 0
    set count 0
    for { set index 0 } { $index < $track_count } { incr index } {
      incr depth [lindex $own $index]
      if { $depth > 0 } {
        incr count
      }
    }
    dict set blocked_by $kind $count
  }
  set depth 0
  set free 0
  for { set index 0 } { $index < $track_count } { incr index } {
    incr depth [lindex $marks $index]
    if { $depth == 0 } {
      incr free
    }
  }
  set fraction [expr {double($free) / $track_count}]
  puts [format "M7 free tracks: %d of %d, %.1f%% (at least a third); signal shapes block %d tracks, supply shapes %d" \
    $free $track_count [expr {100.0 * $fraction}] [dict get $blocked_by signal] [dict get $blocked_by supply]]
  if { 3 * $free < $track_count } {
    fail [format "only %d of %d M7 tracks are free, under a third" $free $track_count]
  }

  # Reservation blockages, and any M7 shape inside them
  set reserved_tracks 0
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $m7 } {
      continue
    }
    lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    foreach x $tracks {
      if { $x >= [$box xMin] && $x <= [$box xMax] } {
        incr reserved_tracks
      }
    }
  }
  set intruders 0
  foreach shape [concat $signal $supply] {
    lassign $shape x_low x_high y_low y_high
    foreach stripe $stripes {
      lassign $stripe left right bottom top
      if { $x_low < $right && $left < $x_high && $y_low < $top && $bottom < $y_high } {
        incr intruders
        break
      }
    }
  }
  puts "M7 reservation: $reserved_tracks tracks in [llength $stripes] blockages, $intruders M7 shapes inside them"
  if { $intruders > 0 } {
    fail "$intruders M7 shapes lie inside the reservation blockages"
  }
}

# MAIN
set failures 0
set checks_by_level {
  lpm_group {slvt utilization}
  lpm_root {slvt utilization}
  dalmatian_lpm {slvt channels outline m7}
}
if { [catch {
  set level $::env(LEVEL)
  set odb_file $::env(CHECK_ODB)
  if { ![dict exists $checks_by_level $level] } {
    error "unknown LEVEL $level"
  }
  set checks [dict get $checks_by_level $level]
  if { [info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne "" } {
    set checks $::env(CHECK_TARGETS)
  }
  foreach check $checks {
    if { $check ni [dict get $checks_by_level $level] } {
      error "target $check does not apply to $level"
    }
  }
  if { ![file exists $odb_file] } {
    error "no database $odb_file"
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "Level $level, targets $checks, database $odb_file"
  foreach check $checks {
    check_$check
  }
} message] } {
  puts "check_targets: FAIL, $message"
  exit 1
}

if { $failures > 0 } {
  puts "check_targets: FAIL, $failures findings"
  exit 1
}
puts "check_targets: PASS"
