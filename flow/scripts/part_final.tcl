# Partition final views and timing

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db [build_path 5_4_eco.odb]

# Write the views before extraction, which drops the router's patches
write_stage 6_final.odb
write_def [build_path 6_final.def]
write_verilog [build_path 6_final.v]

# Extract the wires and read them at each corner, since a single read
# annotates one corner alone
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [build_path 6_final.spef]
read_spef -corner slow [build_path 6_final.spef]
read_spef -corner fast [build_path 6_final.spef]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report timing of the routed partition at both corners
sta::redirect_file_begin [build_path final_timing.txt]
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
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

report_design_area
report_stage_time "final views" $start
