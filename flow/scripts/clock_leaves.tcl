# Clock tree leaves that reach too far
#
# The top's tree builder estimates clock wires on M5 (set_wire_parasitics),
# while the router lays leaf wires on M2 to M4, where a micron has about
# twice the resistance. Behind u_line_writer's clock gates, whose registers
# stand in a column 125 um tall at the line ports, seven leaf buffers drove
# registers 55 to 95 um away. On make-signoff-7's final database those
# registers read 28 to 101 ps of clock slew at TT, against at most 24 ps on
# every other leaf, whose reach was at most 41 um; sign-off's clock slew
# limit is 60 ps (run signoff-top-12).
#
# far_clock_leaves lists every buffer-driven net into register clock pins
# whose farthest register is more than a reach from the buffer.
# split_far_clock_leaves then groups each such net's registers by single
# linkage (a group's members stand within a gap of each other), leaves on
# the buffer the groups within the reach, and gives each other group a copy
# of the buffer at the group's centre, fed from the buffer's own input. A
# leaf with no group left on it moves to its largest group instead. Loads
# that drive nothing, the tree's dummy loads, stay on the buffer and move
# with it; other loads that are not register clock pins stay where they are.

proc leaf_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc leaf_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [leaf_um $x] [leaf_um $y]]
}

proc leaf_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Register clock pins as odb terminals, in a dict for lookup
proc register_clock_terms {} {
  set terms {}
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term ne "NULL" && $term ne ""} {
      dict set terms $term 1
    }
  }
  return $terms
}

# {net driver sinks reach} for each buffer-driven net whose farthest
# register clock pin lies more than reach_um from the buffer's output
proc far_clock_leaves {reach_um} {
  set registers [register_clock_terms]
  set nets {}
  dict for {term _} $registers {
    set net [$term getNet]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  set found {}
  dict for {net _} $nets {
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[dict exists $registers $term]} {
        lappend sinks $term
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set origin [leaf_xy $driver]
    set reach 0.0
    foreach term $sinks {
      set reach [expr {max($reach, [leaf_distance $origin [leaf_xy $term]])}]
    }
    if {$reach > $reach_um} {
      lappend found [list $net $driver $sinks $reach]
    }
  }
  return $found
}

# Single-linkage groups of terminals, each a list
proc leaf_groups {terms gap_um} {
  set groups {}
  foreach term $terms {
    set xy [leaf_xy $term]
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        if {[leaf_distance $xy [leaf_xy $other]] <= $gap_um} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $term]]
  }
  return $groups
}

proc leaf_centre {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [leaf_xy $term] tx ty
    set x [expr {$x + $tx / [llength $terms]}]
    set y [expr {$y + $ty / [llength $terms]}]
  }
  return [list $x $y]
}

proc leaf_place {inst xy} {
  set units [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round([lindex $xy 0] * $units)}] [expr {round([lindex $xy 1] * $units)}]
  $inst setPlacementStatus PLACED
}

# A load that drives nothing, such as the tree's dummy loads
proc leaf_dummy {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"
        && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Split or move the far leaves; returns the names of the cells added or
# moved, which the caller legalizes and routes again
proc split_far_clock_leaves {reach_um gap_um} {
  set block [ord::get_db_block]
  set registers [register_clock_terms]
  set touched {}
  set count 0
  foreach leaf [far_clock_leaves $reach_um] {
    lassign $leaf net driver sinks reach
    set buffer [$driver getInst]
    set origin [leaf_xy $driver]
    set stay {}
    set far {}
    foreach group [leaf_groups $sinks $gap_um] {
      set farthest 0.0
      foreach term $group {
        set farthest [expr {max($farthest, [leaf_distance $origin [leaf_xy $term]])}]
      }
      if {$farthest <= $reach_um} {
        lappend stay $group
      } else {
        lappend far $group
      }
    }
    puts [format "Clock leaf %s (%s at %.1f %.1f): %d registers, reach %.1f um, %d groups within %.0f um, %d beyond" \
      [$net getName] [$buffer getName] {*}$origin [llength $sinks] $reach [llength $stay] $reach_um [llength $far]]
    if {[llength $stay] == 0} {
      # Move the buffer and its other loads to the largest group
      set far [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $far]
      set target [leaf_centre [lindex $far 0]]
      set dx [expr {[lindex $target 0] - [lindex $origin 0]}]
      set dy [expr {[lindex $target 1] - [lindex $origin 1]}]
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && ![dict exists $registers $term] && [leaf_dummy $inst]} {
          lassign [$inst getLocation] ix iy
          leaf_place $inst [list [expr {[leaf_um $ix] + $dx}] [expr {[leaf_um $iy] + $dy}]]
          lappend touched [$inst getName]
        }
      }
      lassign [$buffer getLocation] ix iy
      leaf_place $buffer [list [expr {[leaf_um $ix] + $dx}] [expr {[leaf_um $iy] + $dy}]]
      lappend touched [$buffer getName]
      puts [format "  moved %s by (%+.1f %+.1f) um to its %d registers" [$buffer getName] $dx $dy \
        [llength [lindex $far 0]]]
      set far [lrange $far 1 end]
    }
    set input [[$buffer findITerm A] getNet]
    foreach group $far {
      incr count
      set name clkbuf_leaf_split_$count
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set wire [odb::dbNet_create $block clknet_leaf_split_$count]
      $wire setSigType [$net getSigType]
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $wire
      foreach term $group {
        $term disconnect
        $term connect $wire
      }
      set centre [leaf_centre $group]
      leaf_place $copy $centre
      lappend touched $name
      puts [format "  %s (%s) at %.1f %.1f drives %d registers" $name [[$buffer getMaster] getName] \
        {*}$centre [llength $group]]
    }
  }
  puts "Clock leaves beyond $reach_um um: [llength $touched] cells added or moved, $count copies"
  return $touched
}

# The largest reach of any leaf, with its net, for reports
proc worst_clock_leaf {} {
  set worst {"" 0.0}
  foreach leaf [far_clock_leaves 0] {
    lassign $leaf net driver sinks reach
    if {$reach > [lindex $worst 1]} {
      set worst [list [$net getName] $reach]
    }
  }
  return $worst
}
