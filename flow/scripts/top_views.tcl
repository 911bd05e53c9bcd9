# Top hand-off views

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

set corner $::env(VIEW_CORNER)
set view [dict get {WC slow TC typ BC fast} $corner]

# Read the final database, its extracted wires and the partition's views at
# this corner alone. An earlier database with estimated wires can stand in
# to try the script (VIEW_SOURCE); such views are not the signed-off ones
# and go to a folder of their own.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set folder [build_path [expr {$source eq "6_final" ? "views" : "views_$source"}]]
file mkdir $folder
read_db [build_path $source.odb]
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_$view.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1

# Read the functional constraints as the views take them: without port
# drivers, and with the AXI4-Lite ports against core_clk
set ::pdaf_views 1
read_sdc $::env(SDC_FILE)
if {$source eq "6_final"} {
  read_spef [build_path 6_final.spef]
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Leave the derates to the chip's own constraints
unset_timing_derate

set model [file join $folder pdaf_top_$view.lib]
write_timing_model -library_name pdaf_top_$view -cell_name $::env(DESIGN_NAME) $model.partial

# Give each input pin the cells' slew limit, as the partition's views do, so
# that the chip's timer holds the edges at the ports to the range in which
# the model's arcs were characterised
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
  set lef [file join $folder pdaf_top.lef]
  write_abstract_lef -bloat_occupied_layers $lef.partial

  # Find the notch: the placement blockage on the die's south edge
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set notches {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend notches [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  if {[llength $notches] != 1} {
    error "expected one blockage on the south edge as the notch, found [llength $notches]"
  }
  lassign [lindex $notches 0] notch_left notch_bottom notch_right notch_top

  # Cut the notch out of every obstruction that covers it. The abstract
  # writer blocks the whole outline on each layer, and ASAP7's technology
  # LEF has no OVERLAP layer to give the outline its notch, so the notch is
  # left free of obstructions on every layer for the sensor receiver PHY.
  set in [open $lef.partial]
  set text [read $in]
  close $in
  set lines {}
  set in_obs 0
  set cut 0
  foreach line [split $text \n] {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x0 y0 x1 y1]
        && $x0 <= $notch_left && $x1 >= $notch_right && $y0 <= $notch_bottom && $y1 >= $notch_top} {
      lappend lines "${indent}RECT  $x0 $y0 $notch_left $y1 ;"
      lappend lines "${indent}RECT  $notch_right $y0 $x1 $y1 ;"
      lappend lines "${indent}RECT  $notch_left $notch_top $notch_right $y1 ;"
      incr cut
      continue
    }
    lappend lines $line
  }
  if {$cut == 0} {
    error "no obstruction in $lef.partial covers the notch"
  }
  set out [open $lef.partial w]
  puts -nonewline $out [join $lines \n]
  close $out
  puts [format "Notch %.3f to %.3f um wide, %.3f um deep, cut out of %d obstructions" \
    $notch_left $notch_right $notch_top $cut]
  file rename -force $lef.partial $lef
  puts "Wrote $lef"
}
report_stage_time "views at $corner" $start
