# Sign-off holds every register on a port path within 5% of the period of
# the mean register clock arrival, at every corner. A port register more
# than PORT_CLOCK_SPREAD ps off the mean at the fast or the slow corner, and
# any register farther than 60 um from its leaf buffer, moves to a leaf of
# the same branch within CLOCK_LEAF_REACH whose registers are nearest the
# mean at both corners, a micron of distance counting as 0.2 ps.
#
# The route repair runs it again on the extracted routing, with
# ::port_leaves_routed set: the leaves' routed wires, not their estimates,
# then give the arrivals, the spread is PORT_CLOCK_SPREAD_ROUTED, no feed is
# added, and ::port_leaf_nets names the leaves whose sinks changed, so that
# their wires are routed again. The route touch-up runs it once more on
# the final routing's extraction (route_touchup.tcl, TOUCHUP_PORT_CLOCK).

source /opt/signoff/sdc.tcl

set routed [expr {[info exists ::port_leaves_routed] && $::port_leaves_routed}]
set ::port_leaf_nets {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spread [expr {$routed ? $::env(PORT_CLOCK_SPREAD_ROUTED) : $::env(PORT_CLOCK_SPREAD)}]
set reach [expr {int($::env(CLOCK_LEAF_REACH) * $dbu)}]
set far [expr {60 * $dbu}]
set leaf_limit $::env(CLOCK_LEAF_SINKS)
# A move is timed on the destination's arrivals before it, so on the routed
# wires a leaf takes at most PORT_CLOCK_ROUTED_TAKES registers.
set takes [expr {$routed && [info exists ::env(PORT_CLOCK_ROUTED_TAKES)] ? $::env(PORT_CLOCK_ROUTED_TAKES) : -1}]
set taken [dict create]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if { !$routed } {
  estimate_parasitics -placement
}

# Latency at each corner in ps, {slow S fast F}
# Latency of clk at each corner in ps, {slow S fast F}; empty for a
# register of another clock (the top's hclk), which then never moves.
proc corner_latencies { pin } {
  get_property $pin arrival_max_rise
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { [dict exists $latencies clk] } {
    return [dict map {corner time} [dict get $latencies clk] { expr {$time * 1e12} }]
  }
  return {}
}

proc point { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# First net above the leaf that a clock gate or the port drives
proc branch { net } {
  while { [set iterm [driver $net]] ne "" } {
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc offset { latencies means } {
  set worst 0.0
  dict for {corner mean} $means {
    if { [dict exists $latencies $corner] } {
      set worst [expr {max($worst, abs([dict get $latencies $corner] - $mean))}]
    }
  }
  return $worst
}

set means [dict create]
foreach corner {slow fast} {
  dict set means $corner [expr {[sta::time_ui_sta [mean_clock_arrival clk $corner]] * 1e12}]
}

# PORT REGISTERS
# The test controls are held by case analysis in every signed-off mode.
set port_pins {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] in {scan_en test_mode} } {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    set clock [sta::find_pin "[get_full_name [get_cells -of_objects $end]]/CLK"]
    if { $clock ne "NULL" && $clock ne "" && [get_property $clock is_register_clock] } {
      dict set port_pins [get_full_name $clock] $clock
    }
  }
}
foreach port [all_outputs] {
  foreach startpoint [get_fanin -to $port -startpoints_only -flat] {
    # A partition's or an SRAM's clock pin is no register of this level.
    if { [get_property $startpoint is_register_clock] && ![[[sta::sta_to_db_pin $startpoint] getInst] isBlock] } {
      dict set port_pins [get_full_name $startpoint] $startpoint
    }
  }
}

# LEAVES BY BRANCH
# A leaf's arrival is the mean of its registers' at each corner.
set leaves [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [driver $net] eq "" } {
    continue
  }
  set sums [dict create]
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    dict for {corner latency} [corner_latencies $pin] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $latency}]
    }
    incr count
  }
  if { $count && [dict size $sums] } {
    dict lappend leaves [branch $net] [list $net [point [driver $net]] \
      [dict map {corner sum} $sums { expr {$sum / $count} }] [expr {[llength [$net getITerms]] - 1}]]
  }
}

