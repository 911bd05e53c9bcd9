# Top-level pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Group the ports by interface, in this order along the spine's north
# edge from west to east, and interleave each group's buses bit by bit
set groups {
  {core_clk core_rst_n axil_rst_n}
  {s_axis_*}
  {lens_*}
  {axil_phase s_axil_*}
  {scan_*}
}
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
  set rank ""
  foreach group $groups {
    foreach pattern $group {
      if {$rank eq "" && [string match $pattern $bus]} {
        set rank [lsearch -exact $groups $group]
      }
    }
  }
  if {$rank eq ""} {
    error "port $name belongs to no pin group"
  }
  lappend ports [list $rank $index $bus $name]
}
set ports [lsort -index 2 $ports]
set ports [lsort -integer -index 1 $ports]
set ports [lsort -integer -index 0 $ports]

# Bound the pins to the spine's north edge, a micron in from its sides
set partition [[ord::get_db] findMaster $::env(PARTITION_CELL)]
set spine_left [expr {[$partition getWidth] + $dbu}]
set spine_right [expr {[$die xMax] - [$partition getWidth] - $dbu}]
set edge_y [$die yMax]

# Note where the M5 and M7 supply straps reach the edge
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] in $::env(PIN_LAYERS) && [$wire yMax] >= $edge_y - $dbu} {
        lappend straps [list [$layer getName] [$wire xMin] [$wire xMax]]
      }
    }
  }
}

proc clear_of_straps {layer_name x straps clearance} {
  foreach strap $straps {
    lassign $strap strap_layer low high
    if {$strap_layer eq $layer_name && $x > $low - $clearance && $x < $high + $clearance} {
      return 0
    }
  }
  return 1
}

# Offer every second track of each pin layer
set slots {}
foreach layer_name $::env(PIN_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set pin_width [$layer getWidth]
  set count 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < $spine_left || $x > $spine_right} {
      continue
    }
    if {[incr count] % 2} {
      continue
    }
    if {![clear_of_straps $layer_name $x $straps [$layer getPitch]]} {
      continue
    }
    lappend slots [list $x $layer_name [expr {$pin_width / double($dbu)}]]
  }
}
set slots [lsort -integer -index 0 $slots]

set needed [llength $ports]
set offered [llength $slots]
puts "Top pins: $needed ports, $offered slots on $::env(PIN_LAYERS)"
if {$offered < $needed} {
  error "the spine's north edge offers $offered slots for $needed ports"
}

# Spread the ports evenly over the slots
set pin_length 0.256
for {set i 0} {$i < $needed} {incr i} {
  set slot [lindex $slots [expr {round($i * ($offered - 1) / double($needed - 1))}]]
  lassign $slot x layer_name pin_width
  place_pin -pin_name [lindex [lindex $ports $i] 3] -layer $layer_name \
    -location [list [expr {$x / double($dbu)}] [expr {$edge_y / double($dbu) - $pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}
