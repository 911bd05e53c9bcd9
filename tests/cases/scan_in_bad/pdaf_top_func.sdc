# Hand-written bad case for flow/measure/scan_in_proof.py: scan_en is not
# held at 0
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_false_path -setup -from [get_ports scan_in*]
