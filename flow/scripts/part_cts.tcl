# Partition clock tree

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

# Load the slow and fast views, so that hold is repaired where it binds
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db [build_path 3_place.odb]
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Take the banks off the clock before the tree is built. The tree builder
# gives macros a tree of their own, which clocked them apart from their
# registers; each bank is hung on the register tree afterwards. A history
# bank stands behind a clock gate of its own, whose output clocks nothing
# else: the bank stays on the gate, and the gate's clock pin is taken off
# and hung instead. Left on, the gate was put on the macros' tree, and
# clocked its bank 290 ps before the bank's registers (first start of run
# make-signoff-9).
set bank_clocks {}
set gated_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set driver [lindex [$net getITerms] [lsearch -exact [lmap term [$net getITerms] {$term isOutputSignal}] 1]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "the clock gate of [$inst getName] drives more than the bank"
    }
    lappend gated_banks $iterm
    puts "Left [$inst getName]/clk on its clock gate [[$driver getInst] getName]"
    set iterm [[$driver getInst] findITerm CLK]
    set net [$iterm getNet]
    set driver [lindex [$net getITerms] [lsearch -exact [lmap term [$net getITerms] {$term isOutputSignal}] 1]]
  }
  set root [expr {$driver eq "" ? [lindex [$net getBTerms] 0] : $driver}]
  lappend bank_clocks [list $iterm $root]
  $iterm disconnect
  puts "Took [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off [$net getName]"
}
if {[llength $gated_banks] != 2} {
  error "[llength $gated_banks] banks stand behind a clock gate, where the history's two should"
}

