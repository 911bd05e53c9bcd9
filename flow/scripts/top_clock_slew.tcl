# Top clock slew report at one corner: the slew at every register clock pin
# on the stage's extracted wires, against sign-off's clock slew limit of
# 60 ps at TT, and the farthest register from its leaf buffer
# (flow/scripts/clock_leaves.tcl). A report, not a check: sign-off judges
# the slew.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_leaves.tcl

set corner $::env(CLOCK_CORNER)
set view [dict get {WC slow TC typ BC fast} $corner]
set stage $::env(CLOCK_STAGE)
set limit_ps $::env(CLOCK_SLEW_LIMIT_PS)

foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_$view.lib] {
  read_liberty $lib
}
read_db [build_path $stage.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef [build_path $stage.spef]
if {![file exists $spef]} {
  error "$spef is missing: the slew report needs the stage's extracted wires"
}
read_spef $spef

set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]: $slew"
  }
  lappend slews [list [get_full_name $pin] $slew]
}
if {[llength $slews] == 0} {
  error "no register clock pins"
}
set slews [lsort -real -decreasing -index 1 $slews]
set over [lmap item $slews {expr {[lindex $item 1] > $limit_ps ? $item : [continue]}}]

set report [open [build_path clock_slew_${stage}_$view.txt] w]
puts $report [format "Clock slew at %s (%s views), %s.odb, extracted wires, in ps" $corner $view $stage]
puts $report [format "Register clock pins: %d; worst %.1f ps; %d over %.0f ps" \
  [llength $slews] [lindex $slews 0 1] [llength $over] $limit_ps]
lassign [worst_clock_leaf] leaf reach
puts $report [format "Farthest register from its leaf buffer: %.1f um, on %s" $reach $leaf]
puts $report ""
puts $report "Ten worst pins:"
foreach item [lrange $slews 0 9] {
  puts $report [format "  %8.1f  %s" [lindex $item 1] [lindex $item 0]]
}
close $report

set file [open [build_path clock_slew_${stage}_$view.txt]]
puts [read $file]
close $file
