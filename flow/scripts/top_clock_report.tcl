# Top clock arrival report, one corner a session

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_clock_groups.tcl

set corner $::env(CLOCK_CORNER)
set view [dict get {WC slow BC fast} $corner]
set stage $::env(CLOCK_STAGE)

define_corners $view
set part_lib $::env(PARTITION_DIR)/pdaf_part_$view.lib
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $part_lib] {
  read_liberty -corner $view $lib
}
read_db [build_path $stage.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set spef [build_path $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

set insertion [view_insertion_delay $part_lib]
set spine [spine_arrivals $view]
set pins [partition_arrivals $view]

# Split core_clk's registers by the gate above them, to show the free tree
# against the gated branches
set free {}
set gated {}
dict for {pin time} [dict get $spine core_clk] {
  set root [tree_root [[sta::sta_to_db_pin $pin] getNet]]
  if {[string match *dbBTerm* $root]} {
    lappend free $time
  } else {
    dict lappend gated [[$root getInst] getName] $time
  }
}

proc group_line {name values} {
  set sorted [lsort -real $values]
  return [format "%-26s %9d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] [mean $values] \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set report [open [build_path clock_${stage}_$view.txt] w]
puts $report [format "Clock arrival at %s (%s views), %s.odb, %s, in ps" $corner $view $stage $wires]
puts $report ""
puts $report [format "%-26s %9s %8s %8s %8s %8s" group registers mean min max skew]
set core [mean [dict values [dict get $spine core_clk]]]
puts $report [group_line "spine core_clk" [dict values [dict get $spine core_clk]]]
puts $report [group_line "  free tree" $free]
set gate_means [lmap {name values} $gated {mean $values}]
puts $report [group_line "  gated, one mean a gate" $gate_means]
puts $report [group_line "spine axil_clk" [dict values [dict get $spine axil_clk]]]
set axil [mean [dict values [dict get $spine axil_clk]]]

puts $report ""
puts $report [format "Partition registers: pin arrival plus the view's insertion delay of %.1f to %.1f ps" \
  [dict get $insertion min] [dict get $insertion max]]
puts $report [format "%-26s %8s %8s %8s %8s" copy pin min max mid]
set mids {}
dict for {name time} $pins {
  set low [expr {$time + [dict get $insertion min]}]
  set high [expr {$time + [dict get $insertion max]}]
  set mid [expr {($low + $high) / 2.0}]
  lappend mids $mid
  puts $report [format "%-26s %8.1f %8.1f %8.1f %8.1f" $name $time $low $high $mid]
}

puts $report ""
puts $report "Offset of each group's mean from the spine's core_clk mean"
puts $report [format "%-26s %+8.1f" "spine axil_clk" [expr {$axil - $core}]]
foreach {name time} $pins mid $mids {
  puts $report [format "%-26s %+8.1f" $name [expr {$mid - $core}]]
}
set means [concat $core $axil $mids]
puts $report [format "Largest gap between group means: %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

# Time the functional mode at this corner alone
puts $report ""
puts $report [format "Worst setup slack %.1f ps, total %.1f ps; worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report ""
puts $report "The timer's latency of axil_clk below adds its source latency to a network"
puts $report "latency that already counts from the core_clk port."
close $report

# Append the timer's own latency and skew, with the views' internal latency
sta::redirect_file_append_begin [build_path clock_${stage}_$view.txt]
report_clock_latency -include_internal_latency
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
sta::redirect_file_end

set file [open [build_path clock_${stage}_$view.txt]]
puts [read $file]
close $file
