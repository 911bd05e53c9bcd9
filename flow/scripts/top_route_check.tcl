# Top-level global route of the placed spine

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl

read_db [build_path 3_place.odb]
read_libraries WC
read_sdc $::env(SDC_FILE)
source $::env(FASTROUTE_TCL)

# Route globally and keep the guides for the centre-line count
global_route -verbose -congestion_report_file [build_path grt_congestion.rpt]
write_guides [build_path grt_guides.txt]

# Report the die so the count can find the centre line and the spine
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts "DBU $dbu"
puts [format "DIE %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "BLOCK %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach name {M3 M5 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  puts [format "PITCH %s %.4f" $name [expr {[$layer getPitchX] / double($dbu)}]]
}

estimate_parasitics -global_routing
report_worst_slack -max
exit
