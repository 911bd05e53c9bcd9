# Top final stage, first session: threshold swaps for setup, for hold and
# for slew at SS on the ECO's routed wires
#
# The ECO repairs hold at FF alone and, once it has added a cell, routes
# every net again; nothing judged setup at SS after that route. In run
# make-signoff-3 a hold buffer that the FF repair put behind lens_ready
# left the path to a u_kalman clock gate 45 ps short at SS in sign-off, and
# the new wires two more u_kalman paths a few ps short. A cell swapped to
# its twin of another threshold voltage keeps its outline and pins, and so
# its wires: this session lists such swaps alone, in final_swaps.txt, and
# the final session (top_final.tcl) makes them on the routed database.
# Any other change here is an error.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_slow.lib] {
  read_liberty $lib
}
read_db [build_path 5_3_eco_linked.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)
# The hold cells may take another threshold voltage too, as in the ECO's
# hold repair, but no buffer may stand in for one: a first trial swapped a
# hold cell on lens_ready for a BUFx4, which has the same outline but
# neither its delay nor, in general, its pin shapes. Only a cell's own twin
# of another threshold voltage is kept (checked below).
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_dont_use [get_lib_cells {*/BUF*}]

# Extract here and write nothing but the list: extraction rewrites the
# routed wires in memory (flow/scripts/extract.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [build_path 6_final_swaps.spef]
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
proc cell_masters {block} {
  set facts {}
  foreach inst [$block getInsts] {
    dict set facts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $facts
}
set before [cell_masters $block]

report_tns
report_worst_slack -max
set worst [sta::worst_slack_cmd max]
puts [format "Routed after the ECO, at SS: worst setup slack %.1f ps" [expr {$worst * 1e12}]]
# Setup at SS by the threshold twins of the cells on each missing path,
# the slowest stage first. The resizer's own threshold swap (repair_timing
# -sequence vt_swap) served here until run make-signoff-7: on that run's ECO
# database it took the worst setup slack at SS from -12.5 to -37.4 ps and
# gave a port buffer (output425, BUFx2) the outline of a hold cell
# (HB2xp67), which the twin check below stopped. A swap stays only if the
# endpoint's slack rises, the total negative slack does not fall and the
# worst hold slack at SS does not fall below the lower of its value before
# and zero. Endpoints under SETUP_SWAP_TARGET_PS are taken, so that the
# routed database keeps a margin over sign-off's figure: run make-signoff-14
# signed off at +0.23 ps, after one swap had stopped at zero. A swap that
# leaves the endpoint under the target stays too, if it raises its slack
# and the worst setup slack does not fall below its value before. Hold at
# FF is judged in the next session.
proc faster_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return [expr {$vt eq "R" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_SL"}]
  }
  return ""
}
# The cells of a path's data stages, the slowest first
proc path_cells_by_delay {path} {
  set stages {}
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # A port has no cell
    if {$last ne "" && [get_property $pin direction] eq "output"
        && ![catch {get_cells -quiet -of_objects $pin} cell] && [llength $cell] == 1} {
      lappend stages [list $cell [expr {$arrival - $last}]]
    }
    set last $arrival
  }
  return [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]
}
set setup_target $::env(SETUP_SWAP_TARGET_PS)
set setup_swaps 0
for {set pass 1} {$pass <= 4 && [sta::worst_slack_cmd max] * 1e12 < $setup_target} {incr pass} {
  set changed 0
  # A swap invalidates the paths found before it (reading one afterwards
  # crashed the session): note the endpoints, and find each one's path anew
  set ends [lmap path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
  foreach end_pin $ends {
    set path [lindex [find_timing_paths -path_delay max -to $end_pin] 0]
    if {$path eq ""} {
      continue
    }
    foreach cell [path_cells_by_delay $path] {
      set slack [get_property $end_pin slack_max]
      if {$slack >= $setup_target} {
        break
      }
      set master [get_property $cell ref_name]
      set twin [faster_twin $master]
      if {$twin eq ""} {
        continue
      }
      set tns_before [sta::total_negative_slack_cmd max]
      set worst_before [sta::worst_slack_cmd max]
      set hold_before [sta::worst_slack_cmd min]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      set slack_after [get_property $end_pin slack_max]
      set tns_after [sta::total_negative_slack_cmd max]
      set worst_after [sta::worst_slack_cmd max]
      set hold_after [sta::worst_slack_cmd min]
      if {$slack_after > $slack && $tns_after >= $tns_before && $worst_after >= $worst_before
          && $hold_after >= min($hold_before, 0)} {
        puts [format "Setup at SS: %s %s to %s, %s %.1f to %.1f ps" [get_full_name $cell] $master $twin \
          [get_full_name $end_pin] $slack $slack_after]
        incr setup_swaps
        incr changed
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
puts [format "After %d setup swaps, at SS: worst setup slack %.1f ps, total negative slack %.1f ps" $setup_swaps \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Hold at SS on the same wires. The ECO repairs hold at FF before its route
# of every net, and nothing after that route judged hold at SS: in run
# make-signoff-5 sign-off found a core_clk to axil_clk scan path in
# u_axil_regs at -2.6 ps there, which a trial cleared (+24.3 ps) by the RVT
# twin of its launching flop at 33 ps of that flop's 572 ps setup slack.
# For each endpoint that misses, the launching cell goes to its next slower
# twin (SL to L, L to R); a swap stays only if the endpoint's hold slack
# rises and the design's worst setup slack at SS does not fall.
proc slower_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return [expr {$vt eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
  }
  return ""
}
set hold_worst [sta::worst_slack_cmd min]
puts [format "Routed after the ECO, at SS: worst hold slack %.1f ps" [expr {$hold_worst * 1e12}]]
set hold_swaps 0
for {set pass 1} {$pass <= 4 && [sta::worst_slack_cmd min] < 0} {incr pass} {
  set changed 0
  set ends [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
  foreach end_pin $ends {
    set path [lindex [find_timing_paths -path_delay min -to $end_pin] 0]
    if {$path eq "" || [get_property $end_pin slack_min] >= 0} {
      continue
    }
    set start_pin [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start_pin} cell] || [llength $cell] != 1} {
      puts "Hold at SS: [get_full_name $end_pin] starts at [get_full_name $start_pin], not at a cell; left as it is"
      continue
    }
    set master [get_property $cell ref_name]
    set twin [slower_twin $master]
    if {$twin eq ""} {
      puts "Hold at SS: [get_full_name $cell] ($master) has no slower twin"
      continue
    }
    set slack_before [get_property $end_pin slack_min]
    set setup_before [sta::worst_slack_cmd max]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    set slack_after [get_property $end_pin slack_min]
    set setup_after [sta::worst_slack_cmd max]
    if {$slack_after > $slack_before && $setup_after >= $setup_before} {
      puts [format "Hold at SS: %s %s to %s, %s %.1f to %.1f ps" [get_full_name $cell] $master $twin \
        [get_full_name $end_pin] $slack_before $slack_after]
      incr hold_swaps
      incr changed
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts [format "Hold at SS: %s to %s undone (hold %.1f to %.1f ps, worst setup %.1f to %.1f ps)" \
        [get_full_name $cell] $twin $slack_before $slack_after [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}]]
    }
  }
  if {$changed == 0} {
    break
  }
}
puts [format "After %d hold swaps, at SS: worst hold slack %.1f ps, worst setup slack %.1f ps" $hold_swaps \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Slew at SS on the same wires. The ECO repairs slew at SS before its route
# of every net, and that route can lengthen a net: in run make-signoff-6 a
# tree-stage hold cell (hold13969, HB4xp67 in RVT) drove a flop 56 um away
# through 8.7 fF of wire before that route and 17.3 fF after it, and
# sign-off read 0.4175 ns of slew at SS against the limit of 0.32 ns. Here
# the driver of each net whose worst slew at SS lies above the target goes
# to its next faster twin (R to L, L to SL) until the net meets the target.
# A swap stays only if the net's slew falls and neither the worst setup nor
# the worst hold slack at SS falls below the lower of its value before and
# zero. The target leaves SLEW_SWAP_MARGIN percent of the limit for the
# difference between this extraction and sign-off's. Hold at FF, which a
# faster cell lowers, and slew at FF are judged in the next session
# (top_final_hold_ff.tcl).
# The worst slew over a net's pins at SS, in ps
proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set slew_limit $::env(SLEW_LIMIT_PS)
set slew_target [expr {$slew_limit * (1.0 - $::env(SLEW_SWAP_MARGIN) / 100.0)}]
set over {}
foreach net [get_nets -hierarchical *] {
  set slew [net_slew $net]
  if {$slew > $slew_target} {
    lappend over $net $slew
  }
}
puts [format "Routed after the ECO, at SS: %d nets above the slew target of %.1f ps (limit %.1f ps)" \
  [expr {[llength $over] / 2}] $slew_target $slew_limit]
set slew_swaps 0
set slew_left 0
foreach {net slew} $over {
  set name [get_full_name $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts [format "Slew at SS: %s (%.1f ps) has %d driving cell pins; left as it is" $name $slew [llength $drivers]]
    incr slew_left
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set master [get_property $cell ref_name]
  set start_master $master
  set start_slew $slew
  while {$slew > $slew_target} {
    set twin [faster_twin $master]
    if {$twin eq ""} {
      break
    }
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    set slew_after [net_slew $net]
    set setup_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    if {$slew_after < $slew && $setup_after >= min($setup_before, 0)
        && $hold_after >= min($hold_before, 0)} {
      set master $twin
      set slew $slew_after
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts [format "Slew at SS: %s to %s undone (slew %.1f to %.1f ps, worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps)" \
        [get_full_name $cell] $twin $slew $slew_after [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
        [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
      break
    }
  }
  if {$master ne $start_master} {
    incr slew_swaps
  }
  if {$slew > $slew_target} {
    incr slew_left
  }
  puts [format "Slew at SS: %s driven by %s, %s to %s, %.1f to %.1f ps" $name [get_full_name $cell] \
    $start_master $master $start_slew $slew]
}
puts [format "After %d slew swaps, at SS: %d nets above the slew target, %d slew misses; worst setup %.1f ps, worst hold %.1f ps" \
  $slew_swaps $slew_left [sta::max_slew_violation_count] [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

set after [cell_masters $block]
if {[dict size $before] != [dict size $after]} {
  error "the swaps changed the cell count from [dict size $before] to [dict size $after]"
}
set swaps {}
dict for {name facts} $after {
  if {![dict exists $before $name]} {
    error "$name is new"
  }
  lassign [dict get $before $name] master place orient
  lassign $facts master2 place2 orient2
  if {$place ne $place2 || $orient ne $orient2} {
    error "$name moved"
  }
  if {$master ne $master2} {
    # Twins differ only in the threshold suffix
    set twin {^(.*)_ASAP7_75t_(R|L|SL)$}
    if {![regexp $twin $master -> base] || ![regexp $twin $master2 -> base2] || $base ne $base2} {
      error "$name changed from $master to $master2, which is not its threshold twin"
    }
    lappend swaps $name $master2
  }
}
set out [open [build_path final_swaps.txt.partial] w]
foreach {name master} $swaps {
  puts $out "$name $master"
}
close $out
file rename -force [build_path final_swaps.txt.partial] [build_path final_swaps.txt]
puts "[expr {[llength $swaps] / 2}] threshold swaps listed in final_swaps.txt"
report_stage_time "final threshold swaps" $start
