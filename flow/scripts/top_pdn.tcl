# Top-level power grid

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the spine, then a mesh up to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# M8 and M9 carry power alone: straps of 1.8 um (the deck's widest is 2 um)
# with 1.2 um between the rails, so that each rail covers 30% of both
# layers. At 1.6 um every 10 um (16%) the top dropped 2.93% on VSS against
# its share of 2.5%, worst at the copies' supply pins (run signoff-top-3).
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts as the deck asks (V6 spacing), and the M8 to M9
# cuts as the GDS check asks; pdngen's default arrays break both
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each partition's M6 supply pins to the M7 straps above it
define_pdn_grid -name partitions -macro -voltage_domains CORE \
  -cells $::env(PARTITION_CELL) -halo [lrepeat 4 $::env(PARTITION_HALO)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# List the bump feed points: for each bump, points along the M9 straps of
# its rail under its pad, one every FEED_STEP um of the strap's length
# under the pad, since the pad joins the strap over that whole length. VDD
# bumps sit a quarter pitch in from the die's lower left corner and VSS
# bumps three quarters, once in every pitch square.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] eq $::env(POWER_PIN_LAYER)} {
        dict lappend straps $net_name [list \
          [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {[$wire xMax] - [$wire xMin]}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
}
set sources [open [build_path power_sources.toml] w]
puts $sources "\[power.sources\]"
foreach {net_name offset} [list VDD 0.25 VSS 0.75] {
  set points {}
  for {set x [expr {$offset * $pitch}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$offset * $pitch}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
      foreach strap [dict get $straps $net_name] {
        lassign $strap center width low high
        set margin [expr {$width / 2.0 / $dbu}]
        if {abs($center - $x) > $half_pad - $margin} {
          continue
        }
        # Points from one strap width inside the pad's lower edge to its
        # upper edge, each on the strap
        set edge [expr {$half_pad - $margin}]
        for {set along [expr {-$edge}]} {$along <= $edge + 1e-6} {set along [expr {$along + $::env(FEED_STEP)}]} {
          set point_y [expr {$y + $along}]
          if {$point_y >= $low && $point_y <= $high} {
            lappend points [format {["%s", %.3f, %.3f]} $::env(POWER_PIN_LAYER) $center $point_y]
          }
        }
      }
    }
  }
  puts "$net_name: [llength $points] feed points on $::env(POWER_PIN_LAYER)"
  puts $sources "$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $sources
