# Top level, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Divided clock, left out of the hand-off views (see the AXI4-Lite ports)
if {![info exists ::pdaf_views]} {
  # Divide core_clk by two at the clock gate's output, where the divider's
  # enable register lets every other edge through
  create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clk_div/u_gate/u_icg/GCLK]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan shift off, so that every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# Asynchronous resets
# Bound each reset input to one core_clk period up to its synchronizer, since no clock times it
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n axil_rst_n}]
# Leave out the hold check on the reset inputs, whose release the synchronizers retime
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]

# Port drivers and loads
# The partition's timing views are written without the driver, which the
# timing model would otherwise count into every arc
if {![info exists ::pdaf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Stream from the ISP front end
set core [at_mean_arrival core_clk]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core -max 400 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Lens target to the lens drive controller
set_output_delay {*}$core -max 550 [get_ports {lens_target* lens_valid}]
set_output_delay {*}$core -min 0 [get_ports {lens_target* lens_valid}]
set_input_delay {*}$core -max 550 [get_ports lens_ready]
set_input_delay {*}$core -min 0 [get_ports lens_ready]

# Phase of axil_clk for the AXI4-Lite master
set_output_delay {*}$core -max 450 [get_ports axil_phase]
set_output_delay {*}$core -min 0 [get_ports axil_phase]

# AXI4-Lite registers on axil_clk. A timing model relates its arcs to its
# own clock pins alone, and gives none to ports on a clock created inside,
# so the hand-off views time these ports against core_clk through the gate.
set axil [at_mean_arrival [expr {[info exists ::pdaf_views] ? "core_clk" : "axil_clk"}]]
set axil_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                        s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                         s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil -max 900 $axil_in
set_input_delay {*}$axil -min 0 $axil_in
set_output_delay {*}$axil -max 900 $axil_out
set_output_delay {*}$axil -min 0 $axil_out

# Leave out the setup check from the register file's reset to the handshake
# outputs, which it holds low (axil_regs: awready, wready, bvalid, arready
# and rvalid are each ANDed with the inverse of axil_reset). The reset leaves
# the core_clk registers below on any core_clk edge, so the timer gives those
# paths one core_clk period less the 900 ps budget. No change of axil_reset
# needs that check: when it falls, the five handshake registers are already
# 0, so no output moves (asserted by tests/powerup, make powerup); when it
# rises, an output can only fall to 0, and the master, reset by the same
# axil_rst_n held for at least the synchronizer's four edges
# (doc/interface.rst), ignores it. The hold check stays.
set_false_path -setup -from [get_pins {u_axil_reset/pipe_q\[1\]$_DFF_P_/CLK u_axil_regs/reset_owed_q$_DFF_P_/CLK}] \
  -to [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]

# Scan ports, half the period outside
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
# Give the scan inputs two cycles for setup in this mode: scan_en is held
# at 0 above, and each scan input reaches only the SI pins of scan flops
# whose SE pin follows scan_en, so with SE at 0 no flop samples it.
# flow/measure/scan_in_proof.py proves that on the routed netlists (make
# scan-in-proof). A multicycle, not a false path, keeps the inputs timed
# against core_clk, so that sign-off's crossing check takes them as
# synchronous (a setup false path made them asynchronous in run
# make-signoff-3). The hold check stays at its edge, as on every clocked port.
# Only paths into core_clk registers take it: counted in axil_clk's 2 ns
# periods, the pair moved the hold check of the spine's chain heads on
# axil_clk by a whole core_clk period (-1,148.7 ps at FF, run
# make-signoff-3's final stage), and those paths meet setup in one cycle.
set_multicycle_path -setup 2 -from [get_ports scan_in*] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -from [get_ports scan_in*] -to [get_clocks core_clk]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
