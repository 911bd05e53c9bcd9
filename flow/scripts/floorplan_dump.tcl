# Floorplan facts as JSON

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc box_json {box} {
  return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

proc net_name {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return null
  }
  return "\"[string map {\\ \\\\ \" \\\"} [[$iterm getNet] getName]]\""
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set out [open $::env(DUMP_JSON) w]
puts $out "\{\"dbu\": $dbu,"
puts $out "\"die\": [box_json [$block getDieArea]],"
puts $out "\"core\": [box_json [$block getCoreArea]],"

# Rows
set items {}
foreach row [$block getRows] {
  lappend items [box_json [$row getBBox]]
}
puts $out "\"rows\": \[[join $items ,\n]\],"

# Macros, cell area and scan connectivity
set macros {}
set flops {}
set buffers {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros "\{\"name\": [quoted [$inst getName]], \"master\": [quoted $name], \"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]], \"box\": [box_json [$inst getBBox]]\}"
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match SDFH* $name]} {
    lappend flops "\{\"name\": [quoted [$inst getName]], \"si\": [net_name [$inst findITerm SI]], \"se\": [net_name [$inst findITerm SE]], \"qn\": [net_name [$inst findITerm QN]]\}"
  } elseif {[regexp {^(BUF|HB)} $name]} {
    lappend buffers "\[[net_name [$inst findITerm A]], [net_name [$inst findITerm Y]]\]"
  } elseif {[string match INV* $name]} {
    lappend buffers "\[[net_name [$inst findITerm A]], [net_name [$inst findITerm Y]], true\]"
  }
}
puts $out "\"cell_area\": $cell_area,"
puts $out "\"macros\": \[[join $macros ,\n]\],"
puts $out "\"flops\": \[[join $flops ,\n]\],"
puts $out "\"buffers\": \[[join $buffers ,\n]\],"

# Pins
set items {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "\{\"layer\": [quoted [[$box getTechLayer] getName]], \"box\": [box_json $box]\}"
    }
  }
  set net [$bterm getNet]
  lappend items "\{\"name\": [quoted [$bterm getName]], \"use\": [quoted [$bterm getSigType]], \"net\": [expr {$net eq "NULL" ? "null" : [quoted [$net getName]]}], \"shapes\": \[[join $shapes ,]\]\}"
}
puts $out "\"pins\": \[[join $items ,\n]\]\}"
close $out
