# Layout picture

read_db $::env(FLOW_BUILD_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Hide the supply straps, which would cover the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Draw 8 pixels a micron, since the viewer leaves out cells under a pixel
# high. The off-screen view has no size of its own, so name the area too.
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
save_image -width [expr {round(8 * $width)}] -area [list 0 0 $width $height] \
  $::env(FLOW_BUILD_DIR)/layout.png
puts "Wrote $::env(FLOW_BUILD_DIR)/layout.png"
exit
