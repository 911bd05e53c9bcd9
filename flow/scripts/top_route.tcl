# Top detailed routing

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

read_db [build_path 5_1_grt.odb]

# Route on the global routes' guides, kept in the database
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc [build_path 5_route_drc.rpt] \
  -output_maze [build_path maze.log] \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -drc_report_iter_step 5 \
  -verbose 1
write_stage 5_2_route.odb
report_stage_time "detailed routing" $start

# Check antennas by the technology LEF's rules. The partition's abstract
# carries no antenna figures, so nets into the copies are checked on the
# top's side alone.
check_antennas -report_file [build_path route_antennas.log]

if {![design_is_routed]} {
  error "the top has unrouted nets"
}
report_design_area
report_stage_time "routing" $start