# MOVES
set sinks [dict create]
dict for {root entries} $leaves {
  foreach entry $entries {
    dict set sinks [[lindex $entry 0] getName] [lindex $entry 3]
  }
}
set moved 0
set worst_before 0.0
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [driver $net] eq "" } {
    continue
  }
  set source [point [driver $net]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set is_port [dict exists $port_pins [get_full_name $pin]]
    set own [offset [corner_latencies $pin] $means]
    if { $is_port } {
      set worst_before [expr {max($worst_before, $own)}]
    }
    if { ($is_port && $own > $spread) || [distance [point $iterm] $source] > $far } {
      lappend candidates [list $iterm $net $own]
    }
  }
}
foreach candidate $candidates {
  lassign $candidate iterm net own
  set location [point $iterm]
  set best ""
  set best_score [expr {$own - 5.0}]
  foreach leaf [dict get $leaves [branch $net]] {
    lassign $leaf other other_location latencies
    set span [distance $location $other_location]
    if { $other eq $net || $span > $reach || [dict get $sinks [$other getName]] >= $leaf_limit } {
      continue
    }
    if { $takes >= 0 && [dict exists $taken [$other getName]] && [dict get $taken [$other getName]] >= $takes } {
      continue
    }
    set score [expr {[offset $latencies $means] + 0.2 * $span / $dbu}]
    if { $score < $best_score } {
      set best $other
      set best_score $score
    }
  }
  set register [[$iterm getInst] getName]
  if { $best eq "" } {
    utl::info FLW 134 [format "Port clock leaves: %s, %.1f ps off the mean on %s, has no better leaf within reach" \
      $register $own [$net getName]]
  } else {
    utl::info FLW 135 [format "Port clock leaves: %s, %.1f ps off the mean, from %s to %s (score %.1f ps)" \
      $register $own [$net getName] [$best getName] $best_score]
  }
  if { $best ne "" } {
    $iterm disconnect
    $iterm connect $best
    dict incr sinks [$net getName] -1
    dict incr sinks [$best getName]
    dict incr taken [$best getName]
    lappend ::port_leaf_nets [$net getName] [$best getName]
    incr moved
  }
}
set ::port_leaf_nets [lsort -unique $::port_leaf_nets]
if { !$routed } {
  estimate_parasitics -placement
}

