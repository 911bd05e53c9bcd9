# Netlist of a database for timing

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Leave out taps, fill and other cells without signal pins, which have no
# timing view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "Leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT)"
