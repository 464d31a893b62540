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
