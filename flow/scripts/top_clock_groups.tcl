# Clock arrival groups of the top

set ::partition_clock_pin core_clk

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Trace a clock net back through the tree's buffers to its root driver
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

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    error "expected four partitions, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Insertion delay of a partition view in ps, {min MIN max MAX}, from the
# clock tree path arcs of its clock pin
proc view_insertion_delay {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$lib is not in ps"
  }
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] \
      {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib has no ${side}_clock_tree_path"
    }
    dict set found $side $value
  }
  return $found
}

# Clock arrival at each spine register in ps at one corner, {clock {pin
# time}}; the partitions are left out
proc spine_arrivals {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found $clock $pin [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $found
}

# Clock arrival at each partition's clock pin in ps at one corner, midway
# between early and late as for the registers
proc partition_arrivals {corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach inst [partitions] {
    set pin [get_pins [$inst getName]/$::partition_clock_pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk $corner]} {
      error "no core_clk arrival at [$inst getName]/$::partition_clock_pin"
    }
    dict set found [$inst getName] [expr {[dict get $times core_clk $corner] * 1e12}]
  }
  return $found
}
