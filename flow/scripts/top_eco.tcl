# Top timing ECO on the routed database, second session: hold at FF with
# the fast views alone, then the route of every touched net
#
# The first session (top_eco_setup.tcl) repaired slew and setup at SS and
# noted each cell's place before any change. Hold is repaired here with the
# fast corner alone, since with both corners loaded the timer gives
# axil_clk the slow corner's latency up to its divider at FF too. Setup at
# SS is judged after the ECO by the final stage's report and by sign-off.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_hold.tcl
set start [stage_clock]

foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_fast.lib] {
  read_liberty $lib
}
read_db [build_path 5_3_eco_setup.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)
read_spef [build_path 5_2_route.spef]

# Time scan shift for hold too, as in the earlier stages
time_scan_enable_for_hold

set routed [read_places [build_path 5_3_eco_places.txt]]
set before [instance_places]

report_tns -min
report_worst_slack -min
puts [format "At FF before the hold repair: worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair hold at FF where the extracted wires show a miss, since a repair
# makes this session route every net again. Once the first session has
# changed a cell, every net is routed again anyway, and hold is repaired up
# to the margin: sign-off read FF hold 5.4 ps below this session's figure
# after that route in run make-signoff-3 (+10.0 ps here, +4.6 ps there),
# and run make-signoff-4 reached this point at +0.4 ps with 26 cells changed
# at SS.
set changed_at_ss [llength [changed_cells $routed]]
puts "Cells changed by the first session: $changed_at_ss"
global_route -start_incremental
if {[sta::worst_slack_cmd min] < 0
    || ($changed_at_ss > 0 && [sta::worst_slack_cmd min] < $::env(HOLD_MARGIN) * 1e-12)} {
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5} message]} {
    puts "WARNING hold repair stopped: $message"
  }
  set_dont_use $::env(DONT_USE_CELLS)
} else {
  puts "Nothing to repair at FF"
}
report_tns -min
report_worst_slack -min
puts [format "At FF after the hold repair: worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

legalize_changed $before

# Keep the routed wires where neither session changed a cell and the top
# was routed against the same partition LEF as the one it is now linked to
set changed [changed_cells $routed]
# The routed LEF serves if it equals the linked one line for line, except
# that an obstruction may be larger in the routed one: the top's wires then
# keep clear of the partition's real shapes. The partition's route stage
# and its ECO route differ only there (0.211 to 171.959 um in y against
# 0.256 to 171.923 um, this flow's runs of both).
proc lef_obstructions_within {routed linked} {
  set a [split [string trim [read_file $routed]] \n]
  set b [split [string trim [read_file $linked]] \n]
  if {[llength $a] != [llength $b]} {
    return 0
  }
  set in_obs 0
  foreach x $a y $b {
    set x [string trim $x]
    set y [string trim $y]
    if {$x eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $x eq "END"} {
      set in_obs 0
    }
    if {$x eq $y} {
      continue
    }
    if {!$in_obs || ![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $x -> ax1 ay1 ax2 ay2]
        || ![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $y -> bx1 by1 bx2 by2]} {
      return 0
    }
    if {$bx1 < $ax1 || $by1 < $ay1 || $bx2 > $ax2 || $by2 > $ay2} {
      return 0
    }
  }
  return 1
}
proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set lef_same [expr {[file exists $::env(ROUTE_LEF)]
  && [lef_obstructions_within $::env(ROUTE_LEF) $::env(PARTITION_DIR)/pdaf_part.lef]}]
if {[llength $changed] == 0 && $lef_same} {
  global_route -end_incremental
  puts "Nothing changed and the routed partition LEF covers the linked one: the routed wires are kept"
  # Threshold swaps come onto the routed wires in a step of their own
  # (top_eco_swaps.tcl); a net without wires here is an error, since routing
  # such nets among the kept wires left 733 spacing violations that no pass
  # reduced (run top-route-6)
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] nets have no wires although no cell changed: [lrange $bare 0 9]"
  }
  check_antennas -report_file [build_path eco_antennas.log]
  if {![design_is_routed]} {
    error "the top has unrouted nets"
  }
  write_stage 5_3_eco.odb
  report_design_area
  report_stage_time "ECO at FF, no route needed" $start
} else {
  puts "[llength $changed] cells changed; routed partition LEF covers the linked one: $lef_same"

  # Route every net again on new global routes. With the untouched wires kept,
  # the router's passes left 2,648 and then about 800 violations, among them
  # 334 metal spacing violations on M1 and 345 on M2 that no pass reduced (run
  # top-eco-1). The kept guides did not serve either while the first session
  # had no incremental global route: the nets of its new buffers got none, and
  # 24 such nets were left unrouted (run top-route-5).
  puts "[llength $changed] cells added, moved or resized; wires of [destroy_wires_of $changed] nets removed"
  global_route -end_incremental
  set wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  puts "Wires of all $wires routed nets removed"
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -verbose -congestion_report_file [build_path congestion_eco.rpt]

  # Every net of two or more pins needs guides before the detailed route
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets have no global route, e.g. [lrange $unguided 0 9]"
  }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc [build_path 5_3_eco_drc.rpt] -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

  write_stage 5_3_eco_routed.odb
  check_antennas -report_file [build_path eco_antennas.log]
  if {![design_is_routed]} {
    error "the top has unrouted nets after the ECO (database kept as 5_3_eco_routed.odb)"
  }
  write_stage 5_3_eco.odb
  report_design_area
  report_stage_time "ECO at FF and route" $start
}
