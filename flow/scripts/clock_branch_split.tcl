# A branch net of the tree whose leaf buffers lie more than
# CLOCK_BRANCH_REACH um from its driver hands the far ones, two or more, to
# a second driver of the same cell at their centre, fed from the first
# driver's input. The long wire then ends on one input, not on a trunk
# shared by several leaves, and the far leaves keep their depth in the
# tree. In S6's group the branch clknet_3_3__leaf_clk_regs reached leaves up
# to 88 um away, and on the extracted wires their inputs took twice their
# estimated slew (164.6 ps for 84.6 at SS), so that their registers came 30
# to 44 ps late. A repeater on the branch itself put them 36 to 41 ps late
# on the estimates already.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_BRANCH_REACH) * $dbu}]

proc branch_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BRANCHES WITH FAR LEAVES
set branches {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers $iterm
    }
  }
  if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [branch_point $driver] driver_x driver_y
  set far {}
  foreach iterm $buffers {
    lassign [branch_point $iterm] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
      lappend far $iterm
    }
  }
  if { [llength $far] >= 2 } {
    lappend branches [list $net $driver $far]
  }
}

# FAR DRIVERS
set drivers 0
foreach branch $branches {
  lassign $branch net driver far
  set master [[$driver getInst] getMaster]
  set input [[[$driver getInst] findITerm A] getNet]
  if { $input eq "NULL" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [branch_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $far] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]
  set name [string map {/ _ \\ {} [ _ ] _ $ _} [$net getName]]_far
  set far_driver [odb::dbInst_create $block $master $name]
  $far_driver setLocation $x $y
  $far_driver setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$far_driver findITerm A] connect $input
  [$far_driver findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  incr drivers
  utl::info FLW 145 [format "Clock branches: %s hands %d leaf buffers over %.0f um away to %s at (%.1f, %.1f)" \
    [$net getName] [llength $far] $::env(CLOCK_BRANCH_REACH) $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
utl::info FLW 146 "Clock branches: $drivers far drivers."
