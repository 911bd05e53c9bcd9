# Top hold repair settings, sourced by the sessions that repair or judge hold

# Derate the partition views' early delays for the top's hold repairs
# before routing. write_timing_model gives each arc one table, its
# max-delay figure. On the routed partition alone at FF, the min-delay path
# from the clock pin to each of the 360 outputs reads 3.1 to 4.8% less than
# the max-delay path (median 4.1%; ln_req_bank[7] 241.5 against 250.1 ps at
# 1.44 fF), so the top read hold on paths launched in a copy up to 10 ps
# better than the copy's own cells give. Flat timing then missed hold by
# 5.7 ps on 52 such paths into the crossbar where the top's sign-off, on the
# views, met it by 2.0 ps (runs flat-timing-3 and signoff-top-6).
# VIEW_HOLD_DERATE (flow/top_route.mk) replaces the constraints' early cell
# derate on the view cells alone. The ECO after routing, the final stage and
# sign-off do not apply it.
proc derate_views_for_hold {} {
  set cells [get_lib_cells -quiet */$::env(PARTITION_CELL)]
  if {[llength $cells] == 0} {
    error "no view of $::env(PARTITION_CELL) is loaded"
  }
  set_timing_derate -early -cell_delay $::env(VIEW_HOLD_DERATE) $cells
  puts "Early cell derate $::env(VIEW_HOLD_DERATE) on [llength $cells] partition view cells for the hold repair"
}

# Time scan_en for hold in a session of the functional constraints. Its
# case analysis is lifted, so that the scan shift paths and the enable's own
# tree to every SE pin and clock gate get hold repair. The enable then takes
# the shift constraints' -min 0, since a hold check does not depend on the
# period. It gets no -max, so that no setup repair at 1 ns is asked of it:
# its setup counts at the 10 ns shift period, where sign-off's shift mode
# times it.
proc time_scan_enable_for_hold {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
}
