# Partition global routing

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

# Load the slow and fast views, so that hold is repaired where it binds
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db [build_path 4_cts.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# Route signals on M2 to M6 and the clock on M4 to M6. With the platform's
# 25% adjustment, six edges by the pins stayed one track over after 50
# rounds, while the layers were 22% used. At 22% twelve edges stayed over,
# all on M4 to M6 at the east pin zone, and the router asked for 12%.
# M2 and M3 carry the cells' pin access. At 22% on them the detailed
# router's first pass left 24,560 violations, most on M2 and M3, so they
# are held back further.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.12
set route_args [list -congestion_iterations $::env(GRT_ITERATIONS) -verbose \
  -congestion_report_file [build_path congestion.rpt]]
if {$::env(GRT_ALLOW_CONGESTION)} {
  puts "WARNING global routing keeps its overflow, for a time-boxed run"
  lappend route_args -allow_congestion
}
global_route {*}$route_args

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, load and fanout on the routed wires, with a margin: the
# detailed route lengthens some nets, and data slew on u_min_search inputs
# came out at up to 335.7 ps against Liberty's 320 ps after the ECO's full
# route (run part-eco-2), from under the limit at global route
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [build_path congestion_repair_design.rpt]

# Repair setup, then hold with scan shift timed as in the clock tree stage
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Free the delay cells, which the platform's list bars, for hold alone:
# one of them replaces several buffers on a scan chain
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30} message]} {
  puts "WARNING hold repair stopped: $message"
}
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [build_path congestion_repair_timing.rpt]
check_placement -verbose

write_guides [build_path route.guide]
write_stage 5_1_grt.odb

# Report timing on the global routes at both corners
estimate_parasitics -global_routing
sta::redirect_file_begin [build_path grt_timing.txt]
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end
report_tns
report_worst_slack -max
report_worst_slack -min

report_design_area
report_stage_time "global routing" $start
