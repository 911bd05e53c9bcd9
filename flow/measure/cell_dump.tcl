# Cell counts and blockages as JSON

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]

proc box_json {box} {
  return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

# Count the instances of each master
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [$inst getMaster]
}

set out [open $::env(DUMP_JSON) w]
puts $out "\{\"dbu\": [$block getDefUnits],"

set items {}
dict for {master count} $counts {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  lappend items "\{\"master\": \"[$master getName]\", \"count\": $count, \"width\": [$master getWidth],\
    \"height\": [$master getHeight], \"block\": [expr {[$master isBlock] ? "true" : "false"}], \"signals\": $signals\}"
}
puts $out "\"masters\": \[[join $items ,\n]\],"

# List placement blockages and routing obstructions
set items {}
foreach blockage [$block getBlockages] {
  lappend items [box_json [$blockage getBBox]]
}
puts $out "\"blockages\": \[[join $items ,\n]\],"

set items {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend items "\{\"layer\": \"[[$box getTechLayer] getName]\", \"box\": [box_json $box]\}"
}
puts $out "\"obstructions\": \[[join $items ,\n]\]\}"
close $out
