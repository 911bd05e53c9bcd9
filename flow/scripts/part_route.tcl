# Partition detailed routing and fill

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

# Check antennas by the technology LEF's rules
check_antennas -report_file [build_path route_antennas.log]

# Fill every gap in the rows with plain fillers of every threshold
# voltage, since each row takes only its own. Decap cells placed after
# routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "the partition has unrouted nets"
}

write_stage 5_route.odb
report_design_area
report_stage_time "routing and fill" $start
