# Partition floorplan

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

read_physical_views
read_libraries WC
read_verilog [build_path 1_synth.v]
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Give each load its own tie cell, then drop the synthesis buffers
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
remove_buffers

# Count every plain flop at the area of its scan twin
proc scan_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  if {[regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}${flavour}]
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [scan_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [scan_area $master]}]
  }
}

# Take the outline from the settings. Its side is 0.024 um above a multiple
# of the track period, so that a copy flipped about the channel has its pins
# on the same tracks as an upright one, and the core holds whole rows.
set row 0.27
set margin $::env(CORE_MARGIN)
set die [format %.3f $::env(PART_OUTLINE)]
set periods [expr {($die - 0.024) / $::track_period}]
if {abs($periods - round($periods)) > 1e-6} {
  error "partition outline $die um is not 0.024 um above a multiple of $::track_period um"
}
set side [format %.3f [expr {floor(($die - 2 * $margin) / $row + 1e-6) * $row}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]
puts [format "Scan cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.2f um square at %.1f%% after synthesis, die %.3f um square" $side $utilization $die]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(MAKE_TRACKS)
align_m6_tracks

# Find the banks by their masters
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Put a macro on the site grid, with its origin on a multiple of the M4
# pitch (0.048 um), which puts its left-edge M4 pins on the M4 tracks.
# Rounding is floor for a macro under the core's top edge, else ceil.
proc place_on_grid {inst x y orient rounding} {
  global core_left
  set site 0.054
  set track 0.048
  set x [expr {$core_left + round(($x - $core_left) / $site) * $site}]
  set y [expr {[tcl::mathfunc::$rounding [expr {$y / $track}]] * $track}]
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient -exact
}

set core_left $margin
set core_right [expr {$margin + $side}]
set core_top [expr {$margin + $side}]
set core_bottom $margin

# Stand the strip banks along the north edge in two facing pairs, one pair
# flush with each side, so that each pair shares a register channel
set strip_banks [find_macros $::env(STRIP_BANK_CELL)]
if {[llength $strip_banks] != 4} {
  error "expected four strip banks, found [llength $strip_banks]"
}
lassign [macro_size $::env(STRIP_BANK_CELL)] bank_width bank_height
set channel $::env(BANK_CHANNEL)
set pair_width [expr {2 * $bank_width + $channel}]
set bank_y [expr {$core_top - $bank_height}]
set bank_x [list \
  $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_right - $pair_width}] \
  [expr {$core_right - $bank_width}]]
foreach inst $strip_banks x $bank_x orient $::env(STRIP_BANK_ORIENTS) {
  place_on_grid $inst $x $bank_y $orient floor
}

# Put the history banks as a facing pair on the south edge, under the
# minimum search that reads and writes them
set history_banks [find_macros $::env(HISTORY_BANK_CELL)]
if {[llength $history_banks] != 2} {
  error "expected two history banks, found [llength $history_banks]"
}
lassign [macro_size $::env(HISTORY_BANK_CELL)] history_width history_height
set history_channel 10.8
set history_left [expr {round(($core_left + 0.4 * $side - $history_width - $history_channel / 2) / $row) * $row}]
set history_x [list $history_left [expr {$history_left + $history_width + $history_channel}]]
foreach inst $history_banks x $history_x orient $::env(HISTORY_BANK_ORIENTS) {
  place_on_grid $inst $x $core_bottom $orient ceil
}

# Keep cells off a halo around every macro by cutting the rows there
set halo $::env(MACRO_HALO)
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

source $::env(PROJECT_ROOT)/flow/scripts/part_pdn.tcl
source $::env(PROJECT_ROOT)/flow/scripts/part_pins.tcl

# Report the utilization as cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [scan_area [$inst getMaster]]}]
}
puts [format "Utilization with scan flops %.1f%% of %.0f um2" [expr {100.0 * $used / ($side * $side)}] [expr {$side * $side}]]

write_stage 2_floorplan.odb
report_stage_time floorplan $start
