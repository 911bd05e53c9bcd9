# Hand-written case for flow/measure/scan_in_proof.py
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_multicycle_path -setup 2 -from [get_ports scan_in*]
set_multicycle_path -hold 1 -from [get_ports scan_in*]
