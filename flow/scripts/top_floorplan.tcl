# Top-level floorplan

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

read_physical_views
read_libraries WC
read_verilog [build_path 1_synth.v]
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDefUnits]

# Give each load its own tie cell, then drop the synthesis buffers
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
remove_buffers

# Size the die from the partition's outline: two partitions and the spine
# across, two partitions and the channel up. The north copies stand on a
# multiple of the track period, which puts every copy's pins on track,
# since the partition's side is 0.024 um above such a multiple.
set row 0.27
set site 0.054
set partition [$db findMaster $::env(PARTITION_CELL)]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
set spine [expr {round($::env(SPINE_WIDTH) / $site) * $site}]
set north_y [expr {ceil(($part_height + $::env(CHANNEL_HEIGHT)) / $::track_period) * $::track_period}]
set channel [expr {$north_y - $part_height}]
set die_width [format %.3f [expr {2 * $part_width + $spine}]]
set die_height [format %.3f [expr {$north_y + $part_height}]]
puts [format "Partition %.3f x %.3f um, spine %.3f um, channel %.3f um" $part_width $part_height $spine $channel]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(MAKE_TRACKS)
align_m6_tracks

# Place the four copies at the corners, mirrored about the spine and the
# channel. The copies reach the die's edges, beyond the core that the rows
# set, which place_macro refuses (MPL-0034), so they are placed in the
# database and their pins' tracks are checked below.
set corners [dict create \
  R0   [list 0 $north_y] \
  MY   [list [expr {$part_width + $spine}] $north_y] \
  MX   [list 0 0] \
  R180 [list [expr {$part_width + $spine}] 0]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $::env(PARTITION_ORIENTS) $name]} {
    error "no orientation planned for $name"
  }
  set orient [dict get $::env(PARTITION_ORIENTS) $name]
  lassign [dict get $corners $orient] x y
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" $name $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  lappend partitions $inst
}
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}

# Check that every M4 and M6 signal pin of every copy lies on a track
set off_track 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {[$layer getName] ni {M4 M6}} {
      continue
    }
    set tracks [[$block findTrackGrid $layer] getGridY]
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - [lindex $tracks 0]) % ([lindex $tracks 1] - [lindex $tracks 0])} {
      puts "Off track: [$inst getName]/[[$iterm getMTerm] getName] on [$layer getName] at [expr {$center / double($dbu)}]"
      incr off_track
    }
  }
}
if {$off_track} {
  error "$off_track partition pins are off the M4 and M6 tracks"
}
puts "Every partition pin is on its track"

# Block the notch of the sensor receiver PHY on every layer
set notch_left [expr {round(($die_width - $::env(NOTCH_WIDTH)) / 2 / $site) * $site}]
set notch_right [expr {$notch_left + $::env(NOTCH_WIDTH)}]
set notch_top [expr {ceil($::env(NOTCH_DEPTH) / $row) * $row}]
set notch [list $notch_left 0 $notch_right $notch_top]
create_blockage -region $notch
set notch_box [lmap value $notch {expr {round($value * $dbu)}}]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
puts [format "Notch %.3f to %.3f um wide, %.2f um deep" $notch_left $notch_right $notch_top]

# Split the rows around the notch
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  lassign $notch_box left bottom right top
  if {[$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
    continue
  }
  set name [$row_object getName]
  set row_site [$row_object getSite]
  set site_width [$row_site getWidth]
  set orient [$row_object getOrient]
  lassign [$row_object getOrigin] x y
  odb::dbRow_destroy $row_object
  set west_sites [expr {($left - $x) / $site_width}]
  set east_start [expr {$x + (($right - $x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $site_width
}

# Cut the rows under the partitions, with a halo, and add taps
set halo $::env(PARTITION_HALO)
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

source $::env(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_pins.tcl

write_stage 2_floorplan.odb
report_stage_time floorplan $start
