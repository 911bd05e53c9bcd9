# Synthesis with clock gating

# Gate the clock of every enabled register group ahead of flip-flop mapping.
# Yosys ties the gate's test enable low, and the scan step connects it to
# scan_en. The stock script calls dfflibmap, and 'yosys -import' keeps this
# procedure in its place.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl

# Keep the netlist and its count by module beside the flow's own stages
file mkdir $::env(FLOW_BUILD_DIR)
file copy -force $::env(RESULTS_DIR)/1_2_yosys.v $::env(FLOW_BUILD_DIR)/1_synth.v
exec python3 $::env(PROJECT_ROOT)/flow/scripts/cell_count.py \
  $::env(FLOW_BUILD_DIR)/1_synth.v $::env(DESIGN_NAME) \
  > $::env(FLOW_BUILD_DIR)/synth_stat.txt
