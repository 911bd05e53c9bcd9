# Global placement

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

open_stage 2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)

# Put a buffer at every port that switches
buffer_ports -inputs -outputs

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Connect the supplies of the port and repair buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_gplace.odb
report_stage_time "global placement" $start
