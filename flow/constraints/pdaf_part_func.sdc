# Correlation partition, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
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

# Hold scan shift off, so that every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# The partition's timing views are written without the driver, which the
# timing model would otherwise count into every arc
if {![info exists ::pdaf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets: every port is registered at the edge, and the partition
# keeps 35% of the period on each port path
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
