# Scan cell edits on the database

# ASAP7's scan flop has no odb-compatible footprint with the plain one
# (ODB-0045 on swapMaster), so each flop is made again under its own name.
proc replace_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if {$placed} {
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
  }
  return $twin
}

# Swap every plain flop for its scan twin of the same drive and flavour,
# except those that stay off the chains
proc swap_scan_flops {} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[off_chain $inst]} {
      continue
    }
    if {[regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $name -> drive flavour]} {
      replace_instance $inst [$db findMaster SDFHx${drive}${flavour}]
      incr swapped
    }
  }
  global_connect
  puts "Swapped $swapped flops for scan flops"
  return $swapped
}

proc off_chain {inst} {
  return [expr {$::env(SCAN_EXCLUDE) ne "" && [string match $::env(SCAN_EXCLUDE) [$inst getName]]}]
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![off_chain $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# The net that a port's data reaches past its port buffer, if it has one
proc input_data_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Remove a tie cell whose output no longer drives anything
proc drop_idle_tie {inst} {
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Drive an output port from a net, through its port buffer if it has one.
# The tie cell that held the port low until now is removed.
proc drive_output {port_name source} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    set old_driver [driver_of $old]
    if {$old_driver ne "" && [is_tie [$old_driver getInst]]} {
      drop_idle_tie [$old_driver getInst]
    }
    return
  }
  if {$driver ne "" && [is_tie [$driver getInst]]} {
    $driver disconnect
    drop_idle_tie [$driver getInst]
  }
  set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_[regsub -all {\W} $port_name _]]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set pin [lindex [[$block findBTerm $port_name] getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Connect the test enable of every clock gate that synthesis tied low
proc enable_gates_in_shift {scan_enable} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    set net [$test getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$net eq "NULL" || ($driver ne "" && [is_tie [$driver getInst]])} {
      $test disconnect
      $test connect $scan_enable
      if {$driver ne ""} {
        drop_idle_tie [$driver getInst]
      }
      incr count
    }
  }
  puts "Connected the test enable of $count clock gates to scan_en"
}

# Order flops into chains by location. Bands run across the scan port
# edge, and each band is walked in an even number of passes, so that its
# chain starts and ends at the ports.
proc order_chains {flops chains port_edge pass_pitch} {
  set dbu [[ord::get_db_block] getDefUnits]
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $port_edge {
      east  { lappend points [list $inst $y $x] }
      west  { lappend points [list $inst $y [expr {-$x}]] }
      north { lappend points [list $inst $x $y] }
      south { lappend points [list $inst $x [expr {-$y}]] }
      default { error "unknown scan port edge $port_edge" }
    }
  }
  set points [lsort -real -index 1 $points]
  set total [llength $points]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $points [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set across [expr {[lindex $band end 1] - [lindex $band 0 1]}]
    set passes [expr {2 * max(1, round($across / (2.0 * $pass_pitch)))}]
    set count [llength $band]
    set walk {}
    for {set pass 0} {$pass < $passes} {incr pass} {
      set part [lrange $band [expr {$pass * $count / $passes}] [expr {($pass + 1) * $count / $passes - 1}]]
      set part [lsort -real -index 2 [expr {$pass % 2 ? "-increasing" : "-decreasing"}] $part]
      foreach point $part {
        lappend walk [lindex $point 0]
      }
    }
    lappend ordered $walk
  }
  return $ordered
}

# Stitch one chain, inverting at each scan flop since SDFH has only QN
proc stitch_chain {flops scan_in scan_out scan_enable} {
  set block [ord::get_db_block]
  set previous [input_data_net $scan_in]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    set previous [$output getNet]
  }
  drive_output $scan_out $previous
}
