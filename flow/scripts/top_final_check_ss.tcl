# Top final stage, third session: the slew and hold swaps at FF judged at SS
#
# The second session (top_final_hold_ff.tcl) gives the drivers of nets above
# the slew target at FF a faster twin, which can lower setup and hold at SS
# on other paths through the same cell, and the cells of hold paths under
# its target at FF a slower twin, which lowers setup at SS. Here the slow
# views alone are loaded, the kept list of swaps is made, and then each slew
# swap and each hold swap at FF in its list's order. A swap stays only if neither the worst setup nor the
# worst hold slack at SS falls below the lower of its value before and zero,
# the first session's own rule. The swaps that stay are added to the kept
# list for the final session (top_final.tcl).

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_hold.tcl
set start [stage_clock]

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_slow.lib] {
  read_liberty $lib
}
read_db [build_path 5_3_eco_linked.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The wires as the first session extracted them; swaps keep every wire
read_spef [build_path 6_final_swaps.spef]

# Scan shift paths count for hold too, as in the ECO
time_scan_enable_for_hold

# Read a list of swaps. Names may hold backslashes, so each line is split
# at its last space, not as a list.
proc read_swaps {path} {
  set swaps {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set cut [string last " " $line]
    lappend swaps [string range $line 0 [expr {$cut - 1}]] [string range $line [expr {$cut + 1}] end]
  }
  close $file
  return $swaps
}

set block [ord::get_db_block]
set db [ord::get_db]
set kept [read_swaps [build_path final_swaps.txt]]
foreach {name master} $kept {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
    error "$name could not take $master"
  }
}
set slew_swaps [read_swaps [build_path final_slew_ff.txt]]
set hold_swaps [read_swaps [build_path final_hold_ff.txt]]
set setup_start [sta::worst_slack_cmd max]
set hold_start [sta::worst_slack_cmd min]
puts [format "At SS with %d kept swaps: worst setup %.1f ps, worst hold %.1f ps; %d slew and %d hold swaps at FF to judge" \
  [expr {[llength $kept] / 2}] [expr {$setup_start * 1e12}] [expr {$hold_start * 1e12}] \
  [expr {[llength $slew_swaps] / 2}] [expr {[llength $hold_swaps] / 2}]]

set added 0
set undone 0
foreach {name master} [concat $slew_swaps $hold_swaps] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  set old [[$inst getMaster] getName]
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  if {![$inst swapMaster [$db findMaster $master]]} {
    error "$name could not take $master"
  }
  set setup_after [sta::worst_slack_cmd max]
  set hold_after [sta::worst_slack_cmd min]
  if {$setup_after >= min($setup_before, 0) && $hold_after >= min($hold_before, 0)} {
    lappend kept $name $master
    incr added
    set verdict kept
  } else {
    $inst swapMaster [$db findMaster $old]
    incr undone
    set verdict undone
  }
  puts [format "At SS: %s %s to %s %s, worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" $name $old $master \
    $verdict [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
    [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
}
puts [format "At SS after %d swaps at FF kept and %d undone: worst setup %.1f ps, worst hold %.1f ps, %d slew misses" \
  $added $undone [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count]]

set out [open [build_path final_swaps.txt.partial] w]
foreach {name master} $kept {
  puts $out "$name $master"
}
close $out
file rename -force [build_path final_swaps.txt.partial] [build_path final_swaps.txt]
report_stage_time "final check at SS" $start
