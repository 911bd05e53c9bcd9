# Global placement

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

open_stage 2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)

# Put a buffer at every port that switches
buffer_ports -inputs -outputs

# Thin out the cells in front of the pin zone, east edge south half. The
# port registers and their hold cells packed it to 84%, and most of the
# router's violations lay there (run part-route-2).
if {[info exists ::env(PIN_ZONE_DEPTH)]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set depth [expr {round($::env(PIN_ZONE_DEPTH) * $dbu)}]
  set zone [odb::dbBlockage_create $block [expr {[$die xMax] - $depth}] [$die yMin] \
    [$die xMax] [expr {([$die yMin] + [$die yMax]) / 2}]]
  $zone setMaxDensity $::env(PIN_ZONE_DENSITY)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Take the zone off again, so that legalization and the repairs after
# the clock tree can still put cells there
if {[info exists zone]} {
  odb::dbBlockage_destroy $zone
}

# Connect the supplies of the port and repair buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_gplace.odb
report_stage_time "global placement" $start
