read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN SHAPES
# Supply pins are the grid's straps and stay out of the pin order.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "port $name has [llength $boxes] pin shapes, one expected"
  }
  set box [lindex $boxes 0]
  set gaps [dict create \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set edge ""
  dict for {side gap} $gaps {
    if {$gap == 0} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    error "port $name does not touch the die edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set along [expr {$edge in {south north} ? $x : $y}]
  lappend pins [list $edge $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}
if {![llength $pins]} {
  error "[$block getName] has no signal ports"
}

# ORDER ALONG EACH EDGE
# West to east on the south and north edges, south to north on the others
set file [open $::env(HANDOFF_PINS) w]
puts $file "port,direction,layer,edge,x_um,y_um,index"
foreach edge {south east north west} {
  set index 0
  foreach pin [lsort -real -index 1 [lsort -index 2 [lsearch -all -inline -index 0 $pins $edge]]] {
    lassign $pin edge along name direction layer x y
    incr index
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $layer $edge $x $y $index]
  }
  puts "Pin order of [$block getName]: $index ports on the $edge edge"
}
close $file
