# Top final stage, first session: threshold swaps for setup at SS on the
# ECO's routed wires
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
if {$worst < 0} {
  # The resizer's swaps call the global router's callbacks, which need an
  # incremental session open (without it the session crashed in
  # addDirtyNet); it is never closed, since this session writes no database
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap
  puts [format "After threshold swaps, at SS: worst setup slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
} else {
  puts "Nothing to repair at SS"
}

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
