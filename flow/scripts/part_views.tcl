# Routed partition views for the top

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl

set corner $::env(VIEW_CORNER)
set view [dict get {WC slow TC typ BC fast} $corner]
set folder [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : [build_path views]}]
file mkdir $folder

# Read the final database and its extracted wires. The routed database
# before the ECO, with its own extracted wires, or one before detailed
# routing with estimated wires, can stand in so that the top's clock tree
# can start early; such views are not the signed-off ones.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db [build_path $source.odb]
read_libraries $corner
set ::clock_tree_built 1
set ::pdaf_views 1
read_sdc $::env(SDC_FILE)
if {$source eq "6_final"} {
  read_spef [build_path 6_final.spef]
} elseif {[info exists ::env(VIEW_SPEF)]} {
  read_spef [build_path $::env(VIEW_SPEF)]
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Leave the derates to the top, which applies them to the whole arc once
unset_timing_derate

# Keep the clock tree paths: the top's tree allows for them
set model [file join $folder pdaf_part_$view.lib]
write_timing_model -library_name pdaf_part_$view -cell_name $::env(DESIGN_NAME) $model.partial

# Give each input pin the cells' slew limit. The model's arcs are
# characterised with sharp edges at the pins, and without a limit the top
# left a 343 ps edge at SS on a copy's scan input, where two hold cells
# behind the pin then took 100 ps more than the model allows for: flat
# timing missed setup by 85 ps on 13 such paths (run flat-timing-2).
set in [open $model.partial]
set text [read $in]
close $in
# The cells' Liberty limit, 320 ps at every corner
set input_slew_ps 320
set count 0
set lines {}
foreach line [split $text \n] {
  lappend lines $line
  if {[string trim $line] eq "direction : input;"} {
    regexp {^(\s*)} $line -> indent
    lappend lines "${indent}max_transition : $input_slew_ps;"
    incr count
  }
}
set out [open $model.partial w]
puts -nonewline $out [join $lines \n]
close $out
puts "Input pins given max_transition $input_slew_ps ps: $count"
if {$count == 0} {
  error "no input pin found in $model.partial"
}
file rename -force $model.partial $model
puts "Wrote $model"

# The outline, pins and obstructions come from the slow session alone
if {$corner eq "WC"} {
  set lef [file join $folder pdaf_part.lef]
  write_abstract_lef -bloat_occupied_layers $lef.partial
  file rename -force $lef.partial $lef
  puts "Wrote $lef"
}