# Build the tree
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# Trace a clock net back through the tree's buffers, delay buffers
# included, to its root driver
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [lindex [$net getBTerms] 0]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Hang each bank on the nearest leaf of its own register tree. Leaves of
# the tree that feeds the clock gates clock no flop and are passed over.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set flops [lmap term [$net getITerms] {regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]}]
  if {1 in $flops} {
    lappend leaves [list $net [tree_root $net]]
  }
}
puts "Found [llength $leaves] leaf nets"
set bank_buffers {}
foreach bank $bank_clocks {
  lassign $bank iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lassign [$term getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$best eq ""} {
    error "no register leaf shares the root of $pin"
  }
  $iterm connect $best
  puts [format "Hung %s on %s, driver %.1f um away" $pin [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# Drive each bank's 25 fF clock pin from a buffer of its own beside it.
# Hung straight on the leaf, it slowed the leaf's edges to 79 ps at TT,
# over the 60 ps limit. A gated bank gets one between it and its gate.
set dbu [$block getDefUnits]
foreach iterm [concat [lmap bank $bank_clocks {lindex $bank 0}] $gated_banks] {
  if {[[$iterm getMTerm] getName] ne "clk"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set bank [[$iterm getInst] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $bank/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_bank_[llength $bank_buffers] -net_name clk_bank_net_[llength $bank_buffers]
  lappend bank_buffers $bank
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

report_clock_skew -setup -scenes slow
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_worst_slack -max
report_worst_slack -min
report_tns

# Bring the port registers to the mean arrival. The port budgets count
# from the mean clock arrival, and in the first run the registers behind
# the east pin zone were clocked up to 41 ps before it, which cost that much
# setup on every input. Each early group gets a buffer of its own on its
# leaf, sized by its load, in up to three rounds. A late register is only
# reported.
proc port_register_pins {} {
  set ports [get_ports -quiet * -filter "direction == input"]
  set ports [lsearch -all -inline -not -regexp [lmap port $ports {get_full_name $port}] {^(core_clk|scan_en)$}]
  set ends [get_fanout -from [get_ports $ports] -endpoints_only -flat]
  set starts [get_fanin -to [all_outputs] -startpoints_only -flat]
  set registers {}
  foreach pin [concat $ends $starts] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      dict set registers [get_full_name $inst] 1
    }
  }
  return $registers
}

proc balance_port_registers {round} {
  set registers [port_register_pins]
  set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  dict for {pin corners} $all {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set mean [expr {$sum / [dict size $all]}]
  set early {}
  set count 0
  set worst_early 0.0
  set worst_late 0.0
  dict for {pin corners} $all {
    if {![dict exists $registers [get_full_name [$pin instance]]]} {
      continue
    }
    incr count
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    set worst_early [expr {min($worst_early, $offset)}]
    set worst_late [expr {max($worst_late, $offset)}]
    if {$offset < -15.0} {
      dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  puts [format "Port registers, round %d: %d at %.1f to %+.1f ps from the mean of %.1f ps; %d leaves with early ones" \
    $round $count $worst_early $worst_late [expr {$mean * 1e12}] [dict size $early]]
  set index 0
  dict for {net pins} $early {
    incr index
    set cell [expr {[llength $pins] <= 4 ? "BUFx2_ASAP7_75t_L" : [llength $pins] <= 12 ? "BUFx3_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
      -buffer_name clk_port_delay_${round}_$index -net_name clk_port_net_${round}_$index
  }
  return [dict size $early]
}

# Take late port registers' clock gates off the tree builder's delay
# buffers. In runs make-signoff-9 and make-signoff-10 the tree builder put
# the gates of the lane request registers (ln_req_addr, ln_req_bank,
# rp_addr_q) behind delaybuf_0_core_clk, and those registers were clocked
# 44 ps after the mean at the tree, 58 ps at sign-off against 50 ps. A gate
# whose registers include a port register over +30 ps from the mean, and
# whose clock comes through delay buffers, takes its clock from ahead of
# them; a delay buffer left without a load is removed. The early rounds
# below then bring any register that this makes early back to the mean.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc bypass_late_gates {} {
  set registers [port_register_pins]
  set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  dict for {pin corners} $all {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set mean [expr {$sum / [dict size $all]}]
  set gates {}
  set late 0
  dict for {pin corners} $all {
    if {![dict exists $registers [get_full_name [$pin instance]]]} {
      continue
    }
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {$offset <= 30.0} {
      continue
    }
    incr late
    # Up through the clock buffers to a clock gate, if there is one
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    while {[set driver [clock_driver $net]] ne ""} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$driver getInst]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$gate ne ""} {
      dict set gates [$gate getName] $gate
    }
  }
  set moved 0
  set removed 0
  dict for {name gate} $gates {
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    set chain {}
    while {[set driver [clock_driver $net]] ne "" && [string match delaybuf_* [[$driver getInst] getName]]} {
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$chain eq ""} {
      puts "Clock gate $name of late port registers has no delay buffer ahead of it"
      continue
    }
    $clock disconnect
    $clock connect $net
    incr moved
    puts "Clock gate $name: taken from [$net getName], ahead of [join [lmap inst $chain {$inst getName}] {, }]"
    foreach inst $chain {
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        puts "Removed [$inst getName], left without a load"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
      }
    }
  }
  puts [format "Late port registers over +30 ps from the mean of %.1f ps: %d; clock gates moved ahead of delay buffers: %d; delay buffers removed: %d" \
    [expr {$mean * 1e12}] $late $moved $removed]
  return $moved
}

if {[bypass_late_gates] > 0} {
  detailed_placement
  estimate_parasitics -placement
}

for {set round 1} {$round <= 3} {incr round} {
  if {[balance_port_registers $round] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup, then hold with a margin for flat timing at the top
repair_timing -setup -setup_margin 0 -repair_tns 100
report_worst_slack -max

# Time the scan shift paths for hold too, scan_en's own tree among them.
# Its setup is judged at the shift period alone, so it is left out here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Free the delay cells, which the platform's list bars, for hold alone.
# With buffers only, the repair reached its limit of 20% of the instances
# 17 ps short.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30} message]} {
  puts "WARNING hold repair stopped: $message"
}
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 4_cts.odb

# Report the tree and timing at both corners
sta::redirect_file_begin [build_path cts_timing.txt]
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end
report_clock_skew -setup -scenes slow
report_clock_latency -scenes slow
report_tns
report_worst_slack -max
report_worst_slack -min

report_design_area
report_stage_time "clock tree" $start
