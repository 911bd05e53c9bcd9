# Flat timing of the top and its four partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set delay [expr {$::env(FLAT_CHECK) eq "setup" ? "max" : "min"}]
set results [open $::env(FLAT_RESULTS) w]
puts $results "session $mode $corner $::env(FLAT_CHECK)"

proc result {line} {
  puts $::results $line
  flush $::results
  puts "RESULT $line"
}

# Three decimals, so that a slack of a few hundredths of a ps below zero
# does not print as -0.0 and read as met
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc start_name {path_end} {
  return [get_full_name [[[$path_end path] start_path] pin]]
}

# Read the views and link the top over the partition's netlist
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
sta::redirect_string_begin
link_design pdaf_top
set linked [sta::redirect_string_end]
puts -nonewline $linked
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
puts "Linked pdaf_top with [llength [get_cells -hierarchical *]] instances"

# Taps and fill have no timing view, but any other cell without one
# would leave its paths untimed
set unknown {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $linked] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    lappend unknown $module
  }
}
set unknown [lsort -unique $unknown]
result "unknown [llength $unknown] [join [lrange $unknown 0 4] ,]"

# Read the spine's parasitics, then each copy's at its instance. The files
# may give | as their divider, and the names are read right only while the
# session keeps its own divider.
if {$::env(FLAT_TOP_SPEF) eq ""} {
  result "parasitics missing"
  puts "No parasitics: wires count as ideal, and this run cannot pass"
} else {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach part $partitions {
    read_spef -path $part $::env(FLAT_PART_SPEF)
  }
  result "parasitics read"

  # List the drivers left without parasitics whose nets have a load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set others 0
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      set others 1
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] > $others} {
      lappend bare $name
    }
  }
  result "unannotated [llength $bare] [join [lrange $bare 0 4] ,]"
}

# Constrain the mode as the top's sign-off run does, with the copies' cells
# now in the same netlist
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derate the banks, whose views are typical only, as the partition's own
# constraints do. The top's constraints never see them.
set banks [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late -cell_delay 1.10 $banks

# Report the worst path and the total of the misses
set report $::env(FLAT_REPORT)
set start [clock seconds]
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  error "no constrained path in $mode"
}
result "worst [ps [$worst slack]] [start_name $worst] [get_full_name [$worst pin]]"
result "tns [ps [sta::total_negative_slack_cmd $delay]] [sta::endpoint_violation_count $delay]"
puts "Timed in [expr {[clock seconds] - $start}] s"

sta::redirect_file_begin $report
puts "Flat timing, mode $mode, corner $corner, $::env(FLAT_CHECK)"
puts "Netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST)"
puts "Parasitics [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : "$::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)"}]"
report_tns -$delay
report_worst_slack -$delay
report_checks -path_delay $delay -group_path_count 20 -format end
report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
sta::redirect_file_end

# Farthest-bank read path, stage by stage, from the lane's request register
# (cycle 0) to its input register (cycle 12). The registers of each stage
# are found from the paths across the partition pins, since the netlists'
# register names follow synthesis rather than the RTL's arrays.
proc paths {args} {
  return [find_timing_paths {*}$args -path_delay $::delay -group_path_count 100000 -endpoint_path_count 1]
}

proc end_cells {args} {
  return [lsort -unique [lmap path_end [paths {*}$args] { get_full_name [get_cells -of_objects [$path_end pin]] }]]
}

proc start_cells {args} {
  return [lsort -unique [lmap path_end [paths {*}$args] { get_full_name [get_cells -of_objects [[[$path_end path] start_path] pin]] }]]
}

# Functional inputs of registers and clock gates, which leaves out the scan
# inputs that sta times in every mode
proc data_pins {cells} {
  set found {}
  foreach cell $cells {
    foreach name {D ENA} {
      lappend found {*}[get_pins -quiet "$cell/$name"]
    }
  }
  return $found
}

proc pins {instance port low count} {
  set found {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend found [get_pins "$instance/$port\[$bit\]"]
  }
  return $found
}

proc stage {lane number args} {
  set found [lindex [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1 -sort_by_slack] 0]
  if {$found eq ""} {
    result "hop $lane $number none"
    return
  }
  result "hop $lane $number [ps [$found slack]] [start_name $found] [get_full_name [$found pin]]"
  sta::redirect_file_append_begin $::report
  puts "\nFarthest-bank path, lane $lane, stage $number"
  report_checks {*}$args -path_delay $::delay -format full_clock_expanded -fields {slew cap} -digits 1
  sta::redirect_file_end
}

set bank_part $::env(FLAT_BANK_PARTITION)
set bank $::env(FLAT_BANK)
set lane_part $::env(FLAT_LANE_PARTITION)
set macro [get_cells "$bank_part/u_strip_banks/g_bank\[$bank\].u_sram/u_macro"]
set port [expr {$bank % 2}]
set read_in [concat [pins $bank_part rp_valid $port 1] [pins $bank_part rp_bank [expr {2 * $port}] 2] \
                    [pins $bank_part rp_addr [expr {8 * $port}] 8]]
set read_out [pins $bank_part rp_data [expr {128 * $port}] 128]
set macro_in [get_pins [lmap pin {ce_in addr_in*} { string cat [get_full_name $macro] / $pin }]]
result "bank [get_full_name $macro] port $port"

# Bank side, shared by both lanes
set bank_read [end_cells -from $macro]
set port_out [start_cells -through $read_out]
set port_in [end_cells -through $read_in]
set bank_address [start_cells -to $macro_in]

for {set lane 0} {$lane < 2} {incr lane} {
  set request [concat [pins $lane_part ln_req_valid $lane 1] [pins $lane_part ln_req_bank [expr {4 * $lane}] 4] \
                      [pins $lane_part ln_req_addr [expr {8 * $lane}] 8]]
  set response [concat [pins $lane_part ln_rsp_valid $lane 1] [pins $lane_part ln_rsp_data [expr {128 * $lane}] 128]]
  set lane_cells "$lane_part/g_lane\[$lane\].u_lane"
  set request_out [start_cells -through $request]
  set queue [end_cells -through $request]
  set grant [start_cells -through $read_in]
  set crossbar_in [end_cells -through $read_out]
  set crossbar_out [start_cells -through $response]
  set response_in [end_cells -through $response]
  result "lane $lane_cells"

  stage $lane 1 -from [get_cells $lane_cells/req_*] -to [data_pins $request_out]
  stage $lane 2 -through $request -to [data_pins $queue]
  stage $lane 3 -from $queue -to [data_pins $grant]
  stage $lane 4 -through $read_in -to [data_pins $port_in]
  stage $lane 5 -from $port_in -to [data_pins $bank_address]
  stage $lane 6 -from $bank_address -to $macro_in
  stage $lane 7 -from $macro -to [data_pins $bank_read]
  stage $lane 8 -from $bank_read -to [data_pins $port_out]
  stage $lane 9 -through $read_out -to [data_pins $crossbar_in]
  stage $lane 10 -from $crossbar_in -to [data_pins $crossbar_out]
  stage $lane 11 -through $response -to [data_pins $response_in]
  stage $lane 12 -from $response_in -to [data_pins [lmap cell [get_cells $lane_cells/in_*] { get_full_name $cell }]]
}

result "done"
close $results
