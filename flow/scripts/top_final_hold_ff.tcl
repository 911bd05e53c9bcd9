# Top final stage, second session: hold at FF of the threshold swaps that
# the first session (top_final_swaps.tcl) listed, then slew and hold at FF
#
# That session loads the slow corner alone. Its setup and slew swaps give a
# cell a faster twin, which lowers hold at FF, and nothing else after the
# ECO judges hold at FF before sign-off. Here the fast views alone are
# loaded, as in the ECO's hold repair, since with both corners the timer
# gives axil_clk the slow corner's latency up to its divider at FF too. The
# swaps are made one at a time in the list's order; a swap stays only if
# the worst hold slack at FF stays at or above the lower of its value
# before any swap and HOLD_MARGIN. The list is written again with the swaps
# that stay, for the final session (top_final.tcl). The slew swaps at FF go
# to a list of their own, which the next session (top_final_check_ss.tcl)
# judges at SS.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_hold.tcl
set start [stage_clock]

foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_fast.lib] {
  read_liberty $lib
}
read_db [build_path 5_3_eco_linked.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The wires as the first session extracted them; swaps keep every wire
read_spef [build_path 6_final_swaps.spef]

# Scan shift paths count for hold too, as in the ECO
time_scan_enable_for_hold

set swaps {}
set file [open [build_path final_swaps.txt]]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # Names may hold backslashes, so split at the last space, not as a list
  set cut [string last " " $line]
  lappend swaps [string range $line 0 [expr {$cut - 1}]] [string range $line [expr {$cut + 1}] end]
}
close $file

set block [ord::get_db_block]
set db [ord::get_db]
set before [sta::worst_slack_cmd min]
set floor [expr {min($before, $::env(HOLD_MARGIN) * 1e-12)}]
puts [format "At FF before the %d swaps: worst hold slack %.1f ps; a swap stays while it is at or above %.1f ps" \
  [expr {[llength $swaps] / 2}] [expr {$before * 1e12}] [expr {$floor * 1e12}]]
