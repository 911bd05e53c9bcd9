# Top hold repair after the clock tree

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
read_db [build_path 4_1_cts.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Time the scan shift paths and the scan enable's tree for hold too
time_scan_enable_for_hold

# Leave axil_clk's paths out of the hold repair. With both corners loaded
# the timer gives axil_clk the slow corner's latency up to the divider at
# the fast corner too, which put up to 110 ps of false hold misses on the
# paths into it: after the clock tree, -128 ps against +9 ps at FF alone.
# The clock report times them one corner at a time.
set_false_path -hold -from [get_clocks axil_clk]
set_false_path -hold -to [get_clocks axil_clk]

# Free the delay cells, which the platform's list bars, for hold alone
derate_views_for_hold
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30} message]} {
  puts "WARNING hold repair stopped: $message"
}
unset_timing_derate
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 4_2_cts_hold.odb

# Report timing at both corners. Note that axil_clk's figures mix the
# corners here; the clock report reads each corner alone, and the next two
# sessions (top_cts_corner_hold.tcl) repair hold one corner at a time.
sta::redirect_file_begin [build_path cts_timing.txt]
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
report_stage_time "hold repair" $start
