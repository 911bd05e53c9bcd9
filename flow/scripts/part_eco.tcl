# Partition timing ECO on the routed database

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set start [stage_clock]

define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
# The first pass reads the routed database; a second reads the first's,
# whose full route can move a path that the first pass judged on wires it
# then replaced
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "5_3_eco"}]
read_db [build_path $source.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# Read the routed wires, extracted in a session of their own, at both
# corners
read_spef -corner slow [build_path $source.spef]
read_spef -corner fast [build_path $source.spef]

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "Before the ECO: setup %.1f ps at SS, hold %.1f ps at FF" \
  [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold repair at FF puts HB4 cells on the input port paths, where the
# minimum input delay of 0 and the clock's 5% derates call for about 60 ps,
# and two of them take 270 ps at SS. Step each hold cell on a path with less
# than setup_ps of setup slack down one size at a time while the hold slack
# after it stays at least floor_ps. Sign-off reads these paths about 13 ps
# worse than the flow (run signoff-part-1: -6.65 ps on hist_point[4], where
# the flow read more than +12 ps), since its port budgets start from another
# register near the mean clock arrival.
proc trim_hold_cells {floor_ps setup_ps} {
  set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
  set trimmed 0
  # Name the paths' hold cells first, since an edit invalidates the paths
  set chains {}
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_ps]
  foreach end $ends {
    set pins [[$end path] pins]
    set cells {}
    foreach pin $pins {
      set inst [$pin instance]
      if {$inst ne "NULL" && ![$pin is_top_level_port] && [$pin is_driver]
          && [regexp {^HB[1-4]xp67_} [get_name [$inst liberty_cell]]]} {
        lappend cells [get_full_name $inst]
      }
    }
    if {[llength $cells]} {
      lappend chains [list [get_full_name [lindex $pins 0]] $cells]
    }
  }
  puts "Trimming hold cells on [llength $chains] of [llength $ends] failing setup paths"

  foreach chain $chains {
    lassign $chain endpoint cells
    foreach name $cells {
      if {[get_property [get_pins $endpoint] slack_max] >= $setup_ps} {
        break
      }
      set inst [get_cells $name]
      regexp {^(HB[1-4]xp67)_(ASAP7_75t_[A-Z]+)$} [get_name [get_property $inst liberty_cell]] -> size flavor
      set output [get_pins -of_objects $inst -filter "direction == output"]
      while {[dict exists $smaller $size]} {
        set next [dict get $smaller $size]
        replace_cell $inst [lindex [get_lib_cells */${next}_$flavor] 0]
        if {[get_property $output slack_min] < $floor_ps} {
          replace_cell $inst [lindex [get_lib_cells */${size}_$flavor] 0]
          break
        }
        set size $next
        incr trimmed
      }
    }
  }
  puts "Stepped hold cells down $trimmed times"
  return $trimmed
}


# Clock sinks over the clock slew limit. Sign-off judges 60 ps at TT; the
# same pins read about 10% more at SS (run signoff-part-1: 74.0 ps at TT,
# 81.3 ps at SS on g_lane[1].u_lane/sums_slot[0]), so the repair aims at
# limit_ps at SS. A net whose driver is small gets a larger driver; a net
# whose slew comes from its wire, behind a driver of BUFx12 or more, gets a
# repeater halfway to the late sinks, which takes the sinks near them too.
proc repair_clock_slew {limit_ps round} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  set late {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set index 0
  dict for {name pins} $late {
    incr index
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_name [get_property $cell liberty_cell]]
    puts [format "Clock net %s: %d sinks over %.0f ps, driver %s %s at %.1f ps" $name \
      [llength $pins] $limit_ps [get_full_name $cell] $master [get_property $driver slew_max]]
    if {[regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]
        && [lsearch $sizes $size] >= 0 && [lsearch $sizes $size] < [lsearch $sizes BUFx12]} {
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 2}]]
      replace_cell $cell [lindex [get_lib_cells */${next}_$flavor] 0]
      puts "  driver resized to ${next}_$flavor"
      continue
    }
    # Repeater at the midpoint of the driver and the late sinks, which also
    # takes the net's other loads within 10 um of those sinks
    set sx 0; set sy 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $pins]}]; set cy [expr {$sy / [llength $pins]}]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      if {abs($x - $cx) + abs($y - $cy) <= 10 * $dbu} {
        lappend loads [get_full_name $pin]
      }
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] dx dy
    set location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $name -load_pins $loads -location $location \
      -buffer_name clk_slew_${round}_$index -net_name clk_slew_net_${round}_$index
    puts "  repeater clk_slew_${round}_$index at $location for [llength $loads] loads"
  }
  return [dict size $late]
}

# The strip banks' clock buffers sit in the top row, whose rails reach the
# grid through one M5 strap in the channels between the banks: sign-off read
# 0.511% of VSS drop at bank 3's (run signoff-part-1). Move each down by ten
# rows, below the last M6 straps, where the rails join three straps; the
# legalizer then finds the nearest free sites.
proc lower_bank_clock_buffers {rows} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match {u_strip_banks/*clk_bank_*} [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y - $rows * $height}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Moved $moved strip bank clock buffers down by $rows rows"
}

# Repair only what the extracted wires show
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set clock_misses 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $::env(CLOCK_SLEW_SS_PS)} {
    incr clock_misses
  }
}
puts "Clock pins over $::env(CLOCK_SLEW_SS_PS) ps at SS: $clock_misses"
if {$setup_before >= 0 && $hold_before >= 0 && $slew_misses == 0 && $cap_misses == 0 && $clock_misses == 0} {
  puts "Nothing to repair: the routed database is kept as it is"
} else {
  set before [instance_places]
  remove_fillers
  global_route -start_incremental

  for {set round 1} {$round <= 3} {incr round} {
    if {[repair_clock_slew $::env(CLOCK_SLEW_SS_PS) $round] == 0} {
      break
    }
  }
  if {$source eq "5_route"} {
    lower_bank_clock_buffers 10
  }

  # The full route that follows lengthens some nets again (run part-eco-2)
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # Free the delay cells for hold alone, as in the clock tree stage
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5} message]} {
    puts "WARNING hold repair stopped: $message"
  }
  read_sdc $::env(SDC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  trim_hold_cells 2.0 $::env(TRIM_SETUP_PS)

  # Legalize new, resized and moved cells alone, every other cell locked
  legalize_changed $before
  set changed [changed_cells $before]
  set added 0
  foreach name $changed {
    if {![dict exists $before $name]} {
      incr added
    }
  }
  puts "New cells: $added; new, moved or resized: [llength $changed]; wires of [destroy_wires_of $changed] nets removed"
  global_route -end_incremental -congestion_report_file [build_path congestion_$target.rpt]

  # Route every net again on the kept guides. With the untouched wires kept,
  # the router's first pass left 999 violations and its second 443, among
  # them 165 metal spacing violations on M1 and 273 on M2 that neither pass
  # reduced, and the run was stopped in its third (run part-eco-1); the route
  # stage reached 0 from the same guides in six passes.
  set wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  puts "Wires of all $wires routed nets removed"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc [build_path ${target}_drc.rpt] -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    error "the partition has unrouted nets after the ECO"
  }
  check_antennas -report_file [build_path eco_antennas.log]
}

write_stage $target.odb
report_design_area
report_stage_time "timing ECO" $start
