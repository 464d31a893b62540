# The SRAM clock pins come off the clock net before the tree (cts_prepare.tcl).
# Each now gets a buffer of its own beside its clock pin, fed from the net of
# the register tree whose clock gives the lead of SRAM_CLOCK_LEAD ps over the
# registers that drive the macro's address and enables, at the fast corner.
# A few nets are tried for each macro and the closest lead is kept. The feed
# starts with a buffer at the tapped net's nearest pin, so that the tree sees
# one more buffer input rather than a long wire, and is repeated every 80 um.

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead_target $::env(SRAM_CLOCK_LEAD)
set ::sram_clock_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set offset [expr {round($::env(SRAM_CLOCK_OFFSET) * $dbu)}]
set ::sram_clock_corner fast

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency of the rising clock at a pin at the fast corner, in ps, midway
# between early and late arrival as the port budgets count it. Reading the
# pin's arrival first brings the timing up to date.
proc fast_latency { pin } {
  get_property $pin arrival_max_rise
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $latencies {
    if { [dict exists $corners $::sram_clock_corner] } {
      return [expr {[dict get $corners $::sram_clock_corner] * 1e12}]
    }
  }
  error "SRAM clock taps: no clock at [get_full_name $pin] at corner $::sram_clock_corner"
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# FREE-RUNNING TREE NETS
# From the clock port through buffers only, so that no SRAM hangs behind a
# clock gate or an inverter.
set ::sram_tree_nets {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend pending [$bterm getNet]
    }
  }
}
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver_latency 0.0
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre $iterm]
    if { [$iterm isOutputSignal] } {
      set driver_latency [fast_latency [sta_pin $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend ::sram_tree_nets [list $net $driver_latency $points]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet -of_objects [sta::find_instance [$inst getName]]]
    if { ![$iterm isInputSignal] || $cell eq "" || ![get_property $cell is_buffer] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}

# FEED CHAINS
# Buffers from the tap point towards the SRAM buffer's input, at most 80 um
# apart, and EXTRA more for delay. Within 20 um of the tap the SRAM buffer
# hangs on the net itself unless EXTRA asks for a buffer.
proc make_feed { tap_net tap_point sink_iterm prefix { extra 0 } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master $::sram_clock_master
  set reach [distance $tap_point [centre $sink_iterm]]
  set insts {}
  set net $tap_net
  set count [expr {($reach > 20 * $dbu ? int(ceil(double($reach) / (80 * $dbu))) : 0) + $extra}]
  if { $count } {
    lassign $tap_point tap_x tap_y
    lassign [centre $sink_iterm] sink_x sink_y
    for { set index 0 } { $index < $count } { incr index } {
      set x [expr {$tap_x + ($sink_x - $tap_x) * $index / $count - [$master getWidth] / 2}]
      set y [expr {$tap_y + ($sink_y - $tap_y) * $index / $count - [$master getHeight] / 2}]
      set inst [odb::dbInst_create [ord::get_db_block] $master ${prefix}_feed_$index]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create [ord::get_db_block] ${prefix}_feed_${index}_net]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      lappend insts $inst
    }
  }
  $sink_iterm connect $net
  return $insts
}

proc remove_feed { insts sink_iterm } {
  $sink_iterm disconnect
  foreach inst $insts {
    set output [[$inst findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbNet_destroy $output
    odb::dbInst_destroy $inst
  }
}

proc mean { values } {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc sram_lead { entry } {
  lassign $entry name drivers
  return [expr {[mean [lmap pin $drivers { fast_latency $pin }]] - [fast_latency [sta::find_pin $name/clk]]}]
}

# TAP OF ONE CLOCK PIN
# Feeds BUFFER_INPUT, which clocks PIN, from the free-running tree so that
# PIN's clock arrives at TARGET ps at the fast corner. The estimate that
# ranks the nets counts 15 ps a buffer and 0.15 ps a micron of wire. Up to
# five nets are timed, and each trial's error against the estimate corrects
# it for the next. A feed may take one buffer more than its length needs,
# for 15 ps more. Returns the feed's buffers and the tapped net's name.
proc hang_pin { pin_name buffer_input prefix target } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer_point [centre $buffer_input]

  # A leaf buffer fed anew drives a net of the tree itself. That net and
  # the nets behind it would close a loop and leave its registers without a
  # clock, so they are never tapped.
  set below {}
  set pending {}
  foreach iterm [[$buffer_input getInst] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [lsearch -exact $below [$net getName]] >= 0 } {
      continue
    }
    lappend below [$net getName]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }

  set ranked {}
  foreach entry $::sram_tree_nets {
    lassign $entry net driver_latency points
    if { [lsearch -exact $below [$net getName]] >= 0 } {
      continue
    }
    lassign [lindex [lsort -integer -index 0 [lmap point $points { list [distance $point $buffer_point] $point }]] 0] reach point
    set buffers [expr {$reach > 20 * $dbu ? 1 + int(ceil(double($reach) / (80 * $dbu))) : 1}]
    foreach extra {0 1} {
      lappend ranked [list $net $point [expr {$driver_latency + 15.0 * ($buffers + $extra) + 0.15 * $reach / $dbu}] $extra]
    }
  }
  set best ""
  set errors {}
  set tried {}
  while { [llength $tried] < 5 && ($best eq "" || abs([lindex $best 0]) > 2.0) } {
    set bias [expr {[llength $errors] ? [mean $errors] : 0.0}]
    set next ""
    foreach candidate $ranked {
      lassign $candidate net point estimate extra
      set miss [expr {abs($estimate + $bias - $target)}]
      if { [lsearch -exact $tried "$net $extra"] < 0 && ($next eq "" || $miss < [lindex $next 0]) } {
        set next [list $miss $net $point $estimate $extra]
      }
    }
    lassign $next miss net point estimate extra
    lappend tried "$net $extra"
    set feed [make_feed $net $point $buffer_input $prefix $extra]
    estimate_parasitics -placement
    set arrival [fast_latency [sta::find_pin $pin_name]]
    lappend errors [expr {$arrival - $estimate}]
    if { $best eq "" || abs($arrival - $target) < abs([lindex $best 0]) } {
      set best [list [expr {$arrival - $target}] $net $point $extra]
    }
    remove_feed $feed $buffer_input
  }
  lassign $best miss net point extra
  set feed [make_feed $net $point $buffer_input $prefix $extra]
  estimate_parasitics -placement
  return [list $feed [$net getName]]
}

proc hang_sram { entry } {
  lassign $entry name drivers buffer_input prefix
  set target [expr {[mean [lmap pin $drivers { fast_latency $pin }]] - $::env(SRAM_CLOCK_LEAD)}]
  return [hang_pin $name/clk $buffer_input $prefix $target]
}

# SRAM BUFFERS
# One beside each macro's clock pin, outside the rows' halo
set entries {}
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_iterm [$inst findITerm clk]
  if { [$clock_iterm getNet] ne "NULL" } {
    error "SRAM clock taps: [$inst getName]/clk is still on [[$clock_iterm getNet] getName]"
  }
  set name [$inst getName]

  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend inputs [sta_pin $iterm]
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $start is_register_clock] } {
      lappend drivers $start
    }
  }
  if { ![llength $drivers] } {
    error "SRAM clock taps: no registers drive the address of $name"
  }

  lassign [centre $clock_iterm] pin_x pin_y
  set box [$inst getBBox]
  if { abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) } {
    set buffer_x [expr {[$box xMax] + $offset}]
  } else {
    set buffer_x [expr {[$box xMin] - $offset - [$::sram_clock_master getWidth]}]
  }
  set prefix [string map {/ _ \\ {} [ _ ] _} $name]_clock
  set buffer [odb::dbInst_create $block $::sram_clock_master ${prefix}_buffer]
  $buffer setLocation $buffer_x [expr {$pin_y - [$::sram_clock_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${prefix}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_iterm connect $sram_net
  lappend entries [list $name $drivers [$buffer findITerm A] $prefix]
}

# TAPS
# The feeds of later macros load the tree a little, so a macro whose lead
# then lies more than 7.5 ps off the target is tapped again, up to twice.
set taps {}
foreach entry $entries {
  dict set taps [lindex $entry 0] [hang_sram $entry]
}
for { set round 0 } { $round < 2 } { incr round } {
  set again 0
  foreach entry $entries {
    if { abs([sram_lead $entry] - $lead_target) > 7.5 } {
      lassign [dict get $taps [lindex $entry 0]] feed
      remove_feed $feed [lindex $entry 2]
      dict set taps [lindex $entry 0] [hang_sram $entry]
      incr again
    }
  }
  if { !$again } {
    break
  }
}

set leads {}
foreach entry $entries {
  lassign $entry name drivers
  lassign [dict get $taps $name] feed tap
  set lead [sram_lead $entry]
  lappend leads $lead
  utl::info FLW 131 [format "SRAM clock: %s fed from %s through %d buffers, lead %.1f ps over %d registers" \
    $name $tap [expr {[llength $feed] + 1}] $lead [llength $drivers]]
}
if { [llength $leads] } {
  utl::info FLW 132 [format "SRAM clock: %d macros, leads %.1f to %.1f ps at the fast corner, target %.1f ps" \
    [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $lead_target]
}
