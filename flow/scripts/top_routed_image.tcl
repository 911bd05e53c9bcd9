# Routed top picture

read_db $::env(FLOW_BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Hide the supply straps and the fill, which would cover the signal wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# Draw 8 pixels a micron over the whole die
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
save_image -width [expr {round(8 * $width)}] -area [list 0 0 $width $height] \
  $::env(FLOW_BUILD_DIR)/routed.png
puts "Wrote $::env(FLOW_BUILD_DIR)/routed.png"
exit
