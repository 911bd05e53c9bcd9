# Partition power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed rail ends at the macros' halos
# A row cut by a macro's halo ends its M1 and M2 rails there. Where the
# nearest regular M5 pair lies more than half a pitch inside the row, the
# rails are fed from one side only: in run make-signoff-10 such rails east of
# strip bank 1 dropped 0.530% of VDD. Each such end gets a pair of its own.
proc add_rail_end_straps {offset pitch pair_width} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set inset 0.2
  set starts {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]

    # Row starting east of a halo: first regular pair at or after its start
    if {$left > $core_left + 1.0} {
      set index [expr {int(ceil(($left - $core_left - $offset) / $pitch - 1e-9))}]
      set pair [expr {$core_left + $offset + $index * $pitch}]
      if {$pair - $left > $pitch / 2} {
        set start [expr {max($left + $inset, $pair - $pitch + $pair_width + 0.3)}]
        lappend starts [format %.3f $start]
      }
    }

    # Row ending west of a halo: last regular pair before its end
    if {$right < $core_right - 1.0} {
      set index [expr {int(floor(($right - $pair_width - $core_left - $offset) / $pitch + 1e-9))}]
      set pair_end [expr {$core_left + $offset + $index * $pitch + $pair_width}]
      if {$right - $pair_end > $pitch / 2} {
        set end [expr {min($right - $inset, $pair_end + $pitch - $pair_width - 0.3)}]
        lappend starts [format %.3f [expr {$end - $pair_width}]]
      }
    }
  }

  # Keep one pair where ends of different rows lie close together
  set kept {}
  foreach start [lsort -real -unique $starts] {
    if {[llength $kept] == 0 || $start - [lindex $kept end] >= $pair_width + 0.3} {
      lappend kept $start
    }
  }

  foreach start $kept {
    puts "Rail end strap pair at x $start um"
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
      -offset [format %.3f [expr {$start - $core_left}]] -number_of_straps 1
  }
  puts "Rail end strap pairs: [llength $kept]"
}

# Rails and straps up to M6, whose straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_rail_end_straps 0.3 5.4 0.312
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the banks' M4 rails to the M5 straps that cross them
define_pdn_grid -name banks -macro -voltage_domains CORE \
  -cells [list $::env(STRIP_BANK_CELL) $::env(HISTORY_BANK_CELL)] \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
