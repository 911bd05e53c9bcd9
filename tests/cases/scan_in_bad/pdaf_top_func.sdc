# Hand-written bad case for flow/measure/scan_in_proof.py: scan_en is not
# held at 0, and the setup multicycle has no hold companion
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_multicycle_path -setup 2 -from [get_ports scan_in*]
