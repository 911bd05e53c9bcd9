# Scan chains

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_cells.tcl
set start [stage_clock]

open_stage 3_gplace.odb
set block [ord::get_db_block]

# Swap the plain flops in place; detailed placement makes room for them
swap_scan_flops

set scan_enable [input_data_net scan_en]
enable_gates_in_shift $scan_enable

set chains [order_chains [scan_flops] $::env(SCAN_CHAINS) $::env(SCAN_PORT_EDGE) 5.0]

# Stitch each chain from scan_in[k] to scan_out[k] and list it
set listing [open [build_path scan_chains.txt] w]
set index 0
foreach chain $chains {
  set last [[lindex $chain end] getName]
  stitch_chain $chain "scan_in\[$index\]" "scan_out\[$index\]" $scan_enable
  puts "Chain $index: [llength $chain] flops, ends at $last"
  puts $listing "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    puts $listing "  [$inst getName]"
  }
  incr index
}
close $listing

# Check that every scan flop has its shift path
set open 0
foreach inst [scan_flops] {
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      puts "Unconnected $pin on [$inst getName]"
      incr open
    }
  }
}
if {$open} {
  error "$open scan pins are left unconnected"
}

# Check that the flops kept off the chains exist and are plain
if {$::env(SCAN_EXCLUDE) ne ""} {
  set kept 0
  foreach inst [$block getInsts] {
    if {[off_chain $inst] && [[$inst getMaster] isSequential]} {
      if {[$inst findITerm SI] ne "NULL"} {
        error "[$inst getName] is a scan flop but must stay off the chains"
      }
      puts "Kept off the chains: [$inst getName]"
      incr kept
    }
  }
  if {!$kept} {
    error "no flop matches SCAN_EXCLUDE $::env(SCAN_EXCLUDE)"
  }
}

global_connect
write_stage 3_scan.odb
report_stage_time scan $start
