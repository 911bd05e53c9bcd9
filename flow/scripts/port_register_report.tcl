# Report: the partition's port registers against the mean clock arrival at
# SS, with the clock path of each one over +20 ps. A listing for reading
# the tree, with no verdict; sign-off's clocks check judges port skew.
#
# REPORT_ODB names the database; REPORT_SPEF, if set, its extracted wires,
# else wires are estimated from placement. Run it with the partition's
# settings, e.g.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/pdaf_part/config.mk \
#     run RUN_SCRIPT=$PWD/flow/scripts/port_register_report.tcl REPORT_ODB=...
# On run make-signoff-10's final database and SPEF it read ln_req_addr[13]
# at +58.3 ps from the mean of 356.2 ps, as sign-off's run signoff-part-13.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
define_corners slow
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Registers at the data ports, as the tree stage counts them
set ports [get_ports -quiet * -filter "direction == input"]
set ports [lsearch -all -inline -not -regexp [lmap port $ports {get_full_name $port}] {^(core_clk|scan_en)$}]
set registers {}
foreach pin [concat [get_fanout -from [get_ports $ports] -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set inst [$pin instance]
  if {$inst ne "NULL"} {
    dict set registers [get_full_name $inst] 1
  }
}
if {[dict size $registers] == 0} {
  error "no port register found"
}

set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set sum 0.0
dict for {pin corners} $all {
  set sum [expr {$sum + [dict get $corners slow]}]
}
set mean [expr {$sum / [dict size $all]}]
set low 1e9
set high -1e9
set count 0
set late {}
dict for {pin corners} $all {
  if {![dict exists $registers [get_full_name [$pin instance]]]} {
    continue
  }
  incr count
  set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
  set low [expr {min($low, $offset)}]
  set high [expr {max($high, $offset)}]
  if {$offset > 20.0} {
    lappend late [list [get_full_name $pin] $offset]
  }
}
puts [format "Mean clock arrival at SS over %d register clock pins: %.1f ps" [dict size $all] [expr {$mean * 1e12}]]
puts [format "Port registers: %d, at %.1f to %+.1f ps from the mean; %d over +20 ps" $count $low $high [llength $late]]

# Each late register's clock path, up through buffers and clock gates
foreach entry [lsort -real -decreasing -index 1 $late] {
  lassign $entry name offset
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set chain {}
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$driver getAvgXY] found x y
    lappend chain [format "%s (%s at %.1f, %.1f)" [$inst getName] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || $input eq ""} {
      break
    }
    set net [$input getNet]
  }
  puts [format "%+.1f %s <- %s" $offset $name [join [lrange $chain 0 5] " <- "]]
}
