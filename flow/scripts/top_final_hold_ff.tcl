# Top final stage, second session: hold at FF of the threshold swaps that
# the first session (top_final_swaps.tcl) listed
#
# That session loads the slow corner alone. Its setup and slew swaps give a
# cell a faster twin, which lowers hold at FF, and nothing else after the
# ECO judges hold at FF before sign-off. Here the fast views alone are
# loaded, as in the ECO's hold repair, since with both corners the timer
# gives axil_clk the slow corner's latency up to its divider at FF too. The
# swaps are made one at a time in the list's order; a swap stays only if
# the worst hold slack at FF stays at or above the lower of its value
# before any swap and HOLD_MARGIN. The list is written again with the swaps
# that stay, for the final session (top_final.tcl).

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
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
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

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
report_stage_time "final hold check at FF" $start
