# Top global routing

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_hold.tcl
set start [stage_clock]

# Load the slow and fast views, so that hold is repaired where it binds
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_slow.lib] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_fast.lib] {
  read_liberty -corner fast $lib
}
read_db [build_path 4_cts.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# Route signals on M2 to M7 and the clock on M4 to M7, with the platform's
# layer adjustment. The partitions block M1 to M6, so every net that
# crosses a copy takes M7.
source $::env(FASTROUTE_TCL)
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

# Repair slew, load and fanout on the routed wires, with a margin. Data
# slew reached 0.378 ns against Liberty's 0.32 ns on 109 crossbar pins once
# detailed routing had lengthened the nets (run signoff-top-2), and with a
# margin of 20% still 0.357 ns on 61 (run signoff-top-3), which the ECO
# then repaired at the cost of routing every net again. On those 61 pins the
# extracted slew was 1.10 to 1.63 times the global route's estimate (run
# top-route-5's databases), so the margin leaves room for 1.65.
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [build_path congestion_repair_design.rpt]

# Repair setup, then hold with scan shift timed as in the clock tree stage
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
time_scan_enable_for_hold

# Leave axil_clk's paths out of the hold repair. With both corners loaded
# the timer gives axil_clk the slow corner's latency up to the divider at
# the fast corner too, which put up to 110 ps of false hold misses on the
# paths into it: after the clock tree, -128 ps against +9 ps at FF alone.
# The clock report times them one corner at a time.
set_false_path -hold -from [get_clocks axil_clk]
set_false_path -hold -to [get_clocks axil_clk]

derate_views_for_hold
# Free the delay cells, which the platform's list bars, for hold alone
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30} message]} {
  puts "WARNING hold repair stopped: $message"
}
unset_timing_derate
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
