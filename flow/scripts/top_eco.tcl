# Top timing ECO on the routed database, second session: hold at FF with
# the fast views alone, then the route of every touched net
#
# The first session (top_eco_setup.tcl) repaired slew and setup at SS and
# noted each cell's place before any change. Hold is repaired here with the
# fast corner alone, since with both corners loaded the timer gives
# axil_clk the slow corner's latency up to its divider at FF too. Setup at
# SS is judged after the ECO by the final stage's report and by sign-off.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set start [stage_clock]

foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_fast.lib] {
  read_liberty $lib
}
read_db [build_path 5_3_eco_setup.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)
read_spef [build_path 5_2_route.spef]

# Time scan shift for hold too, as in the earlier stages
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set routed [read_places [build_path 5_3_eco_places.txt]]
set before [instance_places]

report_tns -min
report_worst_slack -min
puts [format "At FF before the hold repair: worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5} message]} {
  puts "WARNING hold repair stopped: $message"
}
set_dont_use $::env(DONT_USE_CELLS)
report_tns -min
report_worst_slack -min
puts [format "At FF after the hold repair: worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

legalize_changed $before

# Route again every net of a cell added, moved or resized in either session
set changed [changed_cells $routed]
set wires [destroy_wires_of $changed]
puts "[llength $changed] cells added, moved or resized; wires of $wires nets removed"
global_route -end_incremental -congestion_report_file [build_path congestion_eco.rpt]
route_eco [build_path 5_3_eco_drc.rpt]

check_antennas -report_file [build_path eco_antennas.log]
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}
write_stage 5_3_eco.odb
report_design_area
report_stage_time "ECO at FF and route" $start
