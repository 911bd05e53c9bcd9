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

# A master's pins as a sorted list of name, layer and box
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend pins [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $pins]
}

# Whether a cell keeps its wires: the same place, and the same master or a
# twin of it with the same outline and the same pins, such as ASAP7's R, L
# and SL flavours of one cell, which differ in their implants alone
proc place_kept {old new} {
  if {$old eq $new} {
    return 1
  }
  if {[lrange $old 0 1] ne [lrange $new 0 1]} {
    return 0
  }
  set db [ord::get_db]
  set a [$db findMaster [lindex $old 2]]
  set b [$db findMaster [lindex $new 2]]
  if {$a eq "NULL" || $b eq "NULL"} {
    return 0
  }
  return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
                && [master_pins $a] eq [master_pins $b]}]
}

# Cells that are new, or whose place or master differ from before, leaving
# out a swap to a twin with the same outline and pins
proc changed_cells {before} {
  set changed {}
  set twins 0
  dict for {name place} [instance_places] {
    if {![dict exists $before $name]} {
      lappend changed $name
    } elseif {[dict get $before $name] ne $place} {
      if {[place_kept [dict get $before $name] $place]} {
        incr twins
      } else {
        lappend changed $name
      }
    }
  }
  puts "$twins cells swapped to a twin with the same outline and pins; their wires stay"
  return $changed
}

# Legalize the changed cells alone: every other placed cell is locked, so
# that no untouched wire loses its pins
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name place} [instance_places] {
    if {[dict exists $before $name] && [place_kept [dict get $before $name] $place]} {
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
