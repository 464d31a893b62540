# SRAM CLOCK LEAD ON THE FINAL WIRES (sourced by route_touchup.tcl when
# TOUCHUP_SRAM_LEAD = 1)
# The SRAM clock taps (sram_clock_taps.tcl) set each macro's lead over the
# registers that drive its address and enables on placement estimates, and
# the routed clock wires then take part of it. In run S7's group the tree
# stage read leads of 22.3 to 32.5 ps at the fast corner, and the final
# extraction -0.7 to 31.8 ps, with g_macro[9]'s earliest driving register
# clocked 7.8 ps after the macro, where the specification asks for none.
#
# Here, on the final extraction, a macro whose earliest driving register is
# clocked less than TOUCHUP_SRAM_LEAD_FLOOR ps after it at the fast corner
# gets the buffers of its feed swapped to the SLVT cell of the same
# footprint, the buffer nearest the macro first, until the floor is met or
# the feed has no buffer left. The feed is the chain of buffers that each
# drive one sink, back from the macro's clock pin to the tapped tree net. A
# swap moves no cell; the nets of the swapped buffers are routed again with
# the touch-up's other swaps. The macro's clock comes earlier at the slow
# corner too, which takes setup slack from the paths into it; the touch-up's
# setup repair runs after this step.

set sram_floor $::env(TOUCHUP_SRAM_LEAD_FLOOR)

# Clock latency at the fast corner in ps, midway between early and late
# arrival, as the clock report reads it. Reading the arrival first brings
# the timing up to date.
proc sram_feed_fast_latency { pin } {
  get_property $pin arrival_max_rise
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $latencies clk fast] } {
    error "SRAM clock lead: no clk arrival at [get_full_name $pin] at the fast corner"
  }
  return [expr {[dict get $latencies clk fast] * 1e12}]
}

# The macro's lead over its earliest driving register, in ps.
proc sram_feed_earliest_lead { inst registers } {
  set macro [sram_feed_fast_latency [sta::find_pin [$inst getName]/clk]]
  set earliest ""
  foreach register $registers {
    set latency [sram_feed_fast_latency $register]
    if { $earliest eq "" || $latency < $earliest } {
      set earliest $latency
    }
  }
  return [expr {$earliest - $macro}]
}

# Buffers of the feed, nearest the macro first.
proc sram_feed_buffers { iterm } {
  set buffers {}
  set net [$iterm getNet]
  while { $net ne "NULL" && [llength [$net getITerms]] == 2 } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set cell [get_lib_cells -quiet -of_objects [sta::find_instance [$driver getName]]]
    if { $cell eq "" || ![get_property $cell is_buffer] } {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

set sram_db [ord::get_db]
set sram_swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fakeram* [$master getName]] } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set registers [get_fanin -to $inputs -startpoints_only -flat]
  if { ![llength $registers] } {
    error "SRAM clock lead: no driving register found for [$inst getName]"
  }
  set before [sram_feed_earliest_lead $inst $registers]
  set lead $before
  set swapped {}
  foreach buffer [sram_feed_buffers [$inst findITerm clk]] {
    if { $lead >= $sram_floor } {
      break
    }
    set name [[$buffer getMaster] getName]
    if { ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster] } {
      continue
    }
    set new [$sram_db findMaster $faster]
    if { $new eq "NULL" || [$new getWidth] != [[$buffer getMaster] getWidth] } {
      continue
    }
    $buffer swapMaster $new
    lappend swapped "[$buffer getName] $name to $faster"
    incr sram_swaps
    set lead [sram_feed_earliest_lead $inst $registers]
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [llength $swapped] } {
    utl::info FLW 366 [format "SRAM clock lead: %s earliest register %.1f ps, after %d feed buffers to SLVT %.1f ps (%s)" \
      $name $before [llength $swapped] $lead [join $swapped {, }]]
  }
  if { $lead < $sram_floor } {
    utl::warn FLW 367 [format "SRAM clock lead: %s earliest register %.1f ps, under the floor of %.1f ps with no feed buffer left" \
      $name $lead $sram_floor]
  }
}
utl::info FLW 368 "SRAM clock lead: $sram_swaps feed buffers swapped to SLVT."
