# Top clock tree

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_clock_groups.tcl
set start [stage_clock]

# Build and balance the tree with the slow views alone. With the fast ones
# loaded too, axil_clk's latency mixes the corners (slow launch against fast
# capture), and the balancing would read figures that no corner has.
define_corners slow
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_slow.lib] {
  read_liberty -corner slow $lib
}
# The placed database, linked to the partition LEF of the views in use. The
# floorplan's LEF, from the partition's placement, leaves the strip between
# the partition's core and its outline open (y 0 to 1.057 um), where the
# routed partition has wires: the top's router used it, and sign-off found
# 58 shorts and spacing misses at the copies' inner corners and 2 LVS shorts
# (run signoff-top-3). From the tree on, every stage sees the routed
# partition's obstructions.
read_db [build_path 3_place_linked.odb]
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set units [$block getDefUnits]
set insertion [view_insertion_delay $::env(PARTITION_DIR)/pdaf_part_slow.lib]
set insertion_mid [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
puts [format "Partition insertion delay at SS: %.1f to %.1f ps" [dict get $insertion min] [dict get $insertion max]]

# Take the partitions off the clock before the tree is built. Each copy
# clocks its registers through its own tree, so its pin must be reached
# that much earlier than the spine's registers; it is fed from the clock
# port on a branch of its own afterwards.
set partition_pins {}
foreach inst [partitions] {
  set iterm [$inst findITerm $::partition_clock_pin]
  lappend partition_pins $iterm
  $iterm disconnect
  puts "Took [$inst getName]/$::partition_clock_pin off core_clk"
}

# Build the tree
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
set ::clock_tree_built 1

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc input_loads {net} {
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

# Take out the delay buffers that the tree builder put ahead of the
# divider's clock gate. It counts axil_clk from the gate's output, and in
# the first run its 17 buffers clocked the axil_clk registers 500 ps after
# the core_clk registers.
set divider_pin [lindex [get_property [get_clocks axil_clk] sources] 0]
set divider [[sta::sta_to_db_pin $divider_pin] getInst]
set divider_clock [$divider findITerm CLK]
set chain {}
set net [$divider_clock getNet]
while 1 {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match *delaybuf_* [[$driver getInst] getName]] \
        || [llength [input_loads $net]] != 1} {
    break
  }
  lappend chain [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
disconnect_pin [[$divider_clock getNet] getName] [pin_name $divider_clock]
foreach buffer $chain {
  set output [[$buffer findITerm Y] getNet]
  delete_instance [$buffer getName]
  delete_net [$output getName]
}
puts "Removed [llength $chain] delay buffers ahead of [$divider getName]"

# Hang the divider's gate on the clock port's net, the earliest point of
# the tree; delay buffers ahead of it bring axil_clk to core_clk below
set port_net [[$block findBTerm core_clk] getNet]
set box [[$block findBTerm core_clk] getBBox]
set port_xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
connect_pin [$port_net getName] [pin_name $divider_clock]

# Put a buffer ahead of some loads of a net and return it. The tool
# numbers the names that it is given.
proc buffer_ahead {cell net loads xy name} {
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap term $loads {pin_name $term}] \
    -location $xy -buffer_name $name -net_name ${name}_net
  return [[driver_of [[lindex $loads 0] getNet]] getInst]
}

# Feed the partitions from the port: a buffer at each copy's pin, one
# between the four pins and one at the port that drives the trunk. The
# pins lie in the die's centre, where the four copies meet.
set copy_inputs {}
set centre_x 0.0
set centre_y 0.0
foreach iterm $partition_pins {
  connect_pin [$port_net getName] [pin_name $iterm]
  set buffer [buffer_ahead BUFx12_ASAP7_75t_L $port_net [list $iterm] [location $iterm] \
    clk_part_[[$iterm getInst] getName]]
  lappend copy_inputs [$buffer findITerm A]
  lassign [location $iterm] x y
  set centre_x [expr {$centre_x + $x / 4.0}]
  set centre_y [expr {$centre_y + $y / 4.0}]
}
set centre [buffer_ahead BUFx12_ASAP7_75t_L $port_net $copy_inputs [list $centre_x $centre_y] clk_part_centre]
set part_trunk [buffer_ahead BUFx12_ASAP7_75t_L $port_net [list [$centre findITerm A]] $port_xy clk_part_trunk]

# Give the spine's tree a head buffer at the port too, so that the port
# drives two buffers and each branch can be delayed on its own
set spine_loads [lmap term [input_loads $port_net] {
  expr {[$term getInst] eq $part_trunk ? [continue] : $term}
}]
set spine_trunk [buffer_ahead BUFx12_ASAP7_75t_L $port_net $spine_loads $port_xy clk_spine_trunk]

# Measure the three groups at SS: the spine's core_clk and axil_clk
# registers, and the partitions' registers as pin arrival plus the view's
# insertion delay
proc group_means {} {
  settle
  set spine [spine_arrivals slow]
  set core [mean [dict values [dict get $spine core_clk]]]
  set axil [mean [dict values [dict get $spine axil_clk]]]
  set pins [partition_arrivals slow]
  set part [expr {[mean [dict values $pins]] + $::insertion_mid}]
  puts [format "Mean clock arrival at SS: core_clk %.1f ps, axil_clk %.1f ps, partitions %.1f ps (pins %s)" \
    $core $axil $part [join [lmap {name time} $pins {format "%s %.1f" $name $time}] ", "]]
  return [list $core $axil $part]
}

set tolerance 8.0

# Read the constraints again and estimate the wires before each
# measurement. Without the first, the timer kept axil_clk's source latency
# from before the last edit. The estimate must follow the constraints:
# before them, the new clock nets got no wires and core_clk read 140 ps
# early.
proc settle {} {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# Add a delay buffer ahead of a pin, next to it
proc delay_ahead {iterm gap name} {
  set cell [expr {abs($gap) > 30.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  buffer_ahead $cell [$iterm getNet] [list $iterm] [location $iterm] $name
  puts [format "Put %s ahead of %s, %.1f ps to close" $cell [pin_name $iterm] $gap]
}

# Bring each clock gate's registers up to the mean arrival of core_clk.
# The tree builder balances the gated branches against the free tree only
# coarsely: in the first run the gates' groups were spread from 330 to
# 424 ps at SS, and setup before repair was -51.7 ps against -41.3 ps once
# the groups were evened out. A delay buffer goes
# ahead of each gate whose group is early, a round at a time. A late gate
# is moved once onto the net that feeds its driving buffer, a level up the
# tree, and padded in the next rounds if that makes it early.
proc gate_groups {} {
  settle
  set groups {}
  set times {}
  dict for {pin time} [dict get [spine_arrivals slow] core_clk] {
    lappend times $time
    set root [tree_root [[sta::sta_to_db_pin $pin] getNet]]
    if {![string match *dbBTerm* $root]} {
      dict lappend groups [$root getInst] $time
    }
  }
  return [list [mean $times] $groups]
}

proc hoist {gate} {
  set clock [$gate findITerm CLK]
  set driver [driver_of [$clock getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  disconnect_pin [[$clock getNet] getName] [pin_name $clock]
  connect_pin [$upper getName] [pin_name $clock]
  return 1
}

set hoisted {}
for {set round 1} {$round <= 6} {incr round} {
  lassign [gate_groups] core groups
  set early 0
  set late 0
  dict for {gate times} $groups {
    set gap [expr {$core - [mean $times]}]
    if {$gap > $tolerance} {
      delay_ahead [$gate findITerm CLK] $gap clk_gate_delay_$round
      incr early
    }
  }
  dict for {gate times} $groups {
    set gap [expr {$core - [mean $times]}]
    if {$gap < -$tolerance && $gate ni $hoisted && [hoist $gate]} {
      puts [format "Moved %s up a level, %.1f ps late" [$gate getName] [expr {-$gap}]]
      lappend hoisted $gate
      incr late
    }
  }
  puts [format "Gate round %d: core_clk mean %.1f ps, %d of %d gates padded, %d moved up" \
    $round $core $early [dict size $groups] $late]
  if {!$early && !$late} {
    break
  }
}

# Balance by delay buffers alone: ahead of the divider's gate while
# axil_clk is early, ahead of the partitions' trunk while they are early,
# and ahead of the spine's trunk while the spine is early. Stop within 8 ps,
# or once a step has overshot.
set last_part_gap ""
set last_axil_gap ""
for {set round 1} {$round <= 24} {incr round} {
  lassign [group_means] core axil part
  set part_gap [expr {$core - $part}]
  set axil_gap [expr {$core - $axil}]
  set part_open [expr {abs($part_gap) > $tolerance && ($last_part_gap eq "" || $last_part_gap * $part_gap > 0)}]
  set axil_open [expr {$axil_gap > $tolerance && ($last_axil_gap eq "" || $last_axil_gap > 0)}]
  if {!$part_open && !$axil_open} {
    break
  }
  if {$part_open} {
    if {$part_gap > 0} {
      delay_ahead [$part_trunk findITerm A] $part_gap clk_part_delay_$round
    } else {
      delay_ahead [$spine_trunk findITerm A] $part_gap clk_spine_delay_$round
    }
    set last_part_gap $part_gap
  }
  if {$axil_open} {
    delay_ahead $divider_clock $axil_gap clk_axil_delay_$round
    set last_axil_gap $axil_gap
  }
}
if {$axil_gap < -$tolerance} {
  puts [format "WARNING axil_clk is %.1f ps after core_clk, which delay buffers can't mend" [expr {-$axil_gap}]]
}

# Legalize the tree's buffers and measure again
detailed_placement
lassign [group_means] core axil part
puts [format "Balanced at SS: axil_clk %+.1f ps and the partitions %+.1f ps from core_clk" \
  [expr {$axil - $core}] [expr {$part - $core}]]

# Take the port budgets from the built tree
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_tns

# Repair setup at SS; hold is repaired with both corners in the next step
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 4_1_cts.odb
report_design_area
report_stage_time "clock tree" $start
