# Top timing ECO on the routed database

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_slow.lib] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_fast.lib] {
  read_liberty -corner fast $lib
}
read_db [build_path 5_2_route.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Read the routed wires, extracted in a session of their own, at each
# corner, since a single read annotates one corner alone
read_spef -corner slow [build_path 5_2_route.spef]
read_spef -corner fast [build_path 5_2_route.spef]

# Time scan shift for hold too, as in the earlier stages
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Leave axil_clk's paths out of the hold repair. With both corners loaded
# the timer gives axil_clk the slow corner's latency up to the divider at
# the fast corner too, which put up to 110 ps of false hold misses on the
# paths into it: after the clock tree, -128 ps against +9 ps at FF alone.
# The clock report times them one corner at a time.
set_false_path -hold -from [get_clocks axil_clk]
set_false_path -hold -to [get_clocks axil_clk]

report_tns
report_worst_slack -max
report_worst_slack -min
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Routed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]

# Leave a database that meets timing as it is; a repair aims for the hold
# margin
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "Nothing to repair"
  write_stage 5_3_eco.odb
  report_stage_time "ECO" $start
  exit
}

# Note each cell's master and place, to find the nets that the repair
# touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires. New and resized cells are legalized with
# every other cell locked, so that no untouched wire loses its pins.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5} message]} {
  puts "WARNING hold repair stopped: $message"
}
set_dont_use $::env(DONT_USE_CELLS)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "[llength $changed] cells added or resized"

# Take the wires off every net of a changed cell, and route those nets again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file [build_path congestion_eco.rpt]

# The router can stop on a pin that it can't reach, on nets the repair
# never touched (DRT-1231). Its wires are then taken off as well and the
# route is run again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list \
  -output_drc [build_path 5_3_eco_drc.rpt] \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "WARNING detailed routing stopped: $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

check_antennas -report_file [build_path eco_antennas.log]
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}
write_stage 5_3_eco.odb
report_design_area
report_stage_time "ECO" $start
