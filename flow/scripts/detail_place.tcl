# Detailed placement and timing at placement

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

open_stage 3_scan.odb
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the scan enable, the reset and long wires. The case analysis on
# scan_en hides its net from the repair, so it is lifted for the repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_place.odb

# Time the placed level at SS with ideal clocks
estimate_parasitics -placement
sta::redirect_file_begin [build_path place_timing.txt]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
sta::redirect_file_end
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

report_design_area
report_stage_time "detailed placement" $start
