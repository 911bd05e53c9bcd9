# Procedures that the ECO sessions share

# Each cell's place and master, by name
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc write_places {places path} {
  set file [open $path.partial w]
  dict for {name place} $places {
    puts $file [list $name {*}$place]
  }
  close $file
  file rename -force $path.partial $path
}

proc read_places {path} {
  set places {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    dict set places [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  if {[dict size $places] == 0} {
    error "no cell places in $path"
  }
  return $places
}

# Cells that are new, or whose place or master differ from before
proc changed_cells {before} {
  set changed {}
  dict for {name place} [instance_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      lappend changed $name
    }
  }
  return $changed
}

# Legalize the changed cells alone: every other placed cell is locked, so
# that no untouched wire loses its pins
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name place} [instance_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off every net of the named cells; returns the nets' count
proc destroy_wires_of {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set wires 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  return $wires
}
