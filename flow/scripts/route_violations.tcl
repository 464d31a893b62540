# Nets named in a detailed-routing report, supply nets left out
proc route_violation_nets { block report } {
  set nets [dict create]
  if { ![file exists $report] } {
    return $nets
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    foreach { match name } [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return $nets
}

# Routing obstructions over the violations that name a supply net, grown
# by 0.2 um on each side. In run S5 the root's last five violations
# were M3 wires on the one track between the via stacks of a VSS and a VDD
# strap 72 nm apart, which every round of the router took again.
proc route_supply_obstructions { block report } {
  set obstructions {}
  if { ![file exists $report] } {
    return $obstructions
  }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round(0.2 * $dbu)}]
  set stream [open $report]
  set supply 0
  foreach line [split [read $stream] "\n"] {
    if { [regexp {srcs:} $line] } {
      set supply [regexp {net:(VDD|VSS)\M} $line]
    }
    if { $supply && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line match x1 y1 x2 y2 layer_name] } {
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
        [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
      set supply 0
    }
  }
  close $stream
  return $obstructions
}

# Signal nets with a wire on an obstruction's layer inside it or within
# 50 nm of it. Their wires would break the obstruction, so they are routed
# again too.
proc route_obstructed_nets { block obstructions } {
  set nets [dict create]
  set near [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set found 0
    while { !$found && [$itr getNextPath $path] } {
      while { [$itr getNextShape $shape] } {
        set wire_shape [$shape cget -shape]
        if { [$wire_shape isVia] } {
          continue
        }
        foreach obstruction $obstructions {
          set box [$obstruction getBBox]
          if { [$wire_shape getTechLayer] eq [$box getTechLayer] &&
               [$wire_shape xMin] < [$box xMax] + $near && [$wire_shape xMax] > [$box xMin] - $near &&
               [$wire_shape yMin] < [$box yMax] + $near && [$wire_shape yMax] > [$box yMin] - $near } {
            set found 1
            break
          }
        }
        if { $found } {
          break
        }
      }
    }
    if { $found } {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
