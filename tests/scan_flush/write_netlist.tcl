# Netlist of one level for the scan flush

read_db $::env(SCAN_FLUSH_ODB)

# Leave out masters without signal pins (taps, fill), which have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_FLUSH_NETLIST)
puts "Wrote [[ord::get_db_block] getName] as $::env(SCAN_FLUSH_NETLIST), without [llength $physical] physical-only masters"
