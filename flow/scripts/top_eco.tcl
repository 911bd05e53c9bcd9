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

# Keep the routed wires where neither session changed a cell and the top
# was routed against the same partition LEF as the one it is now linked to
set changed [changed_cells $routed]
set lef_same [expr {[file exists $::env(ROUTE_LEF)]
  && [exec sha256sum $::env(ROUTE_LEF) | cut -d { } -f1] eq
     [exec sha256sum $::env(PARTITION_DIR)/pdaf_part.lef | cut -d { } -f1]}]
if {[llength $changed] == 0 && $lef_same} {
  global_route -end_incremental
  puts "Nothing changed and the partition LEF is the routed one: the routed wires are kept"
  check_antennas -report_file [build_path eco_antennas.log]
  if {![design_is_routed]} {
    error "the top has unrouted nets"
  }
  write_stage 5_3_eco.odb
  report_design_area
  report_stage_time "ECO at FF, no route needed" $start
  return
}
puts "[llength $changed] cells changed; partition LEF as routed: $lef_same"

# Route every net again on the kept guides. With the untouched wires kept,
# the router's passes left 2,648 and then about 800 violations, among them
# 334 metal spacing violations on M1 and 345 on M2 that no pass reduced
# (run top-eco-1); the partition's ECO, routed again whole on its guides,
# behaved as its route stage did (run part-eco-2).
puts "[llength $changed] cells added, moved or resized; wires of [destroy_wires_of $changed] nets removed"
global_route -end_incremental -congestion_report_file [build_path congestion_eco.rpt]
set wires 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "Wires of all $wires routed nets removed"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc [build_path 5_3_eco_drc.rpt] -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

check_antennas -report_file [build_path eco_antennas.log]
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}
write_stage 5_3_eco.odb
report_design_area
report_stage_time "ECO at FF and route" $start
