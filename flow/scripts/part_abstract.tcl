# Partition views for the top

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl

set corner $::env(ABSTRACT_CORNER)
set view [dict get {WC slow TC typ BC fast} $corner]

read_db [build_path 3_place.odb]
read_libraries $corner
set ::pdaf_views 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics

estimate_parasitics -placement

# Leave the derates to the top, which applies them to the whole arc once
unset_timing_derate

set model [build_path pdaf_part_$view.lib]
write_timing_model -library_name pdaf_part_$view -cell_name $::env(DESIGN_NAME) $model.partial

# Zero the clock tree paths until the tree is built. Before it, the longest
# one is the delay of an unbuffered clock gate's net (over 2 ns), and the
# top's timer subtracts it from every clock-to-output arc of an ideal clock.
set file [open $model.partial]
set text [read $file]
close $file
set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))} \
  $text {\10.00000\20.00000\3} text]
if {$count != 2} {
  error "found $count clock tree paths in $model.partial, expected 2"
}
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.partial
puts "Wrote $model"

# The outline, pins and obstructions come from the slow session alone
if {$corner eq "WC"} {
  set lef [build_path pdaf_part.lef]
  write_abstract_lef -bloat_occupied_layers $lef.partial
  file rename -force $lef.partial $lef
  puts "Wrote $lef"
}
