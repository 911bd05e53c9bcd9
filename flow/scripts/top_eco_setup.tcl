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

remove_fillers

# Ports that meet logic with no buffer between: the spine's chains are
# stitched after the ports were buffered, so scan_in[3:0] drive their first
# flops directly (sign-off's electrical check, run signoff-top-1). Each such
# port gets a buffer beside it.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {core_clk}} {
    continue
  }
  # The top's port nets carry their ports' names
  set net [get_nets -quiet [get_name $port]]
  if {$net eq ""} {
    error "no net named after the port [get_name $port]"
  }
  set bare 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    # Buffers and delay cells count as buffers, as in sign-off
    if {![regexp {^(BUF|HB[1-4]xp67)} [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]]} {
      set bare 1
    }
  }
  if {$bare} {
    set bterm [[ord::get_db_block] findBTerm [get_name $port]]
    if {$bterm eq "NULL"} {
      error "no block terminal for the port [get_name $port]"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
    puts "Buffer port_buffer_$port_buffers after [get_name $port]"
    incr port_buffers
  }
}
puts "$port_buffers input ports given a buffer"

repair_design -slew_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100

# Hold at SS as well: the scan_in ports' paths into the axil_clk registers
# missed hold by 103 ps at SS against 41 ps at FF (run signoff-top-1), since
# the divided clock's branch is slower there. Shift paths count too.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_worst_slack -min
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5} message]} {
  puts "WARNING hold repair at SS stopped: $message"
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
puts "[llength [changed_cells $before]] cells added, moved or resized at SS"
write_stage 5_3_eco_setup.odb
report_stage_time "ECO at SS" $start
