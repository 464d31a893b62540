set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY MASTER
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(MACRO_MASTER) } {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# GRIDS
# x on the site grid. y on 2.16 um, the common multiple of the 0.27 um rows
# and the 0.048 um M4 tracks, so that the macros' M4 pins sit on tracks.
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set y_grid 2.16
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# COLUMN WIDTHS
# MACRO_COLUMNS lists each column's orientation and macro count, west to
# east. R0 has the pins on the west edge, MY on the east edge. A logic column
# lies between two columns whose pins face each other, and the two columns
# of a back-to-back pair are two halos apart.
set orients {}
set counts {}
foreach { orient count } $::env(MACRO_COLUMNS) {
  lappend orients $orient
  lappend counts $count
}
set column_count [llength $orients]
if { [tcl::mathop::+ {*}$counts] != [llength $macros] } {
  error "Macro placement: MACRO_COLUMNS holds [tcl::mathop::+ {*}$counts] macros, the netlist [llength $macros]"
}
set logic_columns 0
set back_to_back 0
for { set i 0 } { $i < $column_count - 1 } { incr i } {
  if { [lindex $orients $i] eq "MY" && [lindex $orients $i+1] eq "R0" } {
    incr logic_columns
  } else {
    incr back_to_back
  }
}
set logic_width [expr {($core_right - $core_left - $column_count * $macro_width - \
  $back_to_back * 2 * $halo_x) / $logic_columns}]
if { $logic_width < 4 * $halo_x } {
  error [format "Macro placement: logic columns of %.2f um leave no room between the halos" $logic_width]
}

# PLACEMENT
# Columns fill from the north edge down, which leaves a channel of rows along
# the south edge for the port registers.
set step [expr {ceil(($macro_height + $halo_y) / $y_grid) * $y_grid}]
set top_y [expr {floor(($core_top - $macro_height) / $y_grid) * $y_grid}]
set x $core_left
set index 0
for { set column 0 } { $column < $column_count } { incr column } {
  set orient [lindex $orients $column]
  set count [lindex $counts $column]
  set site_x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  if { $column == $column_count - 1 } {
    set site_x [expr {$core_left + floor(($core_right - $macro_width - $core_left) / $site_width) * $site_width}]
  }
  for { set slot 0 } { $slot < $count } { incr slot } {
    set y [expr {$top_y - ($count - 1 - $slot) * $step}]
    set name [lindex $macros $index]
    place_macro -macro_name $name -location [list [format %.3f $site_x] [format %.3f $y]] \
      -orientation $orient
    puts [format "Macro placement: %-50s %s at (%.3f, %.3f)" $name $orient $site_x $y]
    incr index
  }
  set x [expr {$x + $macro_width}]
  if { $column < $column_count - 1 } {
    if { $orient eq "MY" && [lindex $orients $column+1] eq "R0" } {
      set x [expr {$x + $logic_width}]
    } else {
      set x [expr {$x + 2 * $halo_x}]
    }
  }
}
puts [format "Macro placement: %d columns, logic columns %.2f um between macros, %.2f um of rows" \
  $column_count $logic_width [expr {$logic_width - 2 * $halo_x}]]

# TIE CELLS
# The floorplan step places each tie cell at its load, and a tie cell for an
# SRAM's unused write-data bit then sits on the macro, off the rows, before
# the macro is placed. They are left to the global placer.
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_TIELOW" || [$master getType] eq "CORE_TIEHIGH" ||
       [string match TIE* [$master getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus NONE
      incr ties
    }
  }
}
puts "Macro placement: $ties tie cells left to the placer"
