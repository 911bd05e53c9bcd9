# Top hold repair at one corner, with that corner's views alone
#
# The both-corner session before this one (top_cts_hold.tcl) leaves
# axil_clk's paths out of its hold repair, since with both corners loaded
# the timer gives axil_clk the slow corner's latency up to its divider at
# the fast corner too. Those paths missed hold by 103 ps at SS and 41 ps at
# FF at sign-off, scan_in[3] into the axil_clk registers' scan inputs (run
# signoff-top-2), and were left to the ECO after routing. Here each corner
# is loaded alone, as sign-off loads it, so every path is repaired before
# routing. HOLD_CORNER is WC or BC; HOLD_IN and HOLD_OUT name the databases.
# The slow session also buffers the input ports that still drive logic
# directly.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_hold.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_ports.tcl
set start [stage_clock]

set corner $::env(HOLD_CORNER)
set view [dict get {WC slow BC fast} $corner]
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_$view.lib] {
  read_liberty $lib
}
read_db [build_path $::env(HOLD_IN)]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

if {$corner eq "WC"} {
  if {[buffer_bare_inputs port_buffer_cts] > 0} {
    detailed_placement
  }
}
estimate_parasitics -placement

# Time the scan shift paths for hold too, as in the session before
time_scan_enable_for_hold
puts [format "At %s before the hold repair: worst setup %.1f ps, worst hold %.1f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_tns -min

derate_views_for_hold
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5} message]} {
  puts "WARNING hold repair at $corner stopped: $message"
}
unset_timing_derate
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
time_scan_enable_for_hold
puts [format "At %s after the hold repair: worst setup %.1f ps, worst hold %.1f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
sta::redirect_file_begin [build_path cts_hold_$view.txt]
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end

write_stage $::env(HOLD_OUT)
report_design_area
report_stage_time "hold repair at $corner" $start
