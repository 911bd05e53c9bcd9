# Top level, scan shift

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Take axil_clk at the clock gate's output, which passes every core_clk
# edge in shift because its test enable follows scan_en
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 1 \
  [get_pins u_clk_div/u_gate/u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Keep both resets released while the chains shift
set_case_analysis 1 [get_ports {core_rst_n axil_rst_n}]

# Port drivers and loads
# The partition's timing views are written without the driver, which the
# timing model would otherwise count into every arc
if {![info exists ::pdaf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Functional ports keep their budgets
set core [at_mean_arrival core_clk]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core -max 400 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]
set_output_delay {*}$core -max 550 [get_ports {lens_target* lens_valid}]
set_output_delay {*}$core -min 0 [get_ports {lens_target* lens_valid}]
set_input_delay {*}$core -max 550 [get_ports lens_ready]
set_input_delay {*}$core -min 0 [get_ports lens_ready]
set_output_delay {*}$core -max 450 [get_ports axil_phase]
set_output_delay {*}$core -min 0 [get_ports axil_phase]

set axil [at_mean_arrival axil_clk]
set axil_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                        s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                         s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil -max 900 $axil_in
set_input_delay {*}$axil -min 0 $axil_in
set_output_delay {*}$axil -max 900 $axil_out
set_output_delay {*}$axil -min 0 $axil_out

# Scan ports, half the shift period outside
set_input_delay {*}$core -max 5000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable, timed like scan_in rather than held at 1, since the tester
# changes it within half a shift period of the clock edge, between the last
# shift and the capture. It reaches the SE pin of every scan flop and the
# test enable of every clock gate, the divider's among them. Left free, it
# also lets every flop's functional D path be timed in this mode.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
