set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(ECO_SPARE_REGION) {expr {round($value * $dbu)}}] x0 y0 x1 y1

# SPARE MIX
# Each group of twelve spares shares one tie-low cell. XOR2 is in the mix
# because the read data rebuild is an XOR of a data and a sum bank.
set group_masters {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1
  AOI22x1 OAI22x1 INVx1 INVx1 BUFx2 XOR2x1
}
set groups $::env(ECO_SPARE_GROUPS)

# SPARES
# Groups stand on a lattice over the region; detailed placement legalizes
# them. Inputs are tied low and the cells are dont_touch, so that repair
# neither sizes nor removes them.
set columns [expr {max(1, int(sqrt($groups * double($x1 - $x0) / ($y1 - $y0))))}]
set rows [expr {int(ceil(double($groups) / $columns))}]
set count 0
set spares {}
set spare_nets {}
for { set group 0 } { $group < $groups } { incr group } {
  set x [expr {$x0 + ($group % $columns + 0.5) * ($x1 - $x0) / $columns}]
  set y [expr {$y0 + ($group / $columns + 0.5) * ($y1 - $y0) / $rows}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] eco_spare_tie_$group]
  $tie setLocation [expr {int($x)}] [expr {int($y)}]
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block eco_spare_tie_${group}_net]
  [$tie findITerm L] connect $tie_net

  set offset 0
  foreach name $group_masters {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    set spare [odb::dbInst_create $block $master [format eco_spare_%03d $count]]
    $spare setLocation [expr {int($x) + $offset}] [expr {int($y)}]
    $spare setPlacementStatus PLACED
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] } { $iterm connect $tie_net }
    }
    lappend spares $spare
    incr offset [$master getWidth]
    incr count
  }
  lappend spares $tie
  lappend spare_nets $tie_net
}
utl::info FLW 300 "ECO spares: $count cells in $groups groups over [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] um."

# ROOM FOR THE ECO
# Hard placement blockages, in upright strips across the region, keep free
# rows for the ECO's own cells through every later legalization. The ECO
# removes them before it places its cells.
set strip_width [expr {round($::env(ECO_ROOM_STRIP_WIDTH) * $dbu)}]
set strips $::env(ECO_ROOM_STRIPS)
for { set strip 1 } { $strip <= $strips } { incr strip } {
  set x [expr {$x0 + $strip * ($x1 - $x0) / ($strips + 1) - $strip_width / 2}]
  odb::dbBlockage_create $block $x $y0 [expr {$x + $strip_width}] $y1
}
utl::info FLW 301 "ECO room: $strips blockage strips of $::env(ECO_ROOM_STRIP_WIDTH) um."

global_connect

# Supply connections come first, since global_connect leaves dont_touch
# instances alone (572 supply pins were left open).
foreach spare $spares {
  $spare setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
