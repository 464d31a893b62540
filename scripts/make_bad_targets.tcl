read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set kind $::env(BAD_KIND)

if { $kind eq "top" } {
  # WIDE CHANNEL
  # The last group moves east until its channel is 15 um wide.
  set west [[$block findInst u_group2] getBBox]
  set inst [$block findInst u_group3]
  lassign [$inst getLocation] x y
  set shift [expr {[$west xMax] + 15 * $dbu - [[$inst getBBox] xMin]}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
  puts [format "Moved u_group3 by %.3f um east" [expr {double($shift) / $dbu}]]

  # RESULT PIN ON THE SOUTH EDGE
  place_pin -pin_name rsp0_valid -layer M5 -location [list [expr {double([$die xMax]) / $dbu - 50}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  puts "Moved pin rsp0_valid to the south edge"

  # M7 WIRE ACROSS THE DIE
  # A signal wire that runs east-west on M7 blocks every M7 track.
  set tech [ord::get_db_tech]
  set net [[$block findBTerm {req0_valid}] getNet]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M7] ROUTED
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  $encoder addPoint [expr {[$die xMin] + 1000}] $y
  $encoder addPoint [expr {[$die xMax] - 1000}] $y
  $encoder end
  puts "Routed [$net getName] on M7 across the die"
} elseif { $kind eq "outline" } {
  # SQUARE DIE
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
  puts "Die made [expr {[$die dx] / $dbu}] um tall"
} elseif { $kind eq "slvt" } {
  # LOGIC CELLS ON SLVT
  # Every logic cell with an SLVT twin takes it, up to 40% of them.
  set db [ord::get_db]
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend logic $inst
    }
  }
  set goal [expr {int(0.40 * [llength $logic])}]
  set swapped 0
  foreach inst $logic {
    if { $swapped >= $goal } {
      break
    }
    set name [[$inst getMaster] getName]
    if { [regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name] } {
      set twin [$db findMaster $twin_name]
      if { $twin ne "NULL" && [$inst swapMaster $twin] } {
        incr swapped
      }
    }
  }
  puts "Swapped $swapped of [llength $logic] logic cells to SLVT"
} elseif { $kind eq "utilization" } {
  # CORE 8% NARROWER
  set core [$block getCoreArea]
  set width [expr {int(0.92 * [$core dx])}]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
  puts "Core made [expr {double($width) / $dbu}] um wide"
} elseif { $kind eq "clock" } {
  # SRAM CLOCK BEHIND A CHAIN
  # One macro's clock pin is fed through twelve buffers at its own place,
  # so it lags the registers that drive it.
  set master [$db findMaster BUFx2_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if { [string match fakeram* [[$inst getMaster] getName]] } {
      set iterm [$inst findITerm clk]
      set feed [$iterm getNet]
      lassign [$inst getLocation] x y
      for { set stage 0 } { $stage < 12 } { incr stage } {
        set buffer [odb::dbInst_create $block $master bad_clock_delay_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block bad_clock_delay_net_$stage]
        [$buffer findITerm Y] connect $feed
      }
      $iterm disconnect
      $iterm connect $feed
      puts "Fed [$inst getName]/clk through 12 buffers"
      break
    }
  }
} else {
  error "unknown BAD_KIND $kind"
}

write_db $::env(BAD_ODB)
