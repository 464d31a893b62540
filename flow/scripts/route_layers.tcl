# VERTICAL LAYERS FOR THE LOGIC COLUMNS
# The SRAM columns send their data up and down the logic columns between
# them, so global routing met its overflow on M3 and M5 while M2, M4 and M6
# stayed under a third full. The vertical layers keep more of their tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.25

# TRACKS BESIDE THE MACROS
# The root's last M3 track outside each macro edge lies 27 or 29 nm from
# it. It takes a wire, but a via on it breaks M2 or M4 spacing to the
# macro, and the router turned a net there in the crowded pin channel
# (run R4). Such tracks are blocked along each macro and past its corners.
proc block_edge_tracks { block layer reach } {
  set grid [$block findTrackGrid $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set blocked 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$layer getDirection] eq "VERTICAL" } {
      set tracks [$grid getGridX]
      set low [$box xMin]
      set high [$box xMax]
      set start [expr {[$box yMin] - $reach}]
      set end [expr {[$box yMax] + $reach}]
    } else {
      set tracks [$grid getGridY]
      set low [$box yMin]
      set high [$box yMax]
      set start [expr {[$box xMin] - $reach}]
      set end [expr {[$box xMax] + $reach}]
    }
    set below {}
    set above {}
    foreach track $tracks {
      if { $track < $low && $low - $track < $reach } {
        lappend below $track
      } elseif { $track > $high && $track - $high < $reach } {
        lappend above $track
      }
    }
    set strips {}
    if { [llength $below] > 0 } {
      lappend strips [list [expr {[tcl::mathfunc::min {*}$below] - $half_width}] $low]
    }
    if { [llength $above] > 0 } {
      lappend strips [list $high [expr {[tcl::mathfunc::max {*}$above] + $half_width}]]
    }
    foreach strip $strips {
      lassign $strip from to
      if { [$layer getDirection] eq "VERTICAL" } {
        odb::dbObstruction_create $block $layer $from $start $to $end
      } else {
        odb::dbObstruction_create $block $layer $start $from $end $to
      }
      incr blocked
    }
  }
  utl::info FLW 330 "Tracks beside the macros: $blocked strips blocked on [$layer getName]."
}

# A V3's M4 pad reaches 20 nm across an M3 track and needs 24 nm to the
# macro, a V2's M3 pad 14 nm across an M2 track and 18 nm.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
block_edge_tracks $block [$tech findLayer M3] [expr {round(0.044 * $dbu)}]
block_edge_tracks $block [$tech findLayer M2] [expr {round(0.032 * $dbu)}]

# INCREMENTAL ROUTES WITH OVERFLOW
# The flow routes the nets of its repairs incrementally without
# -allow_congestion, so that overflow from new cells stops the stage
# (GRT-0116). Run S7's group stopped so after 50 hold buffers, where the
# first route had no overflow. The router drops its incremental state
# before it checks the overflow, so here every net is then routed again
# with the stage's own arguments and congestion iterations.
if { [info commands flow_global_route] eq "" } {
  rename global_route flow_global_route
  proc global_route { args } {
    if { "-end_incremental" ni $args } {
      return [flow_global_route {*}$args]
    }
    if { [catch { flow_global_route {*}$args } message] } {
      if { ![string match *GRT-0116* $message] } {
        error $message
      }
      utl::warn FLW 381 "Global route: overflow after an incremental route, so every net is routed again."
      set report [lsearch -inline -glob $args *.rpt]
      flow_global_route {*}[expr {$report ne "" ? [list -congestion_report_file $report] : {}}] {*}$::env(GLOBAL_ROUTE_ARGS)
    }
  }
}
