read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MOVED MACRO
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 5 * $dbu}] $y
    $inst setPlacementStatus FIRM
    puts "Moved [$inst getName] by 5 um east"
    break
  }
}

# PIN ON THE NORTH EDGE
set die [$block getDieArea]
set box [lindex [[lindex [[$block findBTerm {upd_data[0]}] getBPins] 0] getBoxes] 0]
place_pin -pin_name {upd_data[0]} -layer [[$box getTechLayer] getName] \
  -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] \
  -force_to_die_boundary
puts "Moved pin upd_data\[0\] to the north edge"

# UNDRIVEN ECO NET
foreach net [$block getNets] {
  if { [string match $::env(ECO_KEPT_NETS) [$net getName]] } {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm disconnect
      }
    }
    puts "Disconnected the driver of [$net getName]"
    break
  }
}

write_db $::env(BAD_ODB)
