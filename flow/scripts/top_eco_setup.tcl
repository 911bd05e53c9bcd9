# Top timing ECO on the routed database, first session: port buffers, slew,
# setup and hold at SS, with the slow views alone
#
# Each corner is repaired in a session of its own. With both loaded, the
# timer gives axil_clk, which a clock gate divides, the slow corner's
# latency up to the divider at the fast corner too: up to 110 ps of false
# hold misses on the paths into it after the clock tree, -128 ps against
# +9 ps at FF alone. The second session (top_eco.tcl) repairs hold at FF
# and routes.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_hold.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_ports.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_leaves.tcl
set start [stage_clock]

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_slow.lib] {
  read_liberty $lib
}
read_db [build_path 5_2_route_linked.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# The routed wires, extracted in a session of their own
read_spef [build_path 5_2_route.spef]

# Note each cell's master and place for the second session, which routes
# again every net of a cell that either session adds, moves or resizes
set before [instance_places]
write_places $before [build_path 5_3_eco_places.txt]

report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
puts [format "Routed, at SS: worst setup slack %.1f ps; %d slew and %d capacitance misses" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

# Repair only what the extracted wires show, as the partition's ECO does:
# a repair makes the second session route every net again. Hold at SS
# counts the scan shift paths too.
set setup_ss [sta::worst_slack_cmd max]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
time_scan_enable_for_hold
set hold_ss [sta::worst_slack_cmd min]
read_sdc $::env(SDC_FILE)
puts [format "Routed, at SS: hold %.1f ps with shift paths" [expr {$hold_ss * 1e12}]]

remove_fillers

# Keep the global router's view of the nets current: a threshold swap with
# no incremental global route open stopped the session (signal 11 in
# grt::GlobalRouter::addDirtyNet, from swapMaster), and new buffers' nets
# get guides for the second session's router
global_route -start_incremental

# Ports still without a buffer, should the clock tree stage have left any
buffer_bare_inputs port_buffer

# Clock leaves whose registers stand too far from the buffer get a copy of
# it beside them (flow/scripts/clock_leaves.tcl): on make-signoff-7's
# routed database seven leaves behind u_line_writer's gates reached 55 to
# 95 um and sign-off read up to 100.8 ps of clock slew at TT against 60 ps
# (run signoff-top-12). Such a change makes the second session route every
# net again. The new leaf nets have no extracted wires in this session and
# the next, so the repairs below see them without wire; the final stage
# reads them extracted.
set leaf_cells [split_far_clock_leaves $::env(CLOCK_LEAF_REACH_UM) $::env(CLOCK_LEAF_GAP_UM)]

# Each kind of miss is repaired alone, and only where it is: a margin
# repaired where nothing missed put 7 slew buffers and 4 hold buffers into a
# database whose one miss was a setup path of -7.4 ps, which a threshold
# swap mended, and made the second session route every net again (run
# top-route-6).
if {$setup_ss >= 0 && $hold_ss >= 0 && $slew_misses == 0 && $cap_misses == 0 && [llength $leaf_cells] == 0} {
  puts "Nothing to repair at SS"
}
if {$slew_misses > 0 || $cap_misses > 0} {
  repair_design -slew_margin 15 -cap_margin 10
}
if {[sta::worst_slack_cmd max] < 0} {
  # Threshold swaps first, which keep each cell's outline and pins and so
  # its wires; the full repair only if they leave a miss
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap
  puts [format "After threshold swaps, at SS: worst setup slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
  }
}

# Hold at SS as well: the scan_in ports' paths into the axil_clk registers
# missed hold by 103 ps at SS against 41 ps at FF (run signoff-top-1), since
# the divided clock's branch is slower there. Shift paths count too.
time_scan_enable_for_hold
report_worst_slack -min
if {[sta::worst_slack_cmd min] < 0} {
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5} message]} {
    puts "WARNING hold repair at SS stopped: $message"
  }
}
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

report_tns
report_worst_slack -max
report_worst_slack -min
puts [format "Repaired, at SS: worst setup slack %.1f ps; %d slew and %d capacitance misses" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

legalize_changed $before
global_route -end_incremental -congestion_report_file [build_path congestion_eco_setup.rpt]
puts "[llength [changed_cells $before]] cells added, moved or resized at SS"
write_stage 5_3_eco_setup.odb
report_stage_time "ECO at SS" $start
