# Partition pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Width of one element of the buses that carry a port or a lane each
set element_width {
  rp_valid 1 rp_bank 2 rp_addr 8 rp_data 128
  ln_req_valid 1 ln_req_bank 4 ln_req_addr 8 ln_req_credit 1
  ln_rsp_valid 1 ln_rsp_data 128
  scan_in 1 scan_out 1
}

# Order the ports by bit, then by bus, then by element, so that the
# 128-bit buses interleave bit by bit from the die-centre corner
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    set bus $name
    set index 0
  }
  set width [expr {[dict exists $element_width $bus] ? [dict get $element_width $bus] : 1024}]
  lappend ports [list [expr {$index % $width}] $bus [expr {$index / $width}] $name]
}
set ports [lsort -integer -index 2 $ports]
set ports [lsort -index 1 $ports]
set ports [lsort -integer -index 0 $ports]

# Bound the pin zone to the half of the spine-facing edge nearest the die centre
if {$::env(PIN_EDGE) ne "east" || $::env(PIN_HALF) ne "south"} {
  error "pins are laid out for the east edge, south half (R0 of the north-west copy)"
}
set corner_keepout [expr {round(2.0 * $dbu)}]
set zone_low [expr {[$die yMin] + $corner_keepout}]
set zone_high [expr {([$die yMin] + [$die yMax]) / 2 - round(0.064 * $dbu)}]
set edge_x [$die xMax]

# Note where the M6 supply straps end at the edge, to keep signal pins off them
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}

proc clear_of_straps {y straps clearance} {
  foreach strap $straps {
    lassign $strap low high
    if {$y > $low - $clearance && $y < $high + $clearance} {
      return 0
    }
  }
  return 1
}

# Offer every third M4 track and every second M6 track
set slots {}
foreach {layer_name step pin_width} {M4 3 0.024 M6 2 0.032} {
  set layer [$tech findLayer $layer_name]
  set clearance [expr {[$layer getPitch]}]
  set count 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < $zone_low || $y > $zone_high} {
      continue
    }
    if {[incr count] % $step} {
      continue
    }
    if {$layer_name eq "M6" && ![clear_of_straps $y $straps $clearance]} {
      continue
    }
    lappend slots [list $y $layer_name $pin_width]
  }
}
set slots [lsort -integer -index 0 $slots]

set needed [llength $ports]
set offered [llength $slots]
puts "Partition pins: $needed ports, $offered slots on M4 and M6"
if {$offered < $needed} {
  error "the pin zone offers $offered slots for $needed ports"
}

# Spread the ports evenly over the slots, the first at the corner
set pin_length 0.256
for {set i 0} {$i < $needed} {incr i} {
  set slot [lindex $slots [expr {$needed > 1 ? round($i * ($offered - 1) / double($needed - 1)) : 0}]]
  lassign $slot y layer_name pin_width
  set name [lindex [lindex $ports $i] 3]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr {$edge_x / double($dbu) - $pin_length / 2}] [expr {$y / double($dbu)}]] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
}