set kept {}
set undone 0
foreach {name master} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  set old [[$inst getMaster] getName]
  set hold_before [sta::worst_slack_cmd min]
  if {![$inst swapMaster [$db findMaster $master]]} {
    error "$name could not take $master"
  }
  set hold_after [sta::worst_slack_cmd min]
  if {$hold_after >= $floor || $hold_after >= $hold_before} {
    lappend kept $name $master
    puts [format "Hold at FF: %s %s to %s kept, worst hold %.1f to %.1f ps" $name $old $master \
      [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
  } else {
    $inst swapMaster [$db findMaster $old]
    incr undone
    puts [format "Hold at FF: %s %s to %s undone, worst hold %.1f to %.1f ps" $name $old $master \
      [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
  }
}
puts [format "At FF after %d swaps kept and %d undone: worst hold slack %.1f ps" \
  [expr {[llength $kept] / 2}] $undone [expr {[sta::worst_slack_cmd min] * 1e12}]]

set out [open [build_path final_swaps.txt.partial] w]
foreach {name master} $kept {
  puts $out "$name $master"
}
close $out
file rename -force [build_path final_swaps.txt.partial] [build_path final_swaps.txt]

# Slew at FF on the same wires, against the first session's target. Sign-off
# read 5 load pins in u_read_xbar over the limit at FF alone, the worst
# u_read_xbar/_15538_/A2 at 322.4 ps against 320 ps, on nets that read
# 310.1 ps at SS (run signoff-top-15), and the first session judges slew at
# SS alone. The driver of each net above the target at FF goes to its next
# faster twin (R to L, L to SL) until the net meets the target. A swap stays
# only if the net's slew falls and the worst hold slack at FF stays at or
# above the floor above. A drive twin would serve only with the same
# outline and pin shapes, which among the platform's cells only the clock
# inverters and the barred xp cells share, so threshold twins alone are
# tried. Setup and hold at SS are judged in the next session.
proc faster_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return [expr {$vt eq "R" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_SL"}]
  }
  return ""
}
# The worst slew over a net's pins, in ps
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
proc nets_over {target} {
  set over {}
  foreach net [get_nets -hierarchical *] {
    set slew [net_slew $net]
    if {$slew > $target} {
      lappend over $net $slew
    }
  }
  return $over
}
set slew_limit $::env(SLEW_LIMIT_PS)
set slew_target [expr {$slew_limit * (1.0 - $::env(SLEW_SWAP_MARGIN) / 100.0)}]
set over [nets_over $slew_target]
puts [format "At FF: %d nets above the slew target of %.1f ps (limit %.1f ps), %d slew misses" \
  [expr {[llength $over] / 2}] $slew_target $slew_limit [sta::max_slew_violation_count]]
set slew_swaps {}
foreach {net slew} $over {
  set name [get_full_name $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts [format "Slew at FF: %s (%.1f ps) has %d driving cell pins; left as it is" $name $slew [llength $drivers]]
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set master [get_property $cell ref_name]
  if {[faster_twin $master] eq ""} {
    puts [format "Slew at FF: %s (%.1f ps) is driven by %s (%s), which has no faster twin; left as it is" \
      $name $slew [get_full_name $cell] $master]
    continue
  }
  set start_master $master
  set start_slew $slew
  while {$slew > $slew_target} {
    set twin [faster_twin $master]
    if {$twin eq ""} {
      break
    }
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    set slew_after [net_slew $net]
    set hold_after [sta::worst_slack_cmd min]
    if {$slew_after < $slew && ($hold_after >= $floor || $hold_after >= $hold_before)} {
      set master $twin
      set slew $slew_after
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts [format "Slew at FF: %s to %s undone (slew %.1f to %.1f ps, worst hold %.1f to %.1f ps)" \
        [get_full_name $cell] $twin $slew $slew_after [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
      break
    }
  }
  # List the database's name, which the later sessions look up
  if {$master ne $start_master} {
    lappend slew_swaps [[sta::sta_to_db_inst $cell] getName] $master
  }
  puts [format "Slew at FF: %s driven by %s, %s to %s, %.1f to %.1f ps" $name [get_full_name $cell] \
    $start_master $master $start_slew $slew]
}

# Check again over every net
set left [nets_over $slew_target]
puts [format "After %d slew swaps, at FF: %d nets above the slew target, %d slew misses; worst hold %.1f ps" \
  [expr {[llength $slew_swaps] / 2}] [expr {[llength $left] / 2}] [sta::max_slew_violation_count] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach {net slew} $left {
  puts [format "Above the slew target at FF: %s %.1f ps" [get_full_name $net] $slew]
}

set out [open [build_path final_slew_ff.txt.partial] w]
foreach {name master} $slew_swaps {
  puts $out "$name $master"
}
close $out
file rename -force [build_path final_slew_ff.txt.partial] [build_path final_slew_ff.txt]

# Hold at FF by slower twins. The ECO repairs hold before its route, which
# then moves every wire: run make-signoff-13 left one scan hop at -0.7 ps
# at FF after it, a hold cell's output into an SI pin. Each endpoint under
# the target, worst first, has the cells of its worst path given their next
# slower twin (SL to L, L to R), launching flop first, until it meets the
# target. A swap stays only if that endpoint's slack rises, the worst hold
# slack does not fall, and the cell's output net stays under the slew
# target. Setup and hold at SS are judged in the next session.
proc slower_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return [expr {$vt eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
  }
  return ""
}
# The worst hold slack at a pin, in ps
proc pin_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path to [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}
set hold_target $::env(HOLD_SWAP_TARGET_PS)
set hold_swaps {}
set hold_start [sta::worst_slack_cmd min]
# Any later timing query makes the paths found stale: keep their endpoints' names
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count $::env(HOLD_SWAP_PATHS) \
    -endpoint_path_count 1 -slack_max $hold_target] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts [format "At FF: %d endpoints under the hold target of %.1f ps; worst hold %.1f ps" \
  [llength $endpoints] $hold_target [expr {$hold_start * 1e12}]]
foreach end_name $endpoints {
  set endpoint [get_pins -quiet $end_name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $end_name]
  }
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  set slack [get_property $path slack]
  set start_slack $slack
  # The path's cells in order, each once, by the pins that it drives
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  foreach cell $cells {
    while {$slack < $hold_target} {
      set master [get_property $cell ref_name]
      set twin [slower_twin $master]
      if {$twin eq ""} {
        break
      }
      set hold_before [sta::worst_slack_cmd min]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      set slack_after [pin_hold_slack $endpoint]
      set hold_after [sta::worst_slack_cmd min]
      set out_slew 0
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          set out_slew [expr {max($out_slew, [net_slew $net])}]
        }
      }
      if {$slack_after > $slack && $hold_after >= $hold_before && $out_slew <= $slew_target} {
        puts [format "Hold at FF: %s %s to %s, %s %.1f to %.1f ps" [get_full_name $cell] $master $twin \
          $end_name $slack $slack_after]
        set slack $slack_after
        # List the database's name, which the later sessions look up
        lappend hold_swaps [[sta::sta_to_db_inst $cell] getName] $twin
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts [format "Hold at FF: %s %s to %s undone, %s %.1f to %.1f ps, worst hold %.1f to %.1f ps, slew %.1f ps" \
          [get_full_name $cell] $master $twin $end_name $slack $slack_after \
          [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}] $out_slew]
        break
      }
    }
  }
  puts [format "Hold at FF: %s %.1f to %.1f ps" $end_name $start_slack $slack]
}
puts [format "After %d hold swaps, at FF: worst hold slack %.1f ps" \
  [expr {[llength $hold_swaps] / 2}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# A cell swapped twice is listed twice; the later sessions take the last
set out [open [build_path final_hold_ff.txt.partial] w]
foreach {name master} $hold_swaps {
  puts $out "$name $master"
}
close $out
file rename -force [build_path final_hold_ff.txt.partial] [build_path final_hold_ff.txt]
report_stage_time "final hold and slew check at FF" $start
