# Top timing ECO, between the two sessions: carry threshold swaps onto the
# routed wires
#
# A cell swapped to its twin of another threshold voltage keeps its outline
# and pins, so its wires serve as they are. But the first session's swap
# takes the wires off the cell's nets (the global router marks them dirty),
# and routing those nets again among the kept wires left 733 M1 and M2
# spacing violations that no pass reduced (run top-route-6). When the first
# session changed nothing but such swaps, this step makes the same swaps on
# the routed database, which keeps every wire, and writes it in the first
# session's place. Otherwise it leaves that session's database as it is.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl

set repaired [odb::dbDatabase_create]
odb::read_db $repaired [build_path 5_3_eco_setup.odb]
set after [[$repaired getChip] getBlock]
read_db [build_path 5_2_route_linked.odb]
set block [ord::get_db_block]

# Each cell's place, master and nets, by name
proc cell_facts {block} {
  set facts {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      lappend nets [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set facts [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
  }
  return $facts
}
set old [cell_facts $block]
set new [cell_facts $after]

set swaps {}
set other {}
if {[dict size $old] != [dict size $new]} {
  lappend other "[dict size $old] cells routed, [dict size $new] after the first session"
}
dict for {name facts} $new {
  if {![dict exists $old $name]} {
    lappend other "$name is new"
    continue
  }
  lassign [dict get $old $name] place orient master nets
  lassign $facts place2 orient2 master2 nets2
  if {$place ne $place2 || $orient ne $orient2 || $nets ne $nets2} {
    lappend other "$name moved or reconnected"
  } elseif {$master ne $master2} {
    if {[place_kept [list {*}$place $master] [list {*}$place2 $master2]]} {
      lappend swaps $name $master2
    } else {
      lappend other "$name resized from $master to $master2"
    }
  }
}

if {[llength $other]} {
  puts "The first session changed more than threshold swaps ([llength $other] cells, e.g. [lrange $other 0 2]); its database stays"
} else {
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      error "$name could not take $master"
    }
    puts "$name swapped to $master on the routed wires"
  }
  puts "[expr {[llength $swaps] / 2}] threshold swaps carried onto the routed database"
  write_stage 5_3_eco_setup.odb
}