# FEEDS OF THEIR OWN
# On the free-running tree, a register that found no leaf within reach
# gets a buffer beside it, and a port register still off the mean has its
# leaf buffer fed anew. Both feeds aim at the mean at the fast corner and
# come from hang_pin in sram_clock_taps.tcl.
set fed {}
foreach candidate [expr {$routed ? {} : $candidates}] {
  set free_nets [lmap entry $::sram_tree_nets { [lindex $entry 0] getName }]
  lassign $candidate iterm
  set net [$iterm getNet]
  set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
  set source [driver $net]
  if { [lsearch -exact $free_nets [$net getName]] < 0 || $source eq "" } {
    continue
  }
  set prefix [string map {/ _ \\ {} [ _ ] _ $ _} [[$iterm getInst] getName]]_clock
  if { [distance [point $iterm] [point $source]] > $far } {
    lassign [point $iterm] x y
    set buffer [odb::dbInst_create $block $::sram_clock_master ${prefix}_buffer]
    $buffer setLocation $x [expr {$y + [$::sram_clock_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set own_net [odb::dbNet_create $block ${prefix}_net]
    $own_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm Y] connect $own_net
    $iterm connect $own_net
    hang_pin [get_full_name $pin] [$buffer findITerm A] $prefix [dict get $means fast]
    lappend fed [get_full_name $pin]
  } elseif { [dict exists $port_pins [get_full_name $pin]] && [offset [corner_latencies $pin] $means] > $spread } {
    set leaf_input [[$source getInst] findITerm A]
    if { $leaf_input eq "NULL" || [lsearch -exact $fed [$net getName]] >= 0 } {
      continue
    }
    $leaf_input disconnect
    hang_pin [get_full_name $pin] $leaf_input [$net getName] [dict get $means fast]
    lappend fed [$net getName]
  }
}

# DELAYS OF THEIR OWN, ON THE ROUTED WIRES
# A port register that is still more than the spread before the mean at
# both corners takes buffers of PORT_CLOCK_DELAY_BUFFER ahead of its clock
# pin, one at a time while they bring it nearer the mean, at most three.
# The top's upd_write register sat 46.1 ps before the mean at FF on a leaf
# of the update engine's clock gate, with no leaf of that gate within reach
# (run T11).
# ::port_leaves_delays set to 0 (the partitions' route touch-up, which
# places no cell) leaves them out.
set delays [expr {$routed && [info exists ::env(PORT_CLOCK_DELAY_BUFFER)] && \
  (![info exists ::port_leaves_delays] || $::port_leaves_delays)}]
set delayed 0
foreach pin [expr {$delays ? [dict values $port_pins] : {}}] {
  set latencies [corner_latencies $pin]
  if { ![dict size $latencies] } {
    continue
  }
  set early 1
  dict for {corner mean} $means {
    if { [dict get $latencies $corner] >= $mean } {
      set early 0
    }
  }
  set own [offset $latencies $means]
  if { !$early || $own <= $spread } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  set master [[ord::get_db] findMaster $::env(PORT_CLOCK_DELAY_BUFFER)]
  set prefix [string map {/ _ \\ {} [ _ ] _ $ _} [$register getName]]_clock_delay
  set before $own
  for { set index 0 } { $index < 3 } { incr index } {
    set source [$iterm getNet]
    lassign [$register getLocation] x y
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set own_net [odb::dbNet_create $block ${prefix}_${index}_net]
    $own_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $own_net
    $iterm disconnect
    $iterm connect $own_net
    set now [offset [corner_latencies $pin] $means]
    if { $now >= $own } {
      $iterm disconnect
      $iterm connect $source
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbNet_destroy $own_net
      odb::dbInst_destroy $buffer
      break
    }
    lappend ::port_leaf_nets [$source getName] [$own_net getName]
    set own $now
  }
  if { $own < $before } {
    incr delayed
    utl::info FLW 140 [format "Port clock leaves: %s, %.1f ps before the mean, takes %d delay buffers, now %.1f ps off" \
      [$register getName] $before $index $own]
  }
}
set ::port_leaf_nets [lsort -unique $::port_leaf_nets]

# GATED BRANCHES
# Leaves behind a clock gate may only take registers of the same gate, and
# the tree builder does not balance a gated branch against the free-running
# tree. In S5's root the far leaves of the hold-sum gate came 39.5 ps after
# the mean on placement estimates and 43.7 ps after it routed, with no leaf
# of the gate within reach. Such a gate's clock input is fed anew from the
# free-running tree, so that its port registers' offsets centre on the mean.
set gates_fed 0
foreach branch_name [expr {$routed ? {} : [dict keys $leaves]}] {
  set branch_net [$block findNet $branch_name]
  if { $branch_net eq "NULL" || [set gate_output [driver $branch_net]] eq "" } {
    continue
  }
  set gate [$gate_output getInst]
  set gate_clock [$gate findITerm CLK]
  if { ![string match ICG* [[$gate getMaster] getName]] || $gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL" } {
    continue
  }
  set offsets {}
  set worst_pin ""
  set worst_offset 0.0
  foreach pin [dict values $port_pins] {
    set pin_net [[sta::sta_to_db_pin $pin] getNet]
    if { $pin_net eq "NULL" || [branch $pin_net] ne $branch_name } {
      continue
    }
    set latencies [corner_latencies $pin]
    if { ![dict size $latencies] } {
      continue
    }
    dict for {corner mean} $means {
      lappend offsets [expr {[dict get $latencies $corner] - $mean}]
    }
    set own [offset $latencies $means]
    if { $own > $worst_offset } {
      set worst_offset $own
      set worst_pin $pin
    }
  }
  if { $worst_offset <= $spread } {
    continue
  }
  set high [tcl::mathfunc::max {*}$offsets]
  set low [tcl::mathfunc::min {*}$offsets]
  set centred [expr {($high - $low) / 2.0}]
  if { $centred > $worst_offset - 5.0 } {
    utl::info FLW 136 [format "Port clock leaves: gate %s, port registers %.1f to %.1f ps off the mean, left as built" \
      [$gate getName] $low $high]
    continue
  }
  set target [expr {[dict get [corner_latencies $worst_pin] fast] - ($high + $low) / 2.0}]
  set prefix [string map {/ _ \\ {} [ _ ] _ $ _} [$gate getName]]_clock
  $gate_clock disconnect
  hang_pin [get_full_name $worst_pin] $gate_clock $prefix $target
  incr gates_fed
  utl::info FLW 137 [format "Port clock leaves: gate %s fed anew, port registers were %.1f to %.1f ps off the mean, %s now at %.1f ps off" \
    [$gate getName] $low $high [get_full_name $worst_pin] [offset [corner_latencies $worst_pin] $means]]
}

set worst_after 0.0
set worst_after_pin ""
foreach pin [dict values $port_pins] {
  set own [offset [corner_latencies $pin] $means]
  if { $own > $worst_after } {
    set worst_after $own
    set worst_after_pin [get_full_name $pin]
  }
}
utl::info FLW 133 [format "Port clock leaves: %d of %d registers moved, %d fed anew, %d delayed, %d clock gates fed anew, port registers at most %.1f ps off the mean before, %.1f after (%s)" \
  $moved [llength $candidates] [llength $fed] $delayed $gates_fed $worst_before $worst_after $worst_after_pin]
