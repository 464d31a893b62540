read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pixels [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# PLACEMENT
save_image -area [list 0 0 $width $height] -width $pixels $::env(IMAGE_DIR)/$::env(IMAGE_NAME)_placement.png

# POWER GRID AND MACROS
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area [list 0 0 $width $height] -width $pixels $::env(IMAGE_DIR)/$::env(IMAGE_NAME)_grid.png

# PINS, SOUTH EDGE
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -resolution 0.02 -area [list 0 0 $width 25] \
  $::env(IMAGE_DIR)/$::env(IMAGE_NAME)_pins.png

# GLOBAL ROUTE OVERFLOW
# The router's congestion report loads as markers over the placement.
if { [info exists ::env(IMAGE_MARKERS)] && [file exists $::env(IMAGE_MARKERS)] && [file size $::env(IMAGE_MARKERS)] > 0 } {
  gui::set_display_controls "Nets/*" visible false
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route overflow" $::env(IMAGE_MARKERS)]
  gui::select_marker_category $category
  save_image -area [list 0 0 $width $height] -width $pixels $::env(IMAGE_DIR)/$::env(IMAGE_NAME)_congestion.png
}
