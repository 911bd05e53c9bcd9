# Correlation partition, scan shift

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Banks, whose views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Keep the reset released while the chains shift
set_case_analysis 1 [get_ports sync_rst_n]

# Port drivers and loads
# The partition's timing views are written without the driver, which the
# timing model would otherwise count into every arc
if {![info exists ::pdaf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets: the functional share of 35% inside, at the shift period.
# scan_en takes the same budget rather than a case analysis, so that its
# tree to every SE pin and clock gate is timed for setup and hold in shift.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 6500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
