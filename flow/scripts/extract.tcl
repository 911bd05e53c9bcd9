# Wire extraction

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl

# Extract in a session of its own. extract_parasitics rewrites the routed
# wires of the database in memory (2,423,989 wire entries fell to 444,439 on
# the routed partition), and a router or a write after it in the same
# session then works on broken wires.
read_db [build_path $::env(EXTRACT_STAGE).odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The stage's own SPEF, or another name where a second reader must not
# share the file with a stage that may run beside it
if {[info exists ::env(EXTRACT_SPEF)]} {
  write_spef [build_path $::env(EXTRACT_SPEF)]
} else {
  write_spef [build_path $::env(EXTRACT_STAGE).spef]
}
