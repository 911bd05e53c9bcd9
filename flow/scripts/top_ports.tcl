# Input ports that meet logic with no buffer between
#
# The spine's chains are stitched after the ports were buffered, so some
# scan_in ports drive their first flops directly, and scan_en drives logic
# as well as the partitions (sign-off's electrical check, runs signoff-top-1
# and signoff-top-2). Each such port gets a BUFx4 beside its pin, named
# PREFIX_N. Returns the count of buffers inserted.
proc buffer_bare_inputs {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in {core_clk}} {
      continue
    }
    # The top's port nets carry their ports' names
    set net [get_nets -quiet [get_name $port]]
    if {$net eq ""} {
      error "no net named after the port [get_name $port]"
    }
    set bare 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      # Buffers and delay cells count as buffers, as in sign-off
      if {![regexp {^(BUF|HB[1-4]xp67)} [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]]} {
        set bare 1
      }
    }
    if {$bare} {
      set bterm [$block findBTerm [get_name $port]]
      if {$bterm eq "NULL"} {
        error "no block terminal for the port [get_name $port]"
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      insert_buffer -net [get_full_name $net] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      puts "Buffer ${prefix}_$count after [get_name $port]"
      incr count
    }
  }
  puts "$count input ports given a buffer"
  return $count
}
