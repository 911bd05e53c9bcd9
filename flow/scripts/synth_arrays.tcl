# Register arrays as flip-flops

# Map every array to flip-flops word by word before synthesis starts. The
# stock memory passes join the constant-index writes of an array such as
# diff_q into one wide word, and its flip-flops then lose the [index][bit]
# names by which the netlist is compared with the RTL.
yosys proc
yosys memory_collect
yosys memory_map
