# Session setup for the flow's own stages

set_thread_count $::env(NUM_CORES)

# Stop on a query that matches nothing. OpenSTA only warns, and a
# constraint on nothing is then silently lost.
if {[info commands ::sta::sta_warn_plain] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      ::sta::sta_error $id $message
    }
    ::sta::sta_warn_plain $id $message
  }
}

proc build_path {name} {
  return [file join $::env(FLOW_BUILD_DIR) $name]
}

proc read_libraries {{corner WC}} {
  foreach lib $::env(${corner}_NLDM_LIB_FILES) {
    read_liberty $lib
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Open a stage's database with the slow views and the functional
# constraints, or those of another mode
proc open_stage {name {sdc ""}} {
  read_db [build_path $name]
  read_libraries WC
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
  set_wire_parasitics
}

# Estimate wires by layer. Signals take the average of M4 and M5, where
# the longer nets run; the clock takes M5, whose resistance the tree uses.
proc set_wire_parasitics {} {
  source $::env(SET_RC_TCL)
  set_wire_rc -signal -layers {M4 M5}
  set_wire_rc -clock -layer M5
}

# Put the M6 tracks at the M4 tracks' offset of 0.012 um, at both levels.
# With the platform's 0.016 um, no placement can put the pins of both an
# upright and a flipped partition on the top's M4 and M6 tracks, since the
# two layers' tracks are then not symmetric about any common line.
proc align_m6_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M6]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
}

# Step of a partition's height, or of its place, that keeps its M4 and M6
# pins on track: the least common multiple of the two pitches
set ::track_period 0.192

proc write_stage {name} {
  set path [build_path $name]
  write_db $path.partial
  file rename -force $path.partial $path
  puts "Wrote $path"
}

proc stage_clock {} {
  return [clock milliseconds]
}

proc report_stage_time {name start} {
  puts [format "%s took %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}
